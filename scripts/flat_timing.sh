#!/usr/bin/env bash
# Flat timing at SS and FF in both modes, one sta session each: flat_timing.sh OUT
# Netlists and parasitics come from FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and
# FLAT_SLICE_SPEF, where CORNER in a SPEF name stands for the corner.
set -uo pipefail
out=$1
mkdir -p "$out"
if ! command -v sta > /dev/null; then
  echo "FLAT TIMING FAIL: sta is not on PATH"
  exit 1
fi
echo "top: $FLAT_TOP_NETLIST, $FLAT_TOP_SPEF"
echo "slice: $FLAT_SLICE_NETLIST, $FLAT_SLICE_SPEF"

# sessions, at most FLAT_JOBS at once because a flat session takes about 10 GB
jobs=${FLAT_JOBS:-2}
pids=()
runs=()
status=0
for corner in SS FF; do
  for mode in func shift; do
    if [ "${#pids[@]}" -ge "$jobs" ]; then
      wait "${pids[0]}" || status=1
      pids=("${pids[@]:1}")
    fi
    run=${mode}_$corner
    rm -f "$out/$run.rpt"
    FLOW_LEVEL=bvh_sort FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORT=$out/$run.rpt \
      FLAT_TOP_NETLIST=$FLAT_TOP_NETLIST FLAT_SLICE_NETLIST=$FLAT_SLICE_NETLIST \
      FLAT_TOP_SPEF=${FLAT_TOP_SPEF//CORNER/$corner} FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF//CORNER/$corner} \
      /usr/bin/time -f "%e s, %M KB" -o "$out/$run.time" \
      sta -no_init -exit scripts/flat_timing.tcl > "$out/$run.log" 2>&1 &
    pids+=($!)
    runs+=("$run")
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# results
failed=0
printf "%-6s %-6s %10s %12s %10s %12s %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" time
for run in "${runs[@]}"; do
  line=$(grep -s '^result ' "$out/$run.rpt")
  if [[ ! $line =~ ^result\ ([a-z]+)\ ([A-Z]+)\ setup_wns\ (-?[0-9.]+)\ setup_tns\ (-?[0-9.]+)\ hold_wns\ (-?[0-9.]+)\ hold_tns\ (-?[0-9.]+)$ ]]; then
    echo "$run: no result, see $out/$run.log"
    grep -E 'FLAT TIMING FAIL|Error' "$out/$run.log" | head -n 5
    failed=1
    continue
  fi
  printf "%-6s %-6s %10s %12s %10s %12s %s\n" "${BASH_REMATCH[@]:1:6}" "$(tail -n 1 "$out/$run.time")"
  if grep -q 'FLAT TIMING FAIL' "$out/$run.log"; then
    grep 'FLAT TIMING FAIL' "$out/$run.log"
    failed=1
  fi
  for slack in "${BASH_REMATCH[3]}" "${BASH_REMATCH[5]}"; do
    if [[ $slack == -* ]] && [[ $slack != -0.0 ]]; then
      failed=1
    fi
  done
done
if [ "$failed" -ne 0 ] || [ "$status" -ne 0 ]; then
  echo "FLAT TIMING FAIL: negative slack or a session without a result, reports in $out"
  exit 1
fi
echo "FLAT TIMING PASS: no negative slack in func and shift at SS and FF, reports in $out"
