#!/bin/bash
set -euo pipefail

name=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
work=${ACTIVITY_DIR:-build/power}
model=$work/activity/obj/Vcpr_activity_tb
# START picks the flops' start values: 2 random (default), 0 zeros, 1 ones.
options=(+verilator+seed+1 +verilator+rand+reset+"${START:-2}" "$@" +period_ns="${PERIOD_NS:?PERIOD_NS must hold the core clock period in ns, as make exports it}")

cd "$root"

# CHECKED RUN
# With OPERAND_DUMP set, this run also writes the toggle check's operand dump.
checked=("${options[@]}")
if [ -n "${OPERAND_DUMP:-}" ]; then
  rm -f "$OPERAND_DUMP"
  checked+=(+operands="$OPERAND_DUMP")
fi
if ! "$model" "${checked[@]}" > "$work/$name.log" 2>&1; then
  echo "$name: run ended with an error"
  grep -m 5 "BENCH FAIL\|%Error\|Assertion" "$work/$name.log" || tail -n 5 "$work/$name.log"
  exit 1
fi
if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/$name.log" \
    || [ "$(grep -v '^- ' "$work/$name.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "$name: the bench did not pass on the netlist"
  grep -m 5 "BENCH FAIL\|%Error\|Assertion" "$work/$name.log" || tail -n 5 "$work/$name.log"
  exit 1
fi
from=$(awk '/^FIGURE power_from_ns/ {print $3}' "$work/$name.log")
to=$(awk '/^FIGURE power_to_ns/ {print $3}' "$work/$name.log")
if [ -z "$from" ] || [ -z "$to" ]; then
  echo "$name: the run printed no power window"
  exit 1
fi
echo "$name: BENCH PASS on the netlist, power window $from to $to ns"
if [ -n "${OPERAND_DUMP:-}" ] && ! tail -n 1 "$OPERAND_DUMP" 2>/dev/null | grep -q '^end '; then
  echo "$name: the run wrote no whole operand dump to $OPERAND_DUMP"
  exit 1
fi

# WINDOW
# Two runs stop at the window's ends, and the window is their difference.
"$model" "${options[@]}" +saif="$work/$name.start.saif" +stop_ns="$from" > "$work/$name.start.log" 2>&1 &
start=$!
"$model" "${options[@]}" +saif="$work/$name.end.saif" +stop_ns="$to" > "$work/$name.end.log" 2>&1
wait $start
python3 scripts/saif_window.py "$work/$name.start.saif" "$work/$name.end.saif" "$work/$name.saif"
rm -f "$work/$name.start.saif" "$work/$name.end.saif"
printf '%s %s\n' "$from" "$to" > "$work/$name.window"

# PINS
python3 scripts/saif_pins.py "$work/$name.saif" "${TOP_NETLIST:-build/cpr_top/final/cpr_top.v}" \
  "${TILE_NETLIST:-build/cpr_tile/final/cpr_tile.v}" "$work/$name.pins.saif"
