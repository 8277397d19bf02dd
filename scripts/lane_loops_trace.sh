#!/bin/bash
# usage: scripts/lane_loops_trace.sh OUT [JOBS [RUN ...]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
jobs=${2:-3}
shift $(( $# < 2 ? $# : 2 ))
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/src"
mkdir -p "$out/src"

# TRACE SOURCES
# A copy of the committed tree in which the record checker also prints every telegram that the
# reference model is asked about, with the parameters that render it again. The bench's checks and
# verdicts are those of the repository.
git -C "$root" archive HEAD | tar -x -C "$out/src"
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

# RUNS
cd "$out/src"
if [ $# -eq 0 ]; then
  scripts/lane_model_check.sh "$out/check" "$jobs" || true
else
  scripts/lane_model_check.sh "$out/check" "$jobs" "$@" || true
fi
for log in "$out"/check/runs/*.bench.log; do
  grep -q '^TELEGRAM ' "$log" || { echo "LANE LOOPS TRACE FAIL no TELEGRAM line in $log"; exit 1; }
done
echo "LANE LOOPS TRACE DONE $out/check"
