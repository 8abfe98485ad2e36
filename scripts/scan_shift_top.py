#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_shift import bit_of, flavour_copies

# NETLIST


class Netlist:
    """Instances and net loads of one flat module written by the layout tool."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.masters = {}
        self.pins = {}
        self.loads = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
            master, name = match.group(1), match.group(2)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = self._connections(body, match.end())
            self.masters[name] = master
            self.pins[name] = connections
            for pin, nets in connections.items():
                for bit, net in nets.items():
                    self.loads.setdefault(net, []).append((name, pin, bit))

    @staticmethod
    def _connections(body, start):
        connections = {}
        position = start
        while True:
            match = re.compile(r"\s*(?:,\s*)?(\)|\.(\w+)\()").match(body, position)
            if match is None:
                raise ValueError(f"netlist: cannot read the connections near {body[start:start + 80]!r}")
            if match.group(1) == ")":
                return connections
            pin = match.group(2)
            end = body.index(")", match.end())
            value = body[match.end():end].strip()
            position = end + 1
            if not value:
                continue
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{}").split(",")]
                nets = {len(parts) - 1 - index: part for index, part in enumerate(parts)}
            else:
                nets = {None: value}
            connections[pin] = nets

    def net(self, instance, pin, bit=None):
        return self.pins[instance].get(pin, {}).get(bit)


def bus_pin(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# CHAIN TRACING

# From a net, the chain goes on at a flop's SI, a block's scan input or the
# end net, through buffers and inverters only. Exactly one such place must be
# reachable, or the chain is broken or forked.
def next_stops(netlist, net, end_net, blocks):
    stops = []
    work = [(net, 0)]
    seen = set()
    while work:
        net, inversions = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_net:
            stops.append(("end", None, inversions))
        for instance, pin, bit in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if master in blocks and pin in blocks[master]:
                stops.append(("block", (instance, pin, bit), inversions))
            elif pin == "SI" and "QN" in netlist.pins[instance]:
                stops.append(("flop", instance, inversions))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                output = netlist.net(instance, "Y")
                if output is not None:
                    work.append((output, inversions + (master.startswith(("INV", "CKINV")))))
    return stops


def trace_chain(netlist, start_net, end_net, blocks=None):
    """Flops, own flops and inverters from start_net to end_net. A block's
    flops and inverters are counted in from its entry in blocks, which maps
    master, scan input and bit to (flops, inverters, scan output)."""
    blocks = blocks or {}
    flops = own = inversions = 0
    net = start_net
    for _ in range(10 ** 6):
        stops = next_stops(netlist, net, end_net, blocks)
        if len(stops) != 1:
            raise ValueError(f"chain from {start_net}: {len(stops)} ways on at net {net}")
        kind, where, inverted = stops[0]
        inversions += inverted
        if kind == "end":
            return flops, own, inversions
        if kind == "flop":
            flops += 1
            own += 1
            net = netlist.net(where, "QN")
        else:
            instance, pin, bit = where
            length, block_inversions, out_pin = blocks[netlist.masters[instance]][pin][bit]
            flops += length
            inversions += block_inversions
            net = netlist.net(instance, out_pin, bit)
        if net is None:
            raise ValueError(f"chain from {start_net}: open output after {where}")
    raise ValueError(f"chain from {start_net}: no end")


def read_top_chains(path):
    """Scan port pairs and own flop counts from the top's stitching report."""
    chains = []
    pattern = re.compile(r"chain (\S+) (\S+) (\d+) flops")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            chains.append({"scan_in": match.group(1), "scan_out": match.group(2),
                           "own": int(match.group(3))})
    return chains


# BENCH

BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int INVERTED [CHAINS] = '{{{inverted}}};
  localparam int SCAN_IN [CHAINS] = '{{{scan_in}}};
  localparam int SCAN_OUT [CHAINS] = '{{{scan_out}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{port_msb}:0] scan_in = '0;
  wire [{port_msb}:0] scan_out;
  logic sent [CHAINS][CYCLES];
  int errors [CHAINS];

  always #5 clk = ~clk;

  // Both clocks run together at the shift rate. Chain 8 is on pclk.
  cpr_top dut (
    .clk        (clk),
    .rst_n      (1'b0),
    .pclk       (clk),
    .presetn    (1'b0),
    .in_valid   (1'b0),
    .in_start   (1'b0),
    .in_data    (32'd0),
    .out_valid  (),
    .out_data   (),
    .out_phase  (),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'd0),
    .apb_wdata  (32'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // A chain of LENGTH flops shows after edge k the bit that was on scan_in
  // before edge k - LENGTH + 1, complemented when it inverts.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) errors[chain] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(1);
        scan_in[SCAN_IN[chain]] = sent[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle + 1 - LENGTH[chain]] ^ logic'(INVERTED[chain]);
          if (scan_out[SCAN_OUT[chain]] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[SCAN_OUT[chain]], expected);
            errors[chain]++;
          end
        end
      end
      @(negedge clk);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain,
               LENGTH[chain], CYCLES + 1 - LENGTH[chain], errors[chain]);
      if (errors[chain] != 0) $error("scan shift: chain %0d is broken", chain);
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(
        description="Writes a bench that shifts random bits through every scan chain of the top netlist, "
                    "with the tile as its own netlist.")
    parser.add_argument("--chains", required=True, help="the top's stitching report")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--memory-models", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--compared-bits", type=int, default=256, help="bits compared on each chain")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    args = parser.parse_args()

    try:
        chains = read_top_chains(args.chains)
        if not chains:
            raise ValueError(f"no chain in {args.chains}")

        tile = Netlist(args.tile_netlist)
        tile_chains = {}
        for index in range(2):
            flops, _, inversions = trace_chain(tile, f"scan_in[{index}]", f"scan_out[{index}]")
            tile_chains[index] = (flops, inversions, "scan_out")
            print(f"scan shift: tile chain {index}, {flops} flops")

        top = Netlist(args.netlist)
        blocks = {"cpr_tile": {"scan_in": tile_chains}}
        for chain in chains:
            flops, own, inversions = trace_chain(top, chain["scan_in"], chain["scan_out"], blocks)
            if own != chain["own"]:
                raise ValueError(f"{chain['scan_in']}: {own} own flops in the netlist, "
                                 f"{chain['own']} in the report")
            chain["length"] = flops
            chain["inverted"] = (flops + inversions) % 2

        out_dir = Path(args.out)
        out_dir.mkdir(parents=True, exist_ok=True)
        models = flavour_copies(args.cell_models, out_dir)
        for model in args.memory_models:
            if not Path(model).is_file():
                raise FileNotFoundError(model)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2

    scan_in = [bit_of(chain["scan_in"]) for chain in chains]
    scan_out = [bit_of(chain["scan_out"]) for chain in chains]
    lengths = [chain["length"] for chain in chains]
    bench = BENCH.format(
        chains=len(chains),
        lengths=", ".join(map(str, lengths)),
        inverted=", ".join(str(chain["inverted"]) for chain in chains),
        scan_in=", ".join(map(str, scan_in)),
        scan_out=", ".join(map(str, scan_out)),
        cycles=max(lengths) + args.compared_bits - 1,
        port_msb=max(scan_in + scan_out),
    )
    (out_dir / "scan_shift_tb.sv").write_text(bench)
    files = models + args.memory_models + [args.tile_netlist, args.netlist, str(out_dir / "scan_shift_tb.sv")]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    for chain in chains:
        print(f"scan shift: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops,"
              f" {chain['own']} of them in the top")
    return 0


if __name__ == "__main__":
    sys.exit(main())
