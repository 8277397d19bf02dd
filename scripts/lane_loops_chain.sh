#!/bin/bash
# usage: scripts/lane_loops_chain.sh TRACES BIN OUT NAME [PLUSARG ...]
# TRACES is the runs folder of lane_loops_trace.sh, BIN holds model_tb, res_model and render.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
traces=$1
bin=$2
base=$3
out=$base/$4
shift 4
mkdir -p "$out" "$base/truth"
export root traces bin out LOOPS_SCHEDULE

# ONE RUN
# The lane model on the nominal schedule with the candidate's options, its cleaned words in place of
# the chip's at the residual demodulator's inputs, the residual model on them, and the scores
one_run() {
  run=$1
  shift
  truth=$(dirname "$out")/truth/$run.txt
  if [ ! -s "$truth" ] && ! "$bin/render" +log="$traces/$run.bench.log" +out="$truth" > "$out/$run.render.log" 2>&1; then
    rm -f "$truth"
    echo "$run FAIL $(grep -m1 'RENDER FAIL' "$out/$run.render.log" || echo 'the telegrams did not render')"
    return
  fi
  "$bin/model_tb" +trace="$traces/${run}_lane0.txt" +schedule="${LOOPS_SCHEDULE:-nominal}" +loops_dump="$out/$run.dump" "$@" > "$out/$run.lane.log" 2>&1 || true
  grep -q '^words compared [1-9]' "$out/$run.lane.log" || { echo "$run FAIL the lane model compared no word"; return; }
  python3 "$root/scripts/lane_loops_residual.py" feed "$out/$run.dump" "$traces/$run.res.lane0" "$out/$run.res" > "$out/$run.feed.log" \
    || { echo "$run FAIL $(cat "$out/$run.feed.log")"; return; }
  "$bin/res_model" +trace="$out/$run.res" +fbw_dump="$out/$run.fbw" > "$out/$run.res.log" 2>&1 || true
  grep -q 'trace cannot be used' "$out/$run.res.log" && { echo "$run FAIL the residual model refused its input"; return; }
  [ -f "$out/$run.fbw" ] || { echo "$run FAIL no frame-buffer writes from the residual model"; return; }
  python3 "$root/scripts/lane_wave_error.py" "$traces/${run}_lane0.txt" "$out/$run.dump" "$truth" --passes > "$out/$run.wave.txt" \
    || { echo "$run FAIL $(tail -1 "$out/$run.wave.txt")"; return; }
  python3 "$root/scripts/lane_loops_residual.py" score "$traces/$run.bench.log" "$truth" "$out/$run.fbw" "$traces/$run.res.lane0" \
    > "$out/$run.score.txt" || { echo "$run FAIL $(tail -1 "$out/$run.score.txt")"; return; }
  echo "$run $(grep -c BELOW "$out/$run.score.txt") below | $(grep '^wave' "$out/$run.wave.txt") | $(grep '^quiet' "$out/$run.wave.txt" | tr '\n' ' ')"
}
export -f one_run

while IFS='|' read -r name args; do echo "$name"; done < "$traces/list.txt" \
  | xargs -P "${LOOPS_JOBS:-3}" -I{} bash -c 'one_run "$@"' _ {} "$@" | sort > "$out/summary.txt"

# SUMMARY
# Probe starts count as recovered when the model reads all three weaker blocks
if grep -q '^seed_' "$out/summary.txt"; then
  grep ' FAIL ' "$out/summary.txt" || true
  python3 "$root/scripts/lane_loops_sweep.py" "$traces" "$out" | tee "$out/sweep.txt"
  ! grep -q ' FAIL ' "$out/summary.txt"
  exit
fi
grep -v '^offset_' "$out/summary.txt"
awk '/^offset_/ {n++} /^offset_.* 0 below/ {ok++} / FAIL / {bad++}
  END {printf "probe: %d of %d starts with every weaker block%s\n", ok, n, bad ? ", " bad " runs FAIL" : ""}' "$out/summary.txt"
for run in $(awk '/^offset_/ {print $1}' "$out/summary.txt"); do
  grep -q 'BELOW' "$out/$run.score.txt" && printf '%s ' "${run#offset_}"
done
echo "lost in the probe"
! grep -q ' FAIL ' "$out/summary.txt"
