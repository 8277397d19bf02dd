#!/bin/bash
# usage: scripts/lane_model_sweep.sh record OUT [JOBS]
#        scripts/lane_model_sweep.sh check OUT [JOBS [RUN ...]]
#        scripts/lane_model_sweep.sh fault RECORD OUT [JOBS]
#        scripts/lane_model_sweep.sh [RECORD [OUT [JOBS]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# Sign-off's bench with the lane, residual, gate and score recorders, each of which binds itself
trace_bench() {
  BENCH_EXTRA="tb/trace/lane_trace.sv tb/trace/res_trace.sv tb/trace/score_trace.sv tb/trace/gate_trace.sv" \
    "$root/scripts/bench_build.sh" "$1/bench" "$2"
}

# Bench runs from a list of lines 'PREFIX PLUSARGS', each log ending with its exit status
trace_runs() {
  # shellcheck disable=SC2016
  xargs -P "$2" -L 1 sh -c '
    name=$1
    shift
    "$0" +verilator+seed+1 "$@" +period_ns='"$period_ns"' +lane_trace="$name" +res_trace="$name.res" \
      +score_trace="$name.score" +gate_trace="$name" > "$name.log" 2>&1
    echo "EXIT $?" >> "$name.log"
  ' "$1/bench/obj/bench" < "$1/runs.txt"
}

# The C++ builds at -O1, which halves the build against -O2 and runs as fast
join_build() {
  # shellcheck disable=SC2086
  verilator --binary -j "$2" -O3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style ${JOIN_PARAMETERS:-} --Mdir "$1/join" \
    --top-module lane_join_tb -o lane_join rtl/girder_pkg.sv rtl/dmd_pkg.sv "${LANE_MODEL_PKG:-model/sic_lane_model_pkg.sv}" \
    "${RES_MODEL_PKG:-model/res_dmd_model_pkg.sv}" model/lane_join_tb.sv > "$1/join_build.log" 2>&1
}

# RECORD
# The RTL runs of the collision sweep, of the position probe and random_collision +seed=1 on
# sign-off's bench with every recorder, each with the arguments that its own script gives. The
# logs are those scripts' logs, so their summaries read this folder as they read their own.
if [ "${1:-}" = record ]; then
  out=$2
  jobs=${3:-3}
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  rm -rf "$out/sweep" "$out/probe" "$out/seed1"
  mkdir -p "$out/sweep/runs" "$out/probe/runs" "$out/seed1/runs"
  trace_bench "$out" "$jobs" || { echo "LANE MODEL SWEEP FAIL the trace bench did not build"; exit 1; }
  for part in sweep probe seed1; do
    cp "$out/bench/bench_source" "$out/$part/bench_source"
  done

  {
    for seed in $(seq 1001 1050); do
      echo "$out/sweep/runs/seed_$seed +test=random_collision +drawn_only +figure_lengths +seed=$seed +cases=12 +pace_ns=2500"
    done
    echo "$out/seed1/runs/random_collision_seed1 +test=random_collision +seed=1"
    for offset in $(seq 505 535); do
      echo "$out/probe/runs/offset_$offset +test=sync_position +geometry=0 +offset=$offset +wdb=9.0 +probe"
    done
  } > "$out/runs.txt"
  start=$(date +%s)
  trace_runs "$out" "$jobs"
  echo "record: $(wc -l < "$out/runs.txt") runs in $(( $(date +%s) - start )) s" | tee "$out/record_time.txt"

  status=0
  python3 "$root/scripts/collision_sweep_summary.py" "$out/sweep" 50 12 1001 2500 || status=1
  python3 "$root/scripts/position_probe_summary.py" "$out/probe" 505 535 9.0 || status=1
  exit $status
fi

# CHECK
# The joined model against the RTL on bench runs (collision, review, residual and
# random_collision +seed=1 unless named): every word, stream input and residual record must match.
if [ "${1:-}" = check ]; then
  out=$2
  jobs=${3:-3}
  shift $(( $# < 3 ? $# : 3 ))
  if [ $# -eq 0 ]; then
    set -- collision review residual 'random_collision +seed=1'
  fi
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  rm -rf "$out/runs" "$out/summary.txt"
  mkdir -p "$out/runs"
  trace_bench "$out" "$jobs" || { echo "LANE JOIN CHECK FAIL the trace bench did not build"; exit 1; }
  join_build "$out" "$jobs" || { tail -20 "$out/join_build.log"; echo "LANE JOIN CHECK FAIL the joined model did not build"; exit 1; }
  for run in "$@"; do
    echo "$out/runs/$(echo "$run" | sed 's/ +/_/g; s/=//g') +test=$run"
  done > "$out/runs.txt"
  trace_runs "$out" "$jobs"

  status=0
  {
    echo "lane join check: $(cat "$out/bench/bench_source")"
    echo "parameters ${JOIN_PARAMETERS:-none}, plusargs ${JOIN_ARGS:-none}"
  } > "$out/summary.txt"
  for run in "$@"; do
    name=$(echo "$run" | sed 's/ +/_/g; s/=//g')
    trace=$out/runs/$name
    verdict=$(grep -m1 '^BENCH \(PASS\|FAIL\)' "$trace.log" || echo 'no verdict')
    start=$(date +%s.%N)
    "$out/join/lane_join" +lane_trace="${trace}_lane0.txt" +res_trace="$trace.res.lane0" +gate_trace="${trace}_gate0.txt" \
      +records="$trace.records" +name="$name" ${JOIN_ARGS:-} > "$trace.join.log" 2>&1 || true
    join_s=$(printf "%.2f" "$(echo "$(date +%s.%N) - $start" | bc)")
    {
      echo "$run: RTL $verdict, joined model $(grep -o 'LANE JOIN [A-Z]*' "$trace.join.log" || echo 'no verdict') in $join_s s"
      grep '^join: \|^field \|^MISMATCH\|^TRACE ERROR' "$trace.join.log" | head -20
    } | tee -a "$out/summary.txt"
    grep -qx 'LANE JOIN PASS' "$trace.join.log" || status=1
  done
  [ $status -eq 0 ] && echo "LANE JOIN CHECK PASS" | tee -a "$out/summary.txt" || echo "LANE JOIN CHECK FAIL" | tee -a "$out/summary.txt"
  exit $status
fi

# FAULT
# A copy of a record in which seed 1001's lane trace has an unreadable record, seed 1002 has no
# residual trace, seed 1003's log has lost a CASE line and seed 1004's has one that does not parse.
# The sweep on it must fail and name each of them. The joined model must also fail on seed 1005
# with one window word changed.
if [ "${1:-}" = fault ]; then
  record=$(cd "$2" && pwd)
  out=$3
  jobs=${4:-4}
  mkdir -p "$out"
  out=$(cd "$out" && pwd)
  rm -rf "$out/record"
  for part in sweep probe seed1; do
    mkdir -p "$out/record/$part/runs"
    ln -s "$record/$part/bench_source" "$out/record/$part/bench_source"
    for file in "$record/$part/runs"/*; do
      ln -s "$file" "$out/record/$part/runs/$(basename "$file")"
    done
  done
  runs=$out/record/sweep/runs
  rm "$runs/seed_1001_lane0.txt" "$runs/seed_1002.res.lane0" "$runs/seed_1003.log" "$runs/seed_1004.log"
  awk '/^W / && ++n == 100 { $5 = "q" } { print }' "$record/sweep/runs/seed_1001_lane0.txt" > "$runs/seed_1001_lane0.txt"
  awk '/^CASE 7 / { next } { print }' "$record/sweep/runs/seed_1003.log" > "$runs/seed_1003.log"
  sed 's/^\(CASE 2 .*\), result \(recovered\|partial\)/\1, result lost/' "$record/sweep/runs/seed_1004.log" > "$runs/seed_1004.log"

  status=0
  "$0" "$out/record" "$out/sweep" "$jobs" > "$out/sweep.log" 2>&1 && status=1
  for expected in 'seed_1001: the joined model did not read its traces' 'seed_1002: the joined model did not read its traces' \
                  'seed_1003: 11 case lines, 12 expected' 'seed_1004: unparsed case line' '598 CASE lines formed, 600 expected'; do
    if grep -qF "$expected" "$out/sweep/summary.txt"; then
      echo "fault seen: $(grep -m1 -F "$expected" "$out/sweep/summary.txt")"
    else
      echo "fault not seen: $expected"
      status=1
    fi
  done
  grep 'LANE MODEL SWEEP' "$out/sweep.log" || status=1

  # One window word of seed 1005 changed by one step, which the joined model must report
  trace=$record/sweep/runs/seed_1005
  awk '/^W / && ++n == 200 { $5 = substr($5, 1, 15) (substr($5, 16, 1) == "0" ? "1" : "0") } { print }' \
    "${trace}_lane0.txt" > "$out/seed_1005_lane0.txt"
  "$out/sweep/join/lane_join" +lane_trace="$out/seed_1005_lane0.txt" +res_trace="$trace.res.lane0" \
    +gate_trace="${trace}_gate0.txt" > "$out/seed_1005.join.log" 2>&1 || true
  if grep -qx 'LANE JOIN FAIL' "$out/seed_1005.join.log"; then
    echo "fault seen: $(grep -m1 '^MISMATCH' "$out/seed_1005.join.log")"
  else
    echo "fault not seen: the changed window word of seed 1005"
    status=1
  fi
  [ $status -eq 0 ] && echo "LANE MODEL SWEEP FAULT PASS" || echo "LANE MODEL SWEEP FAULT FAIL"
  exit $status
fi

# REPLAY
# Every recorded run through the joined model and the scorer. LANE_MODEL_PKG and RES_MODEL_PKG
# name other model packages, JOIN_PARAMETERS passes Verilator options (-GFIX_LATENCY=8) and
# JOIN_ARGS plusargs (+latency_trim=9) to the joined model.
record=${1:-$root/build/lane_model_record}
[ -d "$record" ] || { echo "LANE MODEL SWEEP FAIL no record folder $record, run make lane-model-record first"; exit 1; }
record=$(cd "$record" && pwd)
out=${2:-$root/build/lane_model_sweep}
jobs=${3:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs" "$out/score"
for part in sweep probe seed1; do
  [ -d "$record/$part/runs" ] || { echo "LANE MODEL SWEEP FAIL no recorded $part runs in $record"; exit 1; }
done

# The scorer builds on one thread beside the joined model
start=$(date +%s)
join_build "$out" "$(( jobs > 1 ? jobs - 1 : 1 ))" &
join_pid=$!
verilator --binary -j 1 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --Mdir "$out/score" \
  --top-module lane_score_tb -o lane_score rtl/girder_pkg.sv model/wmbus_model_pkg.sv tb/girder_tb_pkg.sv \
  tb/record_checker.sv model/lane_score_tb.sv > "$out/score/build.log" 2>&1 \
  || { tail -20 "$out/score/build.log"; echo "LANE MODEL SWEEP FAIL the scorer did not build"; exit 1; }
wait $join_pid || { tail -20 "$out/join_build.log"; echo "LANE MODEL SWEEP FAIL the joined model did not build"; exit 1; }
build_s=$(( $(date +%s) - start ))
{
  echo "models: ${LANE_MODEL_PKG:-model/sic_lane_model_pkg.sv}, ${RES_MODEL_PKG:-model/res_dmd_model_pkg.sv}, parameters ${JOIN_PARAMETERS:-none}, plusargs ${JOIN_ARGS:-none}"
  echo "record: $record ($(cat "$record/sweep/bench_source"))"
  echo "commit: $(git -C "$root" rev-parse --short HEAD)$(git -C "$root" status --porcelain -- model scripts | grep -q . && echo ', with uncommitted changes')"
} > "$out/models.txt"

# One replay and one scoring per run. The draw seed of a probe run is unused.
{
  for seed in $(seq 1001 1050); do
    echo "sweep seed_$seed $seed"
  done
  echo "seed1 random_collision_seed1 1"
  for offset in $(seq 505 535); do
    echo "probe offset_$offset 0"
  done
} > "$out/runs.txt"
export record out root
start=$(date +%s)
# shellcheck disable=SC2016
xargs -P "$jobs" -L 1 sh -c '
  trace=$record/$1/runs/$2
  result=$out/runs/$2
  python3 "$root/scripts/lane_model_sweep_summary.py" cases "$trace.log" > "$result.cases" 2> "$result.cases.log"
  "$out/join/lane_join" +lane_trace="${trace}_lane0.txt" +res_trace="$trace.res.lane0" +gate_trace="${trace}_gate0.txt" \
    +records="$result.records" +name="$2" '"${JOIN_ARGS:-}"' > "$result.join.log" 2>&1
  echo "EXIT $?" >> "$result.join.log"
  "$out/score/lane_score" +score="$trace.score" +cases="$result.cases" +seed="$3" +records="$result.records" \
    > "$result.score.log" 2>&1
  echo "EXIT $?" >> "$result.score.log"
' sh < "$out/runs.txt"
replay_s=$(( $(date +%s) - start ))
echo "lane model sweep: $(wc -l < "$out/runs.txt") runs in $replay_s s at $jobs jobs, models built in $build_s s" | tee "$out/time.txt"

# SUMMARY
python3 "$root/scripts/lane_model_sweep_summary.py" summary "$record" "$out"
