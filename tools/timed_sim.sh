#!/bin/bash
set -euo pipefail

# Poppy run of the bench with one SDF-annotated netlist scope beside RTL,
# for scripts/timed_activity.sh. Arguments:
#   --rtl F        file list of the RTL and the bench (library work)
#   --gates F      file list of the cell models and the netlist (library gates)
#   --config F     the SystemVerilog configuration that picks the libraries
#   --top N        the configuration's name
#   --log F        the run's log
#   --sdf S=F      annotate scope S from F at its max values, with negative
#                  limits acting; without it the cells run without delays
#   --checks F     every timing check violation, one row each
#   --checks-from PS
#                  violations before PS are counted apart
#   --activity F --scope S --from PS --to PS
#                  net activity of scope S from PS, and the run ends at PS
#   --threads N
# and the bench's plusargs after --. It prints a summary in plain words:
#   sdf cells MATCHED of TOTAL, NOT_FOUND not found, MISMATCHED of another
#     type, ERRORS parse errors, SKIPPED skipped
#   checks VIOLATIONS violations in SCOPE from PS ps, EARLIER before
# and exits as the simulator does.

options=()
sdf=
checks=
checks_from=0
scope=
log=
threads=2
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) options+=(-f "$2"); shift 2 ;;
    --gates) options+=(-work gates -f "$2" -work work); shift 2 ;;
    --config) options+=("$2"); shift 2 ;;
    --top) options+=(--top "$2"); shift 2 ;;
    --log) log=$2; shift 2 ;;
    --sdf) sdf=$2; options+=(-sdf "max:$2" +neg_tchk); shift 2 ;;
    --checks) checks=$2; options+=(-tchk_report "$2"); shift 2 ;;
    --checks-from) checks_from=$2; shift 2 ;;
    --activity) options+=(--activity "$2"); shift 2 ;;
    --scope) scope=$2; options+=(--activity-scope "$2"); shift 2 ;;
    --from) options+=(--activity-from "$2"); shift 2 ;;
    --to) options+=(-timeout "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --) shift; break ;;
    *) echo "timed sim: unknown argument $1" >&2; exit 2 ;;
  esac
done
[ -n "$log" ] || { echo "timed sim: --log is required" >&2; exit 2; }
if [ -z "$sdf" ]; then
  options+=(-nospecify)
fi

# The kit's models state 1ns/10ps, which would round every SDF delay to
# 10 ps, so the whole run takes 1 ps steps. Registers and memories start at
# zero: an SRAM word read before it is written would otherwise carry X into
# the tile, and no toggle is counted on a net while it is X.
status=0
poppy sim "${options[@]}" --timescale-override 1ns/1ps --x-initial 0 -initreg 0 --seed 1 \
  --threads "$threads" "$@" > "$log" 2>&1 || status=$?

if [ -n "$sdf" ]; then
  summary=$(grep -m 1 "^\[sdf\]" "$log" || true)
  if [ -z "$summary" ]; then
    echo "sdf none"
  else
    echo "$summary" | sed -E 's/.*cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\).*skipped constructs ([0-9]+); parse errors ([0-9]+).*/sdf cells \1 of \2, \3 not found, \4 of another type, \6 parse errors, \5 skipped/'
  fi
fi
if [ -n "$checks" ]; then
  target=${sdf%%=*}
  if [ -f "$checks" ]; then
    read -r count earlier < <(awk -F '\t' -v scope="$target." -v from="$checks_from" \
      'NR > 1 && index($2, scope) == 1 {if ($1 >= from) count++; else earlier++}
       END {print count + 0, earlier + 0}' "$checks")
  else
    count=unknown
    earlier=unknown
  fi
  echo "checks $count violations in $target from $checks_from ps, $earlier before"
fi
exit $status
