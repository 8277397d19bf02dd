#!/bin/bash
# usage: scripts/collision_sweep.sh [SEEDS [CASES [JOBS [PACE_NS [FIRST_SEED [OUT [BENCH]]]]]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seeds=${1:-50}
cases=${2:-12}
jobs=${3:-3}
pace_ns=${4:-2500}
first_seed=${5:-1001}
out=${6:-$root/build/collision_sweep}
bench=${7:-}
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs"

# BENCH BUILD
# The bench is built as sign-off's is (scripts/bench_build.sh). BENCH names a binary built from this
# bench already (sign-off's bench/obj/bench), which then runs in place of a build.
cd "$root"
rm -f "$out/bench_source"
if [ -n "$bench" ]; then
  [ -x "$bench" ] || { echo "SWEEP FAIL no bench binary $bench"; exit 1; }
  echo "the bench binary $bench, built outside the sweep" > "$out/bench_source"
else
  "$root/scripts/bench_build.sh" "$out" "$jobs" || { echo "SWEEP FAIL the bench did not build"; exit 1; }
  bench=$out/obj/bench
fi

# RUNS
# One bench run per seed, at most JOBS at once, with sign-off's simulator seed. Each log keeps
# its exit status in its last line.
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
start=$(date +%s)
seq "$first_seed" $((first_seed + seeds - 1)) | xargs -P "$jobs" -I SEED sh -c \
  "'$bench' +verilator+seed+1 +test=random_collision +drawn_only +figure_lengths +seed=SEED +cases=$cases +pace_ns=$pace_ns \
     +period_ns=$period_ns > '$out/runs/seed_SEED.log' 2>&1; echo \"EXIT \$?\" >> '$out/runs/seed_SEED.log'"
echo "sweep: $seeds runs of $cases cases at $pace_ns ns per sample in $(( $(date +%s) - start )) s with $bench"

# SUMMARY
python3 "$root/scripts/collision_sweep_summary.py" "$out" "$seeds" "$cases" "$first_seed" "$pace_ns"
