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
# The bench is built as sign-off's is: design.json's files, each macro in the model that its
# [[macro]] entry names around the kit's array, the same defines, and -O1. BENCH names a binary
# built from this bench already (sign-off's bench/obj/bench), which then runs in place of a build.
cd "$root"
# The summary names the sources as they stood when Verilator read them.
rm -f "$out/bench_source"
if [ -n "$bench" ]; then
  [ -x "$bench" ] || { echo "SWEEP FAIL no bench binary $bench"; exit 1; }
  echo "the bench binary $bench, built outside the sweep" > "$out/bench_source"
else
  commit=$(git -C "$root" log -1 --format=%h -- rtl tb model design.json || true)
  changed=$(git -C "$root" status --porcelain -- rtl tb model design.json scripts || true)
  echo "the RTL and bench of ${commit:-an unknown commit}${changed:+, with uncommitted changes}" > "$out/bench_source"
  "$root/scripts/cell_models.sh" "$out/cells.v"
  sources=$(python3 -c '
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
setup = tomllib.load(open(sys.argv[2], "rb"))
models = {macro["name"]: macro.get("model") for macro in setup.get("macro", [])}
missing = [name for name in design["macros"] if not models.get(name)]
if missing:
    sys.exit("no [[macro]] model for " + " ".join(missing))
names = [models[name] for name in design["macros"]] + design["files"] + design["bench"]["files"]
print(" ".join(dict.fromkeys(names)))
' "$root/design.json" "$root/signoff/girder_setup.toml") || { echo "SWEEP FAIL no macro model list"; exit 1; }
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  rm -rf "$out/obj"
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --top-module girder_tb -o bench \
    -Irtl -Imodel -Itb -I. "$out/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $sources \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SWEEP FAIL the bench did not build"; exit 1; }

  # The bench's initial processes become one coroutine in a root file of about 9 MB, which takes
  # over ten minutes at -O1. Fast-path files over 2 MB move to the slow path and build at -O0, as
  # sign-off's build does with that coroutine.
  classes=$out/obj/Vgirder_tb_classes.mk
  for file in $(find "$out/obj" -maxdepth 1 -name '*.cpp' -size +2M); do
    class=$(basename "$file" .cpp)
    grep -qxF "  $class \\" "$classes" || continue
    grep -vxF "  $class \\" "$classes" > "$classes.new"
    echo "VM_CLASSES_SLOW += $class" >> "$classes.new"
    mv "$classes.new" "$classes"
    echo "built at -O0: $class, $(( $(stat -c %s "$file") / 1000 )) kB" >> "$out/build.log"
  done

  start=$(date +%s)
  make -s -C "$out/obj" -f Vgirder_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "SWEEP FAIL the bench did not compile"
    exit 1
  }
  echo "bench: compiled in $(( $(date +%s) - start )) s, $(grep '^built at -O0' "$out/build.log" || echo 'no file at -O0')"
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
  "'$bench' +verilator+seed+1 +test=random_collision +drawn_only +seed=SEED +cases=$cases +pace_ns=$pace_ns \
     +period_ns=$period_ns > '$out/runs/seed_SEED.log' 2>&1; echo \"EXIT \$?\" >> '$out/runs/seed_SEED.log'"
echo "sweep: $seeds runs of $cases cases at $pace_ns ns per sample in $(( $(date +%s) - start )) s with $bench"

# SUMMARY
python3 "$root/scripts/collision_sweep_summary.py" "$out" "$seeds" "$cases" "$first_seed" "$pace_ns"
