#!/bin/bash
# usage: scripts/extra_drc.sh GDS TOP_CELL BUILD_DIR [THREADS]
set -euo pipefail

gds=$(realpath "$1")
top=$2
build_dir=$(realpath -m "$3")
threads=${4:-4}
mkdir -p "$build_dir"
[ -s "$gds" ] || { echo "EXTRA DRC FAIL no GDS at $1"; exit 1; }
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
[ -s "$deck" ] || { echo "EXTRA DRC FAIL no deck at $deck"; exit 1; }

# RUN
# The kit's maximal deck holds every rule, the extra ones included. Deep mode keeps the cells' hierarchy
# and runs on several threads; the flat single-thread run had given no result after 3 h 47 min.
report=$build_dir/extra.lyrdb
rm -f "$report" "$build_dir/klayout.log"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd run_mode=deep \
  -rd threads="$threads" -rd no_recommended=false -rd log="$build_dir/deck.log" > "$build_dir/klayout.log" 2>&1 || {
  tail -5 "$build_dir/klayout.log"
  echo "EXTRA DRC FAIL klayout stopped, see $build_dir/klayout.log"
  exit 1
}
echo "maximal deck on $gds ($top), deep mode, $threads threads: $(( $(date +%s) - start )) s"

# MARKERS
# Every rule that the deck evaluates prints its count, and the deck ends with the total. A run without
# that line, or a report that disagrees with the counts, fails.
"$PYTHON_EXE" - "$build_dir/klayout.log" "$report" <<'PYTHON'
import re, sys
import xml.etree.ElementTree as tree
log, report = sys.argv[1], sys.argv[2]
rules = {}
total = None
for line in open(log, errors="replace"):
    match = re.match(r"Rule (\S+): (\d+) error\(s\)", line)
    if match:
        rules[match.group(1)] = rules.get(match.group(1), 0) + int(match.group(2))
    match = re.match(r"Number of DRC errors for maximum rule set: (\d+)", line)
    if match:
        total = int(match.group(1))
if total is None or not rules:
    print("EXTRA DRC FAIL %s has no rule counts or no total, so the deck did not run through" % log)
    sys.exit(1)
try:
    database = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print("EXTRA DRC FAIL can't read %s: %s" % (report, error))
    sys.exit(1)
items = {}
for item in database.iter("item"):
    category = item.find("category").text.strip("'")
    items[category] = items.get(category, 0) + 1
failing = {rule: count for rule, count in rules.items() if count}
print("maximal deck: %d rules evaluated, %d with markers, %d markers (hierarchical count), %d items in the report" %
      (len(rules), len(failing), total, sum(items.values())))
for rule in sorted(failing):
    print("  %-20s %d" % (rule, failing[rule]))
if sum(failing.values()) != total:
    print("EXTRA DRC FAIL the rules' counts add up to %d, the deck's total is %d" % (sum(failing.values()), total))
    sys.exit(1)
if set(items) - set(rules):
    print("EXTRA DRC FAIL the report has categories that the log never counted: %s" % " ".join(sorted(set(items) - set(rules))))
    sys.exit(1)
if total or items:
    print("EXTRA DRC FAIL %d markers" % max(total, sum(items.values())))
    sys.exit(1)
print("EXTRA DRC PASS")
PYTHON
