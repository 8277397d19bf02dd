#!/bin/bash
# usage: scripts/span_trace.sh OUT JOBS [RUN ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
jobs=$2
shift 2
if [ $# -eq 0 ]; then
  set -- collision 'random_collision +seed=1' residual
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/runs"
mkdir -p "$out/runs"
cd "$root"

# TRACE BENCH
# Sign-off's bench with the lane recorder and the span recorder as extra bench files
BENCH_EXTRA="tb/trace/lane_trace.sv tb/trace/span_trace.sv" "$root/scripts/bench_build.sh" "$out/bench" "$jobs" \
  || { echo "SPAN TRACE FAIL the trace bench did not build"; exit 1; }

# RUNS
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
status=0
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  trace=$out/runs/$name
  # shellcheck disable=SC2086
  "$out/bench/obj/bench" +verilator+seed+1 +test=$run +lane_trace="$trace" +span_trace="$trace.span" \
    +period_ns="$period_ns" > "$trace.bench.log" 2>&1 || true
  verdict=$(grep -o 'BENCH PASS\|BENCH FAIL' "$trace.bench.log" | tail -1 || true)
  if [ -z "$verdict" ] || ! tail -1 "$trace.span" | grep -q '^end ' || ! tail -1 "$trace"_lane0.txt | grep -q '^# end '; then
    echo "$run: no verdict or an unfinished trace"
    status=1
  fi
  echo "$run: ${verdict:-no verdict}, $(grep -c '^K ' "$trace.span") edges, $(grep -c '^R ' "$trace.span") requests"
done
[ $status -eq 0 ] && echo "SPAN TRACE PASS" || echo "SPAN TRACE FAIL"
exit $status
