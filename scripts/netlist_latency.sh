#!/bin/bash
set -euo pipefail

limit=${1:-26}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${LATENCY_DIR:-build/power/latency}
bench=${LATENCY_BENCH:-tb/cpr_latency_tb.sv}
top_netlist=${TOP_NETLIST:-$root/build/cpr_top/final/cpr_top.v}

cd "$root"
mkdir -p "$work"

# PROBE
# The estimate register is a row of scan flops named after its RTL bits,
# each holding the complement on QN.
bits=()
for bit in $(seq 11 -1 0); do
  cell=$(grep -o "\\\\u_derotator\.pending_estimate\[$bit\]\S*" "$top_netlist" | head -n 1)
  if [ -z "$cell" ]; then
    echo "decision latency: no flop for pending_estimate[$bit] in $top_netlist"
    exit 1
  fi
  bits+=("~dut.$cell .QN")
done
probe=$(IFS=,; echo "${bits[*]}")
sed "s|dut\.u_derotator\.pending_estimate;|{${probe//\\/\\\\}};|" "$bench" > "$work/cpr_latency_tb.sv"
if ! grep -q "_SDFF" "$work/cpr_latency_tb.sv"; then
  echo "decision latency: the probe line of the bench was not found"
  exit 1
fi

TRACE=0 scripts/netlist_build.sh cpr_latency_tb "$work" "$work/cpr_latency_tb.sv"

# RUN
"$work/obj/Vcpr_latency_tb" +verilator+rand+reset+2 +period_ns="${PERIOD_NS:?PERIOD_NS must hold the core clock period in ns, as make exports it}" +max_latency="$limit" 2>&1 | tee "$work/run.log"
grep -q "^LATENCY PASS" "$work/run.log"
