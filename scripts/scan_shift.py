#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CHAINS


def read_chains(path):
    """Scan port pairs and lengths from the stitching report."""
    chains = []
    pattern = re.compile(r"chain (\S+) (\S+) (\d+) flops (inverting|non-inverting)")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            chains.append({
                "scan_in": match.group(1),
                "scan_out": match.group(2),
                "length": int(match.group(3)),
            })
    return chains


def bit_of(port):
    match = re.fullmatch(r"\w+\[(\d+)\]", port)
    if not match:
        raise ValueError(f"scan port {port} is not a bit of a bus")
    return int(match.group(1))


# CELL MODELS

# The kit's behavioural models cover RVT only. The LVT and SLVT cells behave
# the same, so their models are copies with the flavour renamed.
def flavour_copies(model_dir, out_dir):
    files = []
    models = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(model_dir) / "empty.v"]
    if not models[0].name.startswith("asap7sc7p5t_"):
        raise FileNotFoundError(f"no RVT cell models in {model_dir}")
    for flavour in ("L", "SL"):
        modules = []
        for model in models:
            text = model.read_text()
            for block in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
                modules.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", block, count=1))
        copy = out_dir / f"cells_{flavour}.v"
        copy.write_text("\n\n".join(modules) + "\n")
        files.append(copy)
    return [str(model) for model in models] + [str(copy) for copy in files]


# BENCH

BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int SCAN_IN [CHAINS] = '{{{scan_in}}};
  localparam int SCAN_OUT [CHAINS] = '{{{scan_out}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{port_msb}:0] scan_in = '0;
  wire [{port_msb}:0] scan_out;
  logic sent [CHAINS][CYCLES];
  int errors [CHAINS];

  always #5 clk = ~clk;

  cpr_tile dut (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // A chain of LENGTH flops shows after edge k the bit that was on scan_in
  // before edge k - LENGTH + 1. Every SDFH inverts, so an odd chain returns
  // the complement.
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
          expected = sent[chain][cycle + 1 - LENGTH[chain]] ^ logic'(LENGTH[chain] % 2);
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
    parser = argparse.ArgumentParser(description="Writes a bench that shifts random bits through every scan chain of the tile netlist.")
    parser.add_argument("--chains", required=True, help="stitching report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        out_dir = Path(args.out)
        out_dir.mkdir(parents=True, exist_ok=True)
        models = flavour_copies(args.cell_models, out_dir)
        if not Path(args.netlist).is_file():
            raise FileNotFoundError(args.netlist)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 2
    if not chains:
        print(f"scan shift: no chain in {args.chains}", file=sys.stderr)
        return 2

    scan_in = [bit_of(chain["scan_in"]) for chain in chains]
    scan_out = [bit_of(chain["scan_out"]) for chain in chains]
    lengths = [chain["length"] for chain in chains]
    bench = BENCH.format(
        chains=len(chains),
        lengths=", ".join(map(str, lengths)),
        scan_in=", ".join(map(str, scan_in)),
        scan_out=", ".join(map(str, scan_out)),
        cycles=2 * max(lengths) + 64,
        port_msb=max(scan_in + scan_out),
    )
    (out_dir / "scan_shift_tb.sv").write_text(bench)
    files = models + [args.netlist, str(out_dir / "scan_shift_tb.sv")]
    (out_dir / "files.f").write_text("\n".join(files) + "\n")
    for chain in chains:
        print(f"scan shift: {chain['scan_in']} to {chain['scan_out']}, {chain['length']} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
