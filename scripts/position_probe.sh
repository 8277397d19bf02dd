#!/bin/bash
# usage: scripts/position_probe.sh [FIRST [LAST [JOBS [WEAKER_DB [RTL [OUT [BENCH]]]]]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
first=${1:-505}
last=${2:-535}
jobs=${3:-3}
weaker_db=${4:-9.0}
rtl=${5:-$root/rtl}
[ -d "$rtl" ] || { echo "PROBE FAIL no RTL folder $rtl"; exit 1; }
rtl=$(cd "$rtl" && pwd)
out=${6:-$root/build/position_probe}
bench=${7:-}
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs"

# BENCH BUILD
# The bench is built as sign-off's is (scripts/bench_build.sh), with the design's files from RTL, so
# that another branch's RTL runs in this bench and model. The window macro must run in the bench's
# own model, because the probe copies the window from it. BENCH names a binary built from this bench
# already (sign-off's bench/obj/bench), which then runs in place of a build.
cd "$root"
rm -f "$out/bench_source"
if [ -n "$bench" ]; then
  [ -x "$bench" ] || { echo "PROBE FAIL no bench binary $bench"; exit 1; }
  echo "the bench binary $bench, built outside the probe" > "$out/bench_source"
else
  "$root/scripts/bench_build.sh" "$out" "$jobs" "$rtl" || { echo "PROBE FAIL the bench did not build"; exit 1; }
  bench=$out/obj/bench
fi

# RUNS
# One sync_position run of geometry 0 per start offset, at most JOBS at once, with sign-off's
# simulator seed
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
start=$(date +%s)
seq "$first" "$last" | xargs -P "$jobs" -I OFFSET sh -c \
  "'$bench' +verilator+seed+1 +test=sync_position +geometry=0 +offset=OFFSET +wdb=$weaker_db +probe +period_ns=$period_ns \
     > '$out/runs/offset_OFFSET.log' 2>&1; echo \"EXIT \$?\" >> '$out/runs/offset_OFFSET.log'"
echo "probe: offsets $first to $last at $weaker_db dB in $(( $(date +%s) - start )) s"

# SUMMARY
python3 "$root/scripts/position_probe_summary.py" "$out" "$first" "$last" "$weaker_db"
