#!/bin/bash
# usage: scripts/lane_loops_trace.sh OUT [JOBS [sweep]]
# With sweep, the collision sweep's 50 runs (make collision-sweep's seeds, cases and pace) go into
# OUT/sweep on the trace bench that an earlier call left in OUT.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
jobs=${2:-3}
set_name=${3:-runs}
mkdir -p "$out"
out=$(cd "$out" && pwd)
if [ "$set_name" = sweep ]; then
  [ -x "$out/bench/obj/bench" ] || { echo "LANE LOOPS TRACE FAIL no trace bench in $out"; exit 1; }
fi
rm -rf "${out:?}/$set_name"
mkdir -p "$out/$set_name"
if [ "$set_name" != sweep ]; then
rm -rf "$out/src"
mkdir -p "$out/src"

# TRACE SOURCES
# A copy of the committed tree in which the record checker also prints every telegram that the
# reference model is asked about, with the parameters that render it again. The bench's checks and
# verdicts are those of the repository.
git -C "$root" archive HEAD | tar -x -C "$out/src"
echo "lane loops trace of $(git -C "$root" rev-parse --short HEAD), committed files only" > "$out/source.txt"
python3 - "$out/src/tb/record_checker.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
anchor = '        $display("%s", line);\n'
if text.count(anchor) != 1:
    sys.exit("lane loops trace: the record checker's MODEL line was not found once")
line = ('        begin\n'
        '          string body;\n'
        '          body = "";\n'
        '          foreach (telegrams[k].body[j])\n'
        '            body = {body, $sformatf("%02x", telegrams[k].body[j])};\n'
        '          $display("TELEGRAM %s|%0d|%0d|%0d|%0d|%.17e|%.17e|%.17e|%.17e|%.17e|%0d|%s", name, channel, k, base,\n'
        '                   telegrams[k].mode == MODE_T ? 0 : 1, telegrams[k].amplitude, telegrams[k].start,\n'
        '                   telegrams[k].freq_hz, telegrams[k].rate_error, telegrams[k].phase,\n'
        '                   telegrams[k].preamble_pairs, body);\n'
        '        end\n')
open(path, "w").write(text.replace(anchor, anchor + line))
EOF

# TRACE BENCH
# Both recorders bind themselves into the lane and the residual demodulator as extra bench files
(cd "$out/src" && BENCH_EXTRA="tb/trace/lane_trace.sv tb/trace/res_trace.sv" scripts/bench_build.sh "$out/bench" "$jobs") \
  || { echo "LANE LOOPS TRACE FAIL the trace bench did not build"; exit 1; }
fi

# RUNS
# The four runs of the lane model check and the position probe's starts 505 to 535, or the sweep
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")
runs=$out/$set_name
{
  if [ "$set_name" = sweep ]; then
    for seed in $(seq 1001 1050); do
      echo "seed_$seed|+test=random_collision +drawn_only +figure_lengths +seed=$seed +cases=12 +pace_ns=2500"
    done
  else
    for run in collision review residual 'random_collision +seed=1'; do
      echo "$(echo "$run" | tr -d '+' | tr ' =' '_-')|+test=$run"
    done
    for offset in $(seq 505 535); do
      echo "offset_$offset|+test=sync_position +geometry=0 +offset=$offset +wdb=9.0 +probe"
    done
  fi
} > "$runs/list.txt"
# shellcheck disable=SC2016
xargs -P "$jobs" -d '\n' -I{} sh -c '
  name=${1%%|*}
  args=${1#*|}
  "$2/bench/obj/bench" +verilator+seed+1 $args +period_ns=$3 +lane_trace="$4/$name" +res_trace="$4/$name.res" \
    > "$4/$name.bench.log" 2>&1 || true
' _ {} "$out" "$period_ns" "$runs" < "$runs/list.txt"

status=0
while IFS='|' read -r name args; do
  grep -q '^TELEGRAM ' "$runs/$name.bench.log" || { echo "$name: no TELEGRAM line"; status=1; }
  [ -s "$runs/${name}_lane0.txt" ] || { echo "$name: no lane trace"; status=1; }
  [ -s "$runs/$name.res.lane0" ] || { echo "$name: no residual trace"; status=1; }
done < "$runs/list.txt"
[ $status -eq 0 ] && echo "LANE LOOPS TRACE DONE $runs" || echo "LANE LOOPS TRACE FAIL"
exit $status
