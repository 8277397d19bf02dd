# usage: $PYTHON_EXE scripts/extra_drc_windows.py GDS TOP_CELL BUILD_DIR JOBS X0,Y0,X1,Y1 [X0,Y0,X1,Y1 ...]
#        $PYTHON_EXE scripts/extra_drc_windows.py GDS TOP_CELL BUILD_DIR JOBS tile=SIZE [ring]
# With tile=SIZE the top cell's outline is cut into equal tiles of at most SIZE um a side, which
# together cover the whole die. With ring only the tiles on the die's edge run, under the numbers that
# they have in the whole grid, for a chip whose other tiles are known to be unchanged.
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

gds, top_name, build_dir, jobs = sys.argv[1], sys.argv[2], os.path.abspath(sys.argv[3]), int(sys.argv[4])
tiled = len(sys.argv) in (6, 7) and sys.argv[5].startswith("tile=")
ring = tiled and len(sys.argv) == 7
if ring and sys.argv[6] != "ring":
    sys.exit("EXTRA DRC FAIL unknown tile selection %s" % sys.argv[6])
windows = [] if tiled else [tuple(float(value) for value in text.split(",")) for text in sys.argv[5:]]
if not tiled and (not windows or any(len(window) != 4 for window in windows)):
    sys.exit("EXTRA DRC FAIL give at least one window as X0,Y0,X1,Y1 in um, or tile=SIZE")
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
if not os.path.isfile(deck) or not os.path.isfile(gds):
    sys.exit("EXTRA DRC FAIL no deck at %s or no GDS at %s" % (deck, gds))
os.makedirs(build_dir, exist_ok=True)

# CLIPS
# Each window is cut out with a border of 60 um, more than the farthest reach of a rule but the seal
# ring's and LBE's, and only markers that lie wholly inside the window count. Shapes cut at the clip's
# edge give false markers there, which the border keeps out of the count. The deck runs flat, since in
# deep mode a marker inside a cell is given in that cell's coordinates.
border = 60.0
layout = kdb.Layout()
layout.read(gds)
top = layout.cell(top_name)
if top is None:
    sys.exit("EXTRA DRC FAIL %s has no cell %s" % (gds, top_name))
if tiled:
    size = float(sys.argv[5][5:])
    die = top.dbbox()
    columns, rows = int(-(-die.width() // size)), int(-(-die.height() // size))
    width, height = die.width() / columns, die.height() / rows
    windows = [(die.left + column * width, die.bottom + row * height, die.left + (column + 1) * width, die.bottom + (row + 1) * height)
               for row in range(rows) for column in range(columns)]
    windows = [tuple(round(value, 3) for value in window) for window in windows]
    print("%d tiles of %.3f x %.3f um over the die %s" % (len(windows), width, height, die))
numbers = list(range(len(windows)))
if ring:
    numbers = [number for number in numbers if number % columns in (0, columns - 1) or number // columns in (0, rows - 1)]
    print("the %d tiles on the die's edge run" % len(numbers))
clips = []
for number in numbers:
    x0, y0, x1, y1 = windows[number]
    clip_index = layout.clip(top.cell_index(), kdb.DBox(x0 - border, y0 - border, x1 + border, y1 + border))
    layout.cell(clip_index).name = "window%d" % number
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip_index)
    path = os.path.join(build_dir, "window%d.gds" % number)
    layout.write(path, options)
    clips.append(path)


def run_deck(number):
    stem = os.path.join(build_dir, "window%d" % number)
    start = time.time()
    with open(stem + ".log", "w") as log:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", "input=%s.gds" % stem, "-rd", "topcell=window%d" % number,
                                  "-rd", "report=%s.lyrdb" % stem, "-rd", "run_mode=flat", "-rd", "threads=1",
                                  "-rd", "no_recommended=false", "-rd", "log=%s.deck.log" % stem], stdout=log, stderr=subprocess.STDOUT)
    return status, time.time() - start


with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
    results = list(pool.map(run_deck, numbers))

# MARKERS
failed = False
total = collections.Counter()
for number, (status, seconds) in zip(numbers, results):
    x0, y0, x1, y1 = windows[number]
    stem = os.path.join(build_dir, "window%d" % number)
    text = open(stem + ".log", errors="replace").read()
    rules = re.findall(r"^Rule (\S+): (\d+) error\(s\)", text, re.M)
    if status or not rules or "Number of DRC errors for maximum rule set" not in text:
        print("window %d (%g,%g %g,%g): EXTRA DRC FAIL the deck did not run through (exit %d), see %s.log" % (number, x0, y0, x1, y1, status, stem))
        failed = True
        continue
    report = rdb.ReportDatabase("")
    report.load(stem + ".lyrdb")
    inside = collections.Counter()
    edge = collections.Counter()
    for item in report.each_item():
        rule = report.category_by_id(item.category_id()).name()
        cell = report.cell_by_id(item.cell_id()).name()
        if cell != "window%d" % number:
            print("window %d: EXTRA DRC FAIL a %s marker lies in cell %s, not in the window's top" % (number, rule, cell))
            failed = True
            continue
        box = kdb.DBox()
        for value in item.each_value():
            for kind, shape in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge")):
                if getattr(value, kind)():
                    box += getattr(value, shape)().bbox()
        if box.empty():
            print("window %d: EXTRA DRC FAIL a %s marker has no shape" % (number, rule))
            failed = True
        elif not tiled:
            if box.left >= x0 and box.right <= x1 and box.bottom >= y0 and box.top <= y1:
                inside[rule] += 1
            else:
                edge[rule] += 1
        else:
            # Tiles share their edges, so a marker belongs to the tile that holds its centre (the lower
            # and left edges included). The clip's false markers lie at its edge, the border's width
            # away from the tile. A marker that is centred in the tile and reaches more than half
            # the border beyond it cannot be told from one of those, and fails as unjudged.
            centre = box.center()
            if not (x0 <= centre.x < x1 and y0 <= centre.y < y1):
                edge[rule] += 1
            elif box.left >= x0 - border / 2 and box.right <= x1 + border / 2 and box.bottom >= y0 - border / 2 and box.top <= y1 + border / 2:
                inside[rule] += 1
            else:
                print("window %d: EXTRA DRC FAIL a %s marker %s reaches past the tile's margin and is not judged" % (number, rule, box))
                failed = True
    print("window %d (%g,%g %g,%g): %d rules, %d markers inside, %d in the border left out, %.0f s" %
          (number, x0, y0, x1, y1, len(rules), sum(inside.values()), sum(edge.values()), seconds))
    for rule in sorted(inside):
        print("  %-20s %d" % (rule, inside[rule]))
        total[rule] += inside[rule]
    failed |= bool(inside)
print("markers inside the windows, by rule: %s" % (", ".join("%s %d" % item for item in sorted(total.items())) or "none"))
print("EXTRA DRC FAIL" if failed else "EXTRA DRC PASS in every window")
sys.exit(1 if failed else 0)
