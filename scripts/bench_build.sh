#!/bin/bash
# usage: scripts/bench_build.sh OUT JOBS [RTL]
# BENCH_EXTRA may name bench files that sign-off's build leaves out (a recorder), read after its own.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$1
jobs=$2
rtl=$(cd "${3:-$root/rtl}" && pwd)
mkdir -p "$out"
cd "$root"

# SOURCE RECORD
# Written before Verilator reads the sources, so that a commit made during the runs does not name them.
rm -f "$out/bench_source"
if [ "$rtl" = "$root/rtl" ]; then
  commit=$(git -C "$root" log -1 --format=%h -- rtl tb model design.json || true)
  changed=$(git -C "$root" status --porcelain -- rtl tb model design.json scripts || true)
  echo "the RTL and bench of ${commit:-an unknown commit}${changed:+, with uncommitted changes}" > "$out/bench_source"
else
  commit=$(git -C "$root" log -1 --format=%h -- tb model design.json || true)
  changed=$(git -C "$root" status --porcelain -- tb model design.json scripts || true)
  echo "the RTL in $rtl and the bench of ${commit:-an unknown commit}${changed:+, with uncommitted changes}" > "$out/bench_source"
fi
if [ -n "${BENCH_EXTRA:-}" ]; then
  echo "with the extra bench files $BENCH_EXTRA" >> "$out/bench_source"
fi

# SOURCES
# Sign-off's bench inputs: design.json's files, with each macro in the model that its [[macro]]
# entry names around the kit's array. Files under rtl/ come from RTL.
"$root/scripts/cell_models.sh" "$out/cells.v"
sources=$(python3 -c '
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
setup = tomllib.load(open(sys.argv[2], "rb"))
rtl = sys.argv[3]
models = {macro["name"]: macro.get("model") for macro in setup.get("macro", [])}
missing = [name for name in design["macros"] if not models.get(name)]
if missing:
    sys.exit("no [[macro]] model for " + " ".join(missing))
names = [models[name] for name in design["macros"]] + design["files"] + design["bench"]["files"]
names = [rtl + name[3:] if name.startswith("rtl/") else name for name in names]
print(" ".join(dict.fromkeys(names)))
' "$root/design.json" "$root/signoff/girder_setup.toml" "$rtl") || { echo "bench: no macro model list"; exit 1; }

# VERILATOR
# The same defines and options as sign-off's bench build, at -O1
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$out/obj"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 --Mdir "$out/obj" --top-module girder_tb -o bench \
  -I"$rtl" -Imodel -Itb -I. "$out/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $sources ${BENCH_EXTRA:-} \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench: Verilator stopped"; exit 1; }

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

# C++
start=$(date +%s)
make -s -C "$out/obj" -f Vgirder_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "bench: the C++ did not compile"
  exit 1
}
echo "bench: compiled in $(( $(date +%s) - start )) s, $(grep '^built at -O0' "$out/build.log" || echo 'no file at -O0')"
