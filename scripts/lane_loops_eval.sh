#!/bin/bash
# usage: scripts/lane_loops_eval.sh TRACE_DIR MODEL_BIN RENDER_BIN OUT NAME [PLUSARG ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
traces=$1
model=$2
render=$3
out=$4/$5
shift 5
mkdir -p "$out"
status=0

# Every run of the trace folder on the nominal schedule with the candidate's plusargs
for log in "$traces"/*.bench.log; do
  run=$(basename "$log" .bench.log)
  [ -f "$out/../truth_$run.txt" ] || "$render" +log="$log" +out="$out/../truth_$run.txt" > /dev/null \
    || { echo "$run: no truth"; status=1; continue; }
  "$model" +trace="$traces/${run}_lane0.txt" +schedule=nominal +wave_dump="$out/$run.dump" "$@" > "$out/$run.log" 2>&1 || true
  grep -q '^words compared [1-9]' "$out/$run.log" || { echo "$run: the model compared no word"; status=1; continue; }
  echo "$run $(python3 "$root/scripts/lane_wave_error.py" "$traces/${run}_lane0.txt" "$out/$run.dump" "$out/../truth_$run.txt" | tr '\n' ' ')" \
    || status=1
done
exit $status
