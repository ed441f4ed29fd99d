#!/usr/bin/env bash
# Run one Tcl stage of the flow in OpenROAD: run_stage.sh LEVEL STAGE SCRIPT
set -euo pipefail
level=$1
stage=$2
script=$3
logs=build/$level/logs
mkdir -p "$logs"

# A failed stage shows its last lines here; the whole log stays in build/LEVEL/logs. Pictures are
# drawn without a display.
export QT_QPA_PLATFORM=${QT_QPA_PLATFORM:-offscreen}
status=0
FLOW_LEVEL=$level /usr/bin/time -f "%e s, %M KB" -o "$logs/$stage.time" \
  openroad -exit -no_init -threads "${FLOW_THREADS:-8}" "$script" > "$logs/$stage.log" 2>&1 || status=$?
grep -E "^(step |FLOW CHECK|scan chain|wrote )" "$logs/$stage.log" || true
echo "$level $stage: $(cat "$logs/$stage.time" | tail -n 1)"
if [ "$status" -ne 0 ]; then
  tail -n 40 "$logs/$stage.log"
  echo "$level $stage failed (exit $status), log in $logs/$stage.log"
  exit "$status"
fi
