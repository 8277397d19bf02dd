#!/bin/bash
# usage: scripts/lane_loops_probe.sh PROBE_DIR MODEL_BIN RENDER_BIN OUT NAME [PLUSARG ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
probe=$1
model=$2
render=$3
out=$4/$5
shift 5
mkdir -p "$out"

# The stronger telegram's two passes at each start of the weaker one: wave error over each
# and the worst 32-sample phase, then the same summed over the starts
for log in "$probe"/offset_*.bench.log; do
  run=$(basename "$log" .bench.log)
  truth=$out/../truth_$run.txt
  [ -f "$truth" ] || "$render" +log="$log" +out="$truth" > /dev/null
  "$model" +trace="$probe/${run}_lane0.txt" +schedule=nominal +wave_dump="$out/$run.dump" "$@" > "$out/$run.log" 2>&1 || true
  python3 "$root/scripts/lane_wave_error.py" "$probe/${run}_lane0.txt" "$out/$run.dump" "$truth" --passes \
    | awk -v run="${run#offset_}" 'BEGIN {n = 0} /telegram 0 samples/ && n < 2 {rms[n] = $(NF - 5); worst[n] = $NF; n++}
        END {if (n < 2) {print run, "FAIL fewer than two stronger passes"; exit 1}
             printf "%s %s %s %s %s\n", run, rms[0], rms[1], worst[0], worst[1]}'
done | tee "$out/probe.txt" | awk '{b0 += $2; b1 += $3; if ($5 > w) w = $5; if ($3 > m) m = $3; n++}
  END {printf "starts %d, mean error b0 %.2f b1 %.2f, largest b1 %.2f, worst b1 segment phase %.2f deg\n", n, b0 / n, b1 / n, m, w}'
