#!/bin/bash
# usage: scripts/rtl_lockstep.sh NETLIST BUILD_DIR JOBS RUN...
# A run with arguments is quoted as one word, e.g. "random_collision +seed=1".
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
build_dir=$2
jobs=$3
shift 3
[ $# -gt 0 ] || { echo "LOCKSTEP FAIL no run named"; exit 1; }
[ -s "$netlist" ] || { echo "LOCKSTEP FAIL no netlist at $netlist"; exit 1; }
netlist=$(realpath "$netlist")
mkdir -p "$build_dir"
build_dir=$(realpath "$build_dir")
rm -rf "$build_dir/obj" "$build_dir/runs" "$build_dir/summary.txt"
mkdir -p "$build_dir/runs"

# MODELS
"$root/scripts/cell_models.sh" "$build_dir/cells.v"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories="$root/tb/sram_model.sv $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# RENAMED TOPS
# Both chips are called girder, as is the wrapper that takes their place in the bench, so each
# top is renamed in a copy in the build folder. Exactly one module line may match in each.
rename_top() {
  local source=$1 target=$2 name=$3 count
  count=$(grep -c '^module girder *(' "$source" || true)
  [ "$count" = 1 ] || { echo "LOCKSTEP FAIL $source has $count lines 'module girder (', not one"; exit 1; }
  sed "0,/^module girder *(/s//module $name (/" "$source" > "$target"
  grep -q "^module $name (" "$target" || { echo "LOCKSTEP FAIL $target was not renamed"; exit 1; }
}
rename_top "$netlist" "$build_dir/girder_netlist.v" girder_netlist
rename_top "$root/rtl/girder.v" "$build_dir/girder_rtl.v" girder_rtl

cd "$root"
read -r rtl bench period < <(python3 -c '
import json
design = json.load(open("design.json"))
rtl = [f for f in design["files"] if f != "rtl/girder.v"]
bench = [f for f in design["bench"]["files"] if f not in design["files"]]
print(",".join(rtl), ",".join(bench), design["clocks"][0]["period_ns"])
')
rtl=${rtl//,/ }
bench=${bench//,/ }

# BUILD
# Unoptimised C++ keeps the build of the 200k-cell netlist to minutes, and the runs stay short.
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
  --threads 1 -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --output-split-cfuncs 2000 \
  --top-module girder_tb -Mdir "$build_dir/obj" -o girder_tb \
  "$build_dir/cells.v" "$build_dir/girder_netlist.v" "$build_dir/girder_rtl.v" $rtl \
  tb/lockstep/girder_lockstep.sv $bench $memories > "$build_dir/build.log" 2>&1 || {
  tail -20 "$build_dir/build.log"
  echo "LOCKSTEP FAIL the lockstep bench did not build, see $build_dir/build.log"
  exit 1
}
built=$(date +%s)
echo "built in $((built - start)) s"

# RUNS
# Every non-reset flop and every SRAM word starts at 0 on both sides. Verilator draws random
# start values per variable, so the two chips would start apart, and the bench reads frame-buffer
# words that were never written (FB_DATA bytes past a record) without checking them. A run is
# stopped after LOCKSTEP_TIMEOUT seconds and then fails.
timeout=${LOCKSTEP_TIMEOUT:-3600}
run_one() {
  local run=$1 name
  name=$(echo "$run" | tr -c 'a-zA-Z0-9_=\n' '_')
  local begin=$(date +%s) status=0
  # shellcheck disable=SC2086
  timeout "$timeout" "$build_dir/obj/girder_tb" +test=$run +period_ns=$period +verilator+rand+reset+0 +verilator+seed+1 \
    > "$build_dir/runs/$name.log" 2>&1 || status=$?
  echo "exit $status after $(( $(date +%s) - begin )) s" >> "$build_dir/runs/$name.log"
}
export -f run_one
export build_dir period timeout
printf '%s\n' "$@" | xargs -d '\n' -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}
ran=$(date +%s)

# RESULT
python3 - "$build_dir" "$netlist" $((built - start)) $((ran - built)) "$@" <<'PYTHON'
import re, sys
build_dir, netlist, build_s, run_s = sys.argv[1:5]
runs = sys.argv[5:]
rows = []
failed = 0
for run in runs:
    name = re.sub(r"[^a-zA-Z0-9_=]", "_", run)
    lines = open("%s/runs/%s.log" % (build_dir, name)).read().splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    lockstep = [line for line in lines if line.startswith("LOCKSTEP PASS") or line.startswith("LOCKSTEP FAIL")]
    finish = lines[-1] if lines else "no exit line"
    cycles = samples = mismatches = None
    m = re.match(r"LOCKSTEP PASS (\d+) samples over (\d+) core_clk cycles", lockstep[-1]) if lockstep else None
    if m:
        samples, cycles, mismatches = int(m.group(1)), int(m.group(2)), 0
    m = re.match(r"LOCKSTEP FAIL (\d+) mismatches in (\d+) samples over (\d+) core_clk cycles", lockstep[-1]) if lockstep else None
    if m:
        mismatches, samples, cycles = int(m.group(1)), int(m.group(2)), int(m.group(3))
    if lockstep and lockstep[-1].startswith("LOCKSTEP FAIL no comparison"):
        samples = cycles = mismatches = 0
    if not lockstep or not bench or not re.match(r"exit 0 after \d+ s$", finish) or mismatches is None:
        verdict = "did not run to the end (%s)" % finish
        failed += 1
    elif mismatches:
        verdict = "LOCKSTEP MISMATCH"
        failed += 1
    elif cycles == 0:
        verdict = "nothing compared"
        failed += 1
    elif bench[-1] != "BENCH PASS":
        verdict = "bench fail, no lockstep mismatch"
    else:
        verdict = "match"
    rows.append((run, "-" if cycles is None else cycles, "-" if samples is None else samples,
                 "-" if mismatches is None else mismatches, bench[-1][6:] if bench else "none", verdict))
    for line in [line for line in lines if line.startswith("LOCKSTEP MISMATCH")][:3]:
        print("%s: %s" % (run, line))
header = ("run", "core_clk cycles", "samples", "mismatches", "bench", "verdict")
widths = [max(len(str(row[k])) for row in rows + [header]) for k in range(len(header))]
with open("%s/summary.txt" % build_dir, "w") as out:
    out.write("netlist %s, built in %s s, runs in %s s\n" % (netlist, build_s, run_s))
    for row in [header] + rows:
        out.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
    out.write("%s: %d of %d runs failed\n" % ("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS", failed, len(rows)))
print(open("%s/summary.txt" % build_dir).read(), end="")
sys.exit(1 if failed else 0)
PYTHON
