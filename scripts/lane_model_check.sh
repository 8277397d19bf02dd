#!/bin/bash
# usage: scripts/lane_model_check.sh [OUT [JOBS [RUN ...]]]
# LANE_MODEL_ARGS may give the model bench plusargs (+unfinished_end=0).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/lane_model}
jobs=${2:-3}
shift $(( $# < 2 ? $# : 2 ))
if [ $# -eq 0 ]; then
  set -- collision review residual 'random_collision +seed=1'
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs"
cd "$root"

# TRACE BENCH
# Sign-off's bench from scripts/bench_build.sh with the recorder added, which binds itself into
# every lane
BENCH_EXTRA=tb/trace/lane_trace.sv "$root/scripts/bench_build.sh" "$out/bench" "$jobs" \
  || { echo "LANE MODEL CHECK FAIL the trace bench did not build"; exit 1; }

# MODEL BENCH
verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module sic_lane_model_tb --Mdir "$out/model" \
  -o model_tb model/sic_lane_model_pkg.sv model/sic_lane_model_tb.sv > "$out/model_build.log" 2>&1 \
  || { tail -20 "$out/model_build.log"; echo "LANE MODEL CHECK FAIL the model bench did not build"; exit 1; }

# RUNS
# Each run with sign-off's simulator seed, then the model on its trace three times: on the
# traced schedule, on the schedule that it predicts from the sample writes, and on its own
# fixed latencies. The first two must match the trace.
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
status=0
{
  echo "lane model check: $(cat "$out/bench/bench_source")"
  echo "model plusargs: ${LANE_MODEL_ARGS:-none}"
  printf '%-26s %-10s %8s %8s %8s %-6s %10s %-9s %-7s %10s\n' run bench bench_s passes words traced model_s predicted nominal nominal_mm
} > "$out/summary.txt"
for run in "$@"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  trace=$out/runs/$name
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/bench/obj/bench" +verilator+seed+1 +test=$run +lane_trace="$trace" +period_ns="$period_ns" > "$trace.bench.log" 2>&1 || true
  bench_s=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -o 'BENCH PASS\|BENCH FAIL' "$trace.bench.log" | tail -1 || true)

  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/model/model_tb" +trace="$trace"_lane0.txt +schedule=traced ${LANE_MODEL_ARGS:-} > "$trace.traced.log" 2>&1 || true
  model_s=$(echo "$(date +%s.%N) - $start" | bc)
  # shellcheck disable=SC2086
  "$out/model/model_tb" +trace="$trace"_lane0.txt +schedule=predicted ${LANE_MODEL_ARGS:-} > "$trace.predicted.log" 2>&1 || true
  # shellcheck disable=SC2086
  "$out/model/model_tb" +trace="$trace"_lane0.txt +schedule=nominal ${LANE_MODEL_ARGS:-} > "$trace.nominal.log" 2>&1 || true

  traced=$(grep -o 'LANE MODEL [A-Z]*' "$trace.traced.log" | tail -1 | cut -d' ' -f3)
  predicted=$(grep -o 'LANE MODEL [A-Z]*' "$trace.predicted.log" | tail -1 | cut -d' ' -f3)
  nominal=$(grep -o 'LANE MODEL [A-Z]*' "$trace.nominal.log" | tail -1 | cut -d' ' -f3)
  passes=$(sed -n 's/.* \([0-9]*\) passes run.*/\1/p' "$trace.traced.log")
  words=$(sed -n 's/^words compared \([0-9]*\).*/\1/p' "$trace.traced.log")
  nominal_mm=$(awk '/^field / {sum += $NF} END {print sum + 0}' "$trace.nominal.log")
  printf '%-26s %-10s %8.1f %8s %8s %-6s %10.3f %-9s %-7s %10s\n' "$run" "${verdict:-none}" "$bench_s" "${passes:-?}" \
    "${words:-?}" "${traced:-none}" "$model_s" "${predicted:-none}" "${nominal:-none}" "$nominal_mm" >> "$out/summary.txt"
  [ "$traced" = PASS ] && [ "$predicted" = PASS ] || status=1
done

cat "$out/summary.txt"
if [ $status -eq 0 ]; then
  echo "LANE MODEL CHECK PASS" | tee -a "$out/summary.txt"
else
  echo "LANE MODEL CHECK FAIL" | tee -a "$out/summary.txt"
fi
exit $status
