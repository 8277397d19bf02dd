#!/bin/bash
# usage: scripts/res_timing_study.sh OUT TRACES JOBS VARIANT...
#        VARIANT is NAME or NAME:PARAMETER=VALUE,PARAMETER=VALUE
set -euo pipefail

out=$(realpath -m "$1")
traces=$(realpath -m "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
jobs=$3
shift 3
[ $# -gt 0 ] || { echo "RES TIMING FAIL no variant named"; exit 1; }
runs=${RES_TIMING_RUNS:-collision review residual random_collision_seed1 case4_alone}
for run in $runs; do
  [ -f "$traces/runs/$run.trace.lane0" ] || { echo "RES TIMING FAIL no trace $traces/runs/$run.trace.lane0"; exit 1; }
done
mkdir -p "$out"

# MODEL BENCHES
for variant in "$@"; do
  name=${variant%%:*}
  flags=""
  if [ "$variant" != "$name" ]; then
    for setting in $(echo "${variant#*:}" | tr ',' ' '); do flags="$flags -G$setting"; done
  fi
  rm -rf "$out/$name"
  mkdir -p "$out/$name/model"
  verilator --binary -j "$jobs" -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/$name/model" $flags \
    --top-module res_dmd_model_tb -o res_model rtl/girder_pkg.sv rtl/dmd_pkg.sv model/wmbus_model_pkg.sv \
    model/res_dmd_model_pkg.sv model/res_dmd_model_tb.sv > "$out/$name/model/build.log" 2>&1 \
    || { tail -20 "$out/$name/model/build.log"; echo "RES TIMING FAIL $name did not build"; exit 1; }
done

# REPLAYS
# Channel 4 holds random_collision's case 4, and its samples go to the reference model's demodulator too
for variant in "$@"; do
  for run in $runs; do
    echo "${variant%%:*} $run"
  done
done | xargs -P "$jobs" -n 2 sh -c '
  reference=""
  case "$3" in random_collision_seed1|case4_alone) reference=+reference_channel=4 ;; esac
  "$0/$2/model/res_model" +trace="$1/runs/$3.trace.lane0" +name="$3" $reference > "$0/$2/$3.log" 2>&1 || true
' "$out" "$traces"

# SUMMARY
RES_TIMING_RUNS="$runs" python3 "$root/scripts/res_timing_summary.py" "$out" $(for variant in "$@"; do echo "${variant%%:*}"; done) \
  | tee "$out/summary.txt"
