#!/bin/bash
set -euo pipefail

limit=${1:-26}
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/latency
design=${LATENCY_DESIGN:?LATENCY_DESIGN must name the design description whose sources are built}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilate=${VERILATE:?VERILATE must hold the Verilator front end of the simulator, as make exports it from the tools include}

cd "$root"
mkdir -p "$work"

# BUILD
read -r -a sources <<< "$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")"
if [ "${#sources[@]}" -eq 0 ]; then
  echo "decision latency: no sources in $design"
  exit 1
fi
sources+=(sim/fakeram7_128x64.sv sim/fakeram_256x64.sv tb/cpr_latency_tb.sv)
echo "decision latency: ${#sources[@]} files of $design"
rm -rf "$work/obj"
if ! $verilate --binary --timing -j "${JOBS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module cpr_latency_tb -Mdir "$work/obj" -v "$cells" "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "decision latency: build failed"
  exit 1
fi

# RUN
"$work/obj/Vcpr_latency_tb" +period_ns="${PERIOD_NS:?PERIOD_NS must hold the core clock period in ns, as make exports it}" +max_latency="$limit" 2>&1 | tee "$work/run.log"
grep -q "^LATENCY PASS" "$work/run.log"
