#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${TIMED_DIR:?TIMED_DIR must name the output folder}
netlist=${TIMED_TILE_NETLIST:?TIMED_TILE_NETLIST must name the routed tile netlist}
sdf=${TIMED_SDF:?TIMED_SDF must name the tile SDF}
copy=${TIMED_COPY:?TIMED_COPY must name the tile instance of the top}
simulate=${TIMED_SIMULATE:?TIMED_SIMULATE must hold the timed run command, as make exports it from the tools include}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
read -r -a rtl <<< "${TIMED_RTL:?TIMED_RTL must list the RTL and the bench}"
read -r -a plusargs <<< "${TIMED_PLUSARGS:-}"
plusargs+=(+period_ns="${PERIOD_NS:?PERIOD_NS must hold the core clock period in ns, as make exports it}")

cd "$root"
mkdir -p "$work"

# MODELS
python3 scripts/timed_models.py "$kit" "$netlist" "$work/cells.v" "$work/tile.v" \
  --input-delay-ns "${TIMED_INPUT_DELAY_NS:?TIMED_INPUT_DELAY_NS must hold the delay of the inputs after the clock}"
printf '%s\n' "${rtl[@]}" > "$work/rtl.f"
printf '%s\n' "$work/cells.v" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$work/tile.v" > "$work/gates.f"

# One copy of the tile is the routed netlist, in a library of its own, and
# everything else is RTL.
scope="cpr_top_tb.dut.$copy.u_routed"
cat > "$work/config.sv" <<EOF
config timed_bench;
  design work.cpr_top_tb;
  default liblist work gates;
  instance cpr_top_tb.dut.$copy liblist gates;
endconfig
EOF
files=(--rtl "$work/rtl.f" --gates "$work/gates.f" --config "$work/config.sv" --top timed_bench)

passed() {
  local log=$1
  ! grep -q "BENCH FAIL\|Assertion failed" "$log" && grep -q "^BENCH PASS" "$log"
}

window() {
  awk '/^FIGURE power_from_ns/ {from = $3} /^FIGURE power_to_ns/ {to = $3} END {print from, to}' "$1"
}

# CHECKED RUN WITHOUT DELAYS
# It gives the power window for the runs below.
$simulate "${files[@]}" --log "$work/zero_delay.log" --threads 4 -- "${plusargs[@]}" || true
if ! passed "$work/zero_delay.log"; then
  echo "timed activity: the bench did not pass without delays"
  grep -m 5 "BENCH FAIL\|Error\|error" "$work/zero_delay.log" || tail -n 5 "$work/zero_delay.log"
  exit 1
fi
read -r from to <<< "$(window "$work/zero_delay.log")"
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "timed activity: the run printed no power window"
  exit 1
fi
from_ps=$(awk -v ns="$from" 'BEGIN {printf "%d", ns * 1000 + 0.5}')
to_ps=$(awk -v ns="$to" 'BEGIN {printf "%d", ns * 1000 + 0.5}')
printf '%s %s\n' "$from" "$to" > "$work/window"
echo "timed activity: BENCH PASS without delays, power window $from to $to ns"

# TIMED RUNS
# The checked run goes to the bench's end, and the activity run stops at
# the window's end, so the two go side by side.
start=$(date +%s)
checks_from_ps=$(awk -v ns="${TIMED_CHECKS_FROM_NS:?TIMED_CHECKS_FROM_NS must hold the end of the reset in ns}" \
  'BEGIN {printf "%d", ns * 1000 + 0.5}')
$simulate "${files[@]}" --log "$work/timed.log" --sdf "$scope=$sdf" --checks "$work/timing_checks.tsv" \
  --checks-from "$checks_from_ps" --threads 2 -- "${plusargs[@]}" > "$work/timed.summary" &
checked=$!
$simulate "${files[@]}" --log "$work/timed_window.log" --sdf "$scope=$sdf" \
  --activity "$work/timed.saif" --scope "$scope" --from "$from_ps" --to "$to_ps" \
  --threads 2 -- "${plusargs[@]}" > "$work/timed_window.summary" || true
wait $checked || true
$simulate "${files[@]}" --log "$work/zero_delay_window.log" \
  --activity "$work/zero_delay.saif" --scope "$scope" --from "$from_ps" --to "$to_ps" \
  --threads 4 -- "${plusargs[@]}" || true
echo "seconds $(( $(date +%s) - start ))" > "$work/timed.time"
cat "$work/timed.summary"

# CHECKS
failed=0
if ! passed "$work/timed.log"; then
  echo "timed activity: the bench did not pass with the SDF"
  grep -m 5 "BENCH FAIL" "$work/timed.log" || tail -n 5 "$work/timed.log"
  failed=1
fi
if [ "$(window "$work/timed.log")" != "$from $to" ]; then
  echo "timed activity: the timed run printed another window: $(window "$work/timed.log")"
  failed=1
fi
for summary in "$work/timed.summary" "$work/timed_window.summary"; do
  if ! grep -Eq "^sdf cells ([0-9]+) of \1, 0 not found, 0 of another type, 0 parse errors, 0 skipped" "$summary"; then
    echo "timed activity: the SDF was not taken whole: $(grep '^sdf' "$summary" || echo none)"
    failed=1
  fi
done
violations=$(awk '/^checks/ {print $2}' "$work/timed.summary")
if [ "$violations" != 0 ]; then
  echo "timed activity: ${violations:-unknown} timing check violations in the routed tile, see $work/timing_checks.tsv"
  failed=1
fi
for saif in timed zero_delay; do
  if grep -q "BENCH FAIL\|Assertion failed" "$work/${saif}_window.log"; then
    echo "timed activity: the $saif activity run failed the bench before the window's end"
    failed=1
  fi
  if [ ! -s "$work/$saif.saif" ]; then
    echo "timed activity: the $saif run wrote no activity"
    failed=1
  fi
done
[ "$failed" = 0 ] || exit 1
echo "timed activity: BENCH PASS with the SDF, no timing check violations in $copy after the reset"

# PINS
for saif in timed zero_delay; do
  python3 scripts/timed_pins.py "$work/$saif.saif" "$netlist" "$work/$saif.pins.saif" \
    --scope "${scope//./\/}" --duration $(( to_ps - from_ps )) --record "$work/$saif.toggles"
done
