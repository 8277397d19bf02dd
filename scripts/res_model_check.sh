#!/bin/bash
# usage: scripts/res_model_check.sh OUT JOBS RUN...
#        scripts/res_model_check.sh fault OUT
#        scripts/res_model_check.sh reference OUT CHANNEL NAME [RUN]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# FAULT MODE
# Three edited copies of a trace that a check run left in OUT: one chip decision turned, one field
# cut from a chip record, and one unreadable input record. The replay must fail on each.
if [ "$1" = fault ]; then
  out=$2
  trace=$out/runs/residual.trace.lane0
  [ -f "$trace" ] || { echo "RES MODEL FAULT FAIL no trace $trace, run the check first"; exit 1; }
  [ -x "$out/model/res_model" ] || { echo "RES MODEL FAULT FAIL no model bench in $out"; exit 1; }
  mkdir -p "$out/fault"
  awk '/^chip / && ++n == 40 { $5 = 1 - $5 } { print }' "$trace" > "$out/fault/turned.trace"
  awk '/^chip / && ++n == 40 { NF = NF - 1 } { print }' "$trace" > "$out/fault/cut.trace"
  awk '/^in / && ++n == 200 { $6 = "q" } { print }' "$trace" > "$out/fault/garbled.trace"
  status=0
  for edit in turned cut garbled; do
    "$out/model/res_model" +trace="$out/fault/$edit.trace" +name="$edit" > "$out/fault/$edit.log" 2>&1 || true
    grep -v '^- ' "$out/fault/$edit.log" | grep -v 'mismatches .* 0$'
    if grep -qx 'res_model FAIL' "$out/fault/$edit.log"; then
      echo "fault $edit: the replay failed, as it must"
    else
      echo "fault $edit: the replay did not fail"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "RES MODEL FAULT PASS" || echo "RES MODEL FAULT FAIL"
  exit $status
fi

# REFERENCE MODE
# The reference model's residual demodulator and the fixed-point model on the cleaned samples of one
# channel in the trace NAME of OUT, chip boundaries side by side (RESREF lines). With RUN, the trace
# bench of a check run in OUT first runs RUN into NAME.
if [ "$1" = reference ]; then
  out=$2
  channel=$3
  name=$4
  trace=$out/runs/$name.trace.lane0
  if [ $# -gt 4 ]; then
    [ -x "$out/bench/obj/bench" ] || { echo "RES MODEL REFERENCE FAIL no trace bench in $out, run the check first"; exit 1; }
    period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")
    "$out/bench/obj/bench" +verilator+seed+1 +test=$5 +period_ns=$period_ns +res_trace="$out/runs/$name.trace" \
      > "$out/runs/$name.log" 2>&1 || { echo "RES MODEL REFERENCE FAIL the run $5 stopped"; exit 1; }
    grep -m1 '^BENCH \(PASS\|FAIL\)' "$out/runs/$name.log" || { echo "RES MODEL REFERENCE FAIL $5 gave no verdict"; exit 1; }
  fi
  [ -f "$trace" ] || { echo "RES MODEL REFERENCE FAIL no trace $trace"; exit 1; }
  "$out/model/res_model" +trace="$trace" +name="$name" +reference_channel="$channel" > "$out/runs/$name.reference$channel.log" 2>&1 || true
  grep '^res_model' "$out/runs/$name.reference$channel.log" | grep -v 'mismatches .* 0$' | grep -v 'res_model: path'
  grep 'DIFFERS' "$out/runs/$name.reference$channel.log" || true
  grep -qx 'res_model PASS' "$out/runs/$name.reference$channel.log" || { echo "RES MODEL REFERENCE FAIL"; exit 1; }
  echo "chip boundaries in $out/runs/$name.reference$channel.log"
  exit 0
fi

out=$1
jobs=$2
shift 2
[ $# -gt 0 ] || { echo "RES MODEL FAIL no bench run named"; exit 1; }
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs" "$out/model"

# TRACE BENCH
# Sign-off's bench as scripts/bench_build.sh builds it, with the recorder bound into res_dmd
BENCH_EXTRA=tb/trace/res_trace.sv "$root/scripts/bench_build.sh" "$out/bench" "$jobs" \
  || { echo "RES MODEL FAIL the trace bench did not build"; exit 1; }

# MODEL BENCH
verilator --binary -j "$jobs" -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/model" \
  --top-module res_dmd_model_tb -o res_model rtl/girder_pkg.sv rtl/dmd_pkg.sv model/wmbus_model_pkg.sv \
  model/res_dmd_model_pkg.sv model/res_dmd_model_tb.sv > "$out/model/build.log" 2>&1 \
  || { tail -20 "$out/model/build.log"; echo "RES MODEL FAIL the model bench did not build"; exit 1; }

# RTL RUNS
# Each log ends with its wall time and exit status. A failing bench run still leaves a usable trace.
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
printf '%s\n' "$@" | xargs -P "$jobs" -I RUN sh -c '
  name=$(echo "RUN" | sed "s/ +/_/g; s/=//g")
  start=$(date +%s.%N)
  "$0/bench/obj/bench" +verilator+seed+1 +test=RUN +period_ns=$1 +res_trace="$0/runs/$name.trace" \
    > "$0/runs/$name.log" 2>&1
  status=$?
  echo "WALL $(awk -v start=$start -v stop=$(date +%s.%N) "BEGIN { printf \"%.1f\", stop - start }")" >> "$0/runs/$name.log"
  echo "EXIT $status" >> "$0/runs/$name.log"
' "$out" "$period_ns"

# REPLAY AND SUMMARY
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/ +/_/g; s/=//g')
  log=$out/runs/$name.log
  trace=$out/runs/$name.trace.lane0
  verdict=$(grep -m1 '^BENCH \(PASS\|FAIL\)' "$log" || true)
  if [ -z "$verdict" ] || ! grep -qx 'EXIT 0' "$log" || [ ! -f "$trace" ]; then
    echo "$name: the RTL run did not finish with a verdict and a trace" | tee -a "$out/summary.txt"
    status=1
    continue
  fi
  "$out/model/res_model" +trace="$trace" +name="$name" > "$out/runs/$name.model.log" 2>&1 || true
  wall=$(grep '^WALL' "$log" | cut -d' ' -f2)
  passes=$(grep -o '[0-9]* passes' "$out/runs/$name.model.log" | cut -d' ' -f1)
  {
    echo "$name: RTL bench $verdict, $wall s$([ "${passes:-0}" -gt 0 ] && awk -v wall="$wall" -v passes="$passes" 'BEGIN { printf ", %.1f ms per pass", 1000 * wall / passes }')"
    grep '^res_model' "$out/runs/$name.model.log" | grep -v 'mismatches .* 0$'
  } | tee -a "$out/summary.txt"
  grep -qx 'res_model PASS' "$out/runs/$name.model.log" || status=1
done
[ $status -eq 0 ] && echo "RES MODEL PASS" | tee -a "$out/summary.txt" || echo "RES MODEL FAIL" | tee -a "$out/summary.txt"
exit $status
