#!/bin/bash
# usage: scripts/position_probe.sh [FIRST [LAST [JOBS [WEAKER_DB [RTL [OUT [BENCH]]]]]]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
first=${1:-505}
last=${2:-535}
jobs=${3:-3}
weaker_db=${4:-9.0}
rtl=$(cd "${5:-$root/rtl}" && pwd)
out=${6:-$root/build/position_probe}
bench=${7:-}
design="RTL $rtl"
rm -rf "$out/runs" "$out/summary.txt"
mkdir -p "$out/runs"

# BENCH BUILD
# The design's files come from RTL, so that another branch's RTL runs in this bench and model. Both
# window and frame-buffer macros simulate in the bench's own macro model around the kit's array, as
# in sign-off's bench, because the probe copies the window from that model. BENCH names a binary
# built from this bench already (sign-off's bench/obj/bench), which then runs in place of a build.
cd "$root"
if [ -n "$bench" ]; then
  [ -x "$bench" ] || { echo "PROBE FAIL no bench binary $bench"; exit 1; }
  design="bench $bench"
else
  "$root/scripts/cell_models.sh" "$out/cells.v"
  sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
names = [rtl + name[3:] if name.startswith("rtl/") else name for name in design["files"] + design["bench"]["files"]]
print(" ".join(dict.fromkeys(names)))
' "$root/design.json" "$rtl")
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j "$jobs" \
    --Mdir "$out/obj" --top-module girder_tb -o bench \
    -I"$rtl" -Imodel -Itb "$out/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/sram_model.sv $sources \
    > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "PROBE FAIL the bench did not build"
    exit 1
  }
  bench=$out/obj/bench
fi

# RUNS
# One sync_position run of geometry 0 per start offset, at most JOBS at once
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])
' "$root/design.json")
start=$(date +%s)
seq "$first" "$last" | xargs -P "$jobs" -I OFFSET sh -c \
  "'$bench' +test=sync_position +geometry=0 +offset=OFFSET +wdb=$weaker_db +probe +period_ns=$period_ns \
     > '$out/runs/offset_OFFSET.log' 2>&1; echo \"EXIT \$?\" >> '$out/runs/offset_OFFSET.log'"
echo "probe: offsets $first to $last at $weaker_db dB in $(( $(date +%s) - start )) s"

# SUMMARY
python3 - "$out" "$first" "$last" "$weaker_db" "$design" <<'PYTHON'
import pathlib, re, sys

out, first, last, weaker_db, design = pathlib.Path(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3]), sys.argv[4], sys.argv[5]
number = r"(\d+\.\d+)/(\d+\.\d+)"
probe_line = re.compile(r"PROBE offset (\d+) wdb [\d.]+ blocks((?: [-LR]/[-LR]){2}) \|((?: [-LR]/[-LR]){3}) error"
                        rf" {number} {number} residual {number} {number} {number} {number} replay((?: [-R]){{3}})")
problems = []
rows = [f"Position probe: +test=sync_position +geometry=0 at {weaker_db} dB, offsets {first} to {last}, {design}", "",
        f"{'offset':>6}  {'stronger':<9} {'weaker':<12} {'chip':>5} {'model':>6}  {'replay':<7} {'verdict':<8}"
        f"{'error b0':>12} {'error b1':>12}  residual 798, 830, 862, 894"]
recovered = 0
model_recovered = 0
replayed = 0
for offset in range(first, last + 1):
    log = out / "runs" / f"offset_{offset}.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    probes = [probe_line.fullmatch(line) for line in lines if line.startswith("PROBE ")]
    if len(probes) != 1 or probes[0] is None or int(probes[0][1]) != offset:
        problems.append(f"{log.name}: {len(probes)} PROBE lines, or one that does not parse")
        continue
    if not lines or lines[-1] not in ("EXIT 0", "EXIT 1"):
        problems.append(f"{log.name}: {lines[-1] if lines else 'no log'}")
    verdicts = [line for line in lines if re.fullmatch(r"BENCH (PASS|FAIL \d+ failed checks in sync_position)", line)]
    if len(verdicts) != 1:
        problems.append(f"{log.name}: no verdict line, or a watchdog or crash ended the run")
        continue
    match = probes[0]
    marks = (match[2] + match[3]).split()
    chip = sum(mark[0] != "-" for mark in marks)
    model = sum(mark[2] != "-" for mark in marks)
    recovered += chip == len(marks)
    model_recovered += model == len(marks)
    values = [float(v) for v in match.groups()[3:15]]
    pairs = [f"{values[k]:.2f}/{values[k + 1]:.2f}" for k in range(0, len(values), 2)]
    verdict = "pass" if verdicts[0] == "BENCH PASS" else "fail"
    replayed += match[16].count("R") == 3
    rows.append(f"{offset:>6}  {match[2].strip():<9} {match[3].strip():<12} {chip:>3}/5 {model:>4}/5  {match[16].strip():<7} {verdict:<8}"
                f"{pairs[0]:>12} {pairs[1]:>12}  {' '.join(pairs[2:])}")
rows += ["", f"every block recovered at {recovered} of {last - first + 1} offsets, by the model at {model_recovered}, "
         f"every weaker block by the replay at {replayed}", "",
         "Blocks are chip/model, L live, R residual, - missed, stronger blocks 0 and 1, then weaker blocks 0 to 2.",
         "The replay is the model's residual demodulator on the chip's cleaned window, weaker blocks 0 to 2.",
         "The verdict is the bench's (its checks fail where the chip misses a block that the model recovers).",
         "Error is the cleaned window less the weaker telegram and noise alone over each stronger block, residual",
         "the cleaned window over four 32-sample segments, both chip/model in 8-bit rms per component."]
if problems:
    rows += ["", "Runs that crashed or could not be parsed:"] + problems
(out / "summary.txt").write_text("\n".join(rows) + "\n")
print("\n".join(rows))
if problems:
    print(f"PROBE FAIL {len(problems)} problems, see {out / 'summary.txt'}")
    sys.exit(1)
PYTHON
