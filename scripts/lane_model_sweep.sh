#!/bin/bash
# usage: scripts/lane_model_sweep.sh record OUT [JOBS]
#        scripts/lane_model_sweep.sh [RECORD [OUT [JOBS]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# RECORD
# The RTL runs of the collision sweep, of the position probe and random_collision +seed=1 on
# sign-off's bench with both recorders, each with the arguments that its own script gives. The
# logs are those scripts' logs, so their summaries read this folder as they read their own.
if [ "${1:-}" = record ]; then
  out=$2
  jobs=${3:-3}
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  rm -rf "$out/rtl" "$out/sweep" "$out/probe" "$out/seed1"
  mkdir -p "$out/rtl" "$out/sweep/runs" "$out/probe/runs" "$out/seed1/runs"

  for file in "$root"/rtl/*; do
    ln -s "$file" "$out/rtl/$(basename "$file")"
  done
  rm "$out/rtl/sic_lane.sv"
  printf '`include "%s/rtl/sic_lane.sv"\n`include "%s/tb/trace/lane_trace.sv"\n' "$root" "$root" > "$out/rtl/sic_lane.sv"
  BENCH_EXTRA="tb/trace/res_trace.sv tb/trace/score_trace.sv tb/trace/gate_trace.sv" "$root/scripts/bench_build.sh" "$out/bench" "$jobs" "$out/rtl" \
    || { echo "LANE MODEL SWEEP FAIL the trace bench did not build"; exit 1; }
  for part in sweep probe seed1; do
    cp "$out/bench/bench_source" "$out/$part/bench_source"
  done

  bench=$out/bench/obj/bench
  {
    for seed in $(seq 1001 1050); do
      echo "$out/sweep/runs/seed_$seed +test=random_collision +drawn_only +seed=$seed +cases=12 +pace_ns=2500"
    done
    echo "$out/seed1/runs/random_collision_seed1 +test=random_collision +seed=1"
    for offset in $(seq 505 535); do
      echo "$out/probe/runs/offset_$offset +test=sync_position +geometry=0 +offset=$offset +wdb=9.0 +probe"
    done
  } > "$out/runs.txt"
  start=$(date +%s)
  # shellcheck disable=SC2016
  xargs -P "$jobs" -L 1 sh -c '
    name=$1
    shift
    "$0" +verilator+seed+1 "$@" +period_ns='"$period_ns"' +lane_trace="$name" +res_trace="$name.res" +score_trace="$name.score" +gate_trace="$name" > "$name.log" 2>&1
    echo "EXIT $?" >> "$name.log"
  ' "$bench" < "$out/runs.txt"
  echo "record: $(wc -l < "$out/runs.txt") runs in $(( $(date +%s) - start )) s" | tee "$out/record_time.txt"

  status=0
  python3 "$root/scripts/collision_sweep_summary.py" "$out/sweep" 50 12 1001 2500 || status=1
  python3 "$root/scripts/position_probe_summary.py" "$out/probe" 505 535 9.0 || status=1
  exit $status
fi
