import math
import os
import re
import shutil
import subprocess
import sys

out_dir, views_dir, netlist = sys.argv[1], sys.argv[2], sys.argv[3]
board_pf, bond_pf, wire_pf = (float(value) for value in sys.argv[4:7])

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
MODELS = os.path.join(PDK, "libs.tech/ngspice/models")
OSDI = os.path.join(PDK, "libs.tech/ngspice/osdi")
STDCELL = os.path.join(PDK, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
PAD_LIB = os.path.join(PDK, "libs.ref/sg13g2_io/lib")
PAD_CELL = "sg13g2_IOPadTriOut16mA"

# The Liberty views of sign-off's corners give the supplies and the temperature. Their process figure
# is 1 at every corner, so the model corners are those of the kit's own I/O characterization notes.
CORNERS = [
    ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib", "mos_ss", "res_wcs"),
    ("typ", "sg13g2_io_typ_1p2V_3p3V_25C.lib", "mos_tt", "res_typ"),
    ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "mos_ff", "res_bcs"),
]

# The SPI period and output delay of the specification, and the setup uncertainty of the SDC
SPI_PERIOD_NS = 50.0
OUTPUT_DELAY_NS = 25.0
UNCERTAINTY_NS = 0.25
BUDGET_NS = SPI_PERIOD_NS - OUTPUT_DELAY_NS - UNCERTAINTY_NS

# SPICE and the table at the table's last load must agree to this fraction
TRACKING = 0.15

# The pad must stay this close to its rails, since the deck drops the antenna diode's transit time
RAIL_MARGIN_V = 0.3

failures = []


def fail(message):
    print("FAIL " + message)
    failures.append(message)


def stop(message):
    fail(message)
    print("SPI_MISO FAIL: %d failed" % len(failures))
    sys.exit(1)


# INPUTS
if shutil.which("ngspice") is None:
    stop("ngspice is not on the path")
needed = [netlist, STDCELL] + [os.path.join(OSDI, name) for name in ("psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi")]
needed += [os.path.join(MODELS, name) for name in ("cornerMOSlv.lib", "cornerMOShv.lib", "cornerDIO.lib", "cornerRES.lib", "diodes.lib")]
needed += [os.path.join(PAD_LIB, corner[1]) for corner in CORNERS]
needed += [os.path.join(views_dir, "girder_%s.lib" % corner[0]) for corner in CORNERS]
missing = [path for path in needed if not os.path.isfile(path)]
if missing:
    stop("missing input: " + " ".join(missing))
if not re.search(r"^\.subckt\s+%s\s" % PAD_CELL, open(netlist).read(), re.M | re.I):
    stop("no subcircuit %s in %s" % (PAD_CELL, netlist))
if not re.search(r"^\.MODEL\s+darea\s+D\b", open(os.path.join(MODELS, "diodes.lib")).read(), re.M | re.I):
    stop("no diode model darea in diodes.lib")


# LIBERTY
def block(text, header, start=0):
    match = re.compile(header).search(text, start)
    if match is None:
        return None
    depth, position = 0, text.index("{", match.end() - 1)
    for index in range(position, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[position + 1:index]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def table(timing, name):
    body = block(timing, r"\b%s\s*\([^)]*\)\s*{" % name)
    if body is None:
        raise ValueError("no table " + name)
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    found = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    index_2 = numbers(found.group(1)) if found else None
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    return index_1, index_2, values


def bracket(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    if not axis[0] - 1e-9 <= value <= axis[-1] + 1e-9:
        raise ValueError("%g outside the table's %g to %g" % (value, axis[0], axis[-1]))
    upper = next(index for index in range(1, len(axis)) if value <= axis[index] + 1e-9 or index == len(axis) - 1)
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def lookup(entry, slew, load):
    index_1, index_2, values = entry
    row_low, row_high, row_weight = bracket(index_1, slew)
    column_low, column_high, column_weight = bracket(index_2, load)
    columns = len(index_2)

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) * (1 - column_weight) + at(row_low, column_high) * column_weight
    high = at(row_high, column_low) * (1 - column_weight) + at(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def pad_liberty(path):
    text = open(path).read()
    cell = block(text, r"cell\s*\(\s*\"?%s\"?\s*\)\s*{" % PAD_CELL)
    pin = block(cell, r"pin\s*\(\s*\"?pad\"?\s*\)\s*{")
    start, timing = 0, None
    while True:
        candidate = block(pin, r"timing\s*\(\s*\)\s*{", start)
        if candidate is None:
            break
        if re.search(r"related_pin\s*:\s*\"c2p\"", candidate):
            timing = candidate
            break
        start = pin.index(candidate) + len(candidate)
    if timing is None:
        raise ValueError("no arc from c2p")
    result = {name: table(timing, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    result["pad_pf"] = float(re.search(r"\brise_capacitance\s*:\s*([-+0-9.eE]+)", pin).group(1))
    for name in ("vdd", "iovdd"):
        result[name] = float(re.search(r"voltage_map\s*\(\s*%s\s*,\s*([-+0-9.eE]+)" % name, text).group(1))
    result["temperature"] = float(re.search(r"nom_temperature\s*:\s*([-+0-9.eE]+)", text).group(1))
    for name in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                 "slew_upper_threshold_pct_fall", "input_threshold_pct_rise", "output_threshold_pct_rise"):
        result[name] = float(re.search(r"%s\s*:\s*([-+0-9.eE]+)" % name, text).group(1)) / 100.0
    return result


def chip_arc(path):
    text = open(path).read()
    pin = block(text, r"pin\s*\(\s*\"?spi_miso\"?\s*\)\s*{")
    start = 0
    while True:
        timing = block(pin, r"timing\s*\(\s*\)\s*{", start)
        if timing is None:
            raise ValueError("no arc from spi_sck to spi_miso")
        if re.search(r"related_pin\s*:\s*\"spi_sck\"", timing):
            break
        start = pin.index(timing) + len(timing)
    arcs = {}
    for name in ("cell_rise", "cell_fall"):
        index_1, _, values = table(timing, name)
        arcs[name] = (index_1[0], values[0])
    return arcs


# DECK
def deck(corner, liberty, load_pf):
    name, _, mos, res = corner
    vcore, vio = liberty["vdd"], liberty["iovdd"]
    low_rise, high_rise = liberty["slew_lower_threshold_pct_rise"], liberty["slew_upper_threshold_pct_rise"]
    low_fall, high_fall = liberty["slew_lower_threshold_pct_fall"], liberty["slew_upper_threshold_pct_fall"]
    middle_in, middle_out = liberty["input_threshold_pct_rise"], liberty["output_threshold_pct_rise"]
    return f"""spi_miso pad {PAD_CELL} into {load_pf:.4f} pF at {name}
.lib {MODELS}/cornerMOSlv.lib {mos}
.lib {MODELS}/cornerMOShv.lib {mos}
.lib {MODELS}/cornerDIO.lib dio_tt
.lib {MODELS}/cornerRES.lib {res}
.include {netlist}
.include {STDCELL}
.temp {liberty["temperature"]:g}

* SUPPLIES
Vvdd vdd 0 {vcore:g}
Vvss vss 0 0
Viovdd iovdd 0 {vio:g}
Viovss iovss 0 0
Venable enable 0 {vcore:g}

* CORE EDGE
* The pad input is driven by the repeater that drives it on the chip, over its wire capacitance. Each
* level is held for one SPI period, the shortest that spi_miso can hold.
Vedge edge 0 pwl(0 0 2n 0 2.2n {vcore:g} {2 + SPI_PERIOD_NS:g}n {vcore:g} {2.2 + SPI_PERIOD_NS:g}n 0)
Xdriver c2p edge vdd vss sg13g2_buf_16
Cwire c2p 0 {wire_pf:g}p

* PAD AND LOAD
Xpad vss vdd iovss iovdd c2p enable pad {PAD_CELL}
Cload pad 0 {load_pf:g}p

.tran 10p {2 + 2 * SPI_PERIOD_NS:g}n

* MEASUREMENTS
.meas tran delay_rise trig v(c2p) val={middle_in * vcore:g} rise=1 targ v(pad) val={middle_out * vio:g} rise=1
.meas tran delay_fall trig v(c2p) val={middle_in * vcore:g} fall=1 targ v(pad) val={middle_out * vio:g} fall=1
.meas tran transition_rise trig v(pad) val={low_rise * vio:g} rise=1 targ v(pad) val={high_rise * vio:g} rise=1
.meas tran transition_fall trig v(pad) val={high_fall * vio:g} fall=1 targ v(pad) val={low_fall * vio:g} fall=1
.meas tran input_rise trig v(c2p) val={low_rise * vcore:g} rise=1 targ v(c2p) val={high_rise * vcore:g} rise=1
.meas tran input_fall trig v(c2p) val={high_fall * vcore:g} fall=1 targ v(c2p) val={low_fall * vcore:g} fall=1
.meas tran pad_high max v(pad)
.meas tran pad_low min v(pad)

.control
set num_threads=1
pre_osdi {OSDI}/psp103.osdi
pre_osdi {OSDI}/psp103_nqs.osdi
pre_osdi {OSDI}/r3_cmc.osdi
* The antenna diode's 700 ns transit time stops ngspice 45 with "timestep too small" as the clamp gates
* fall to ground. It stores charge only in forward conduction, which the rail check rules out.
altermod darea tt=0
run
quit
.endc
.end
"""


MEASURES = ("delay_rise", "delay_fall", "transition_rise", "transition_fall", "input_rise", "input_fall", "pad_high", "pad_low")


def simulate(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", os.path.basename(path)], cwd=os.path.dirname(path), stdin=subprocess.DEVNULL,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment, timeout=900)
    except subprocess.TimeoutExpired:
        return None, "ngspice timed out after 900 s"
    log = run.stdout.decode(errors="replace")
    log = re.sub(r"Reference value\s*:\s*\S+\s*", "", log)
    with open(path[:-3] + ".log", "w") as handle:
        handle.write(log)
    values = {}
    for name in MEASURES:
        found = re.search(r"^%s\s*=\s*([-+]?\d[-+0-9.eE]*)" % name, log, re.M)
        if found is None:
            continue
        try:
            value = float(found.group(1))
        except ValueError:
            continue
        if math.isfinite(value):
            values[name] = value
    absent = [name for name in MEASURES if name not in values]
    if re.search(r"timestep too small|simulation\(s\) aborted|fatal error", log, re.I):
        return values, "simulation aborted (see %s.log)" % os.path.basename(path)[:-3]
    if absent:
        return values, "no figure for %s, so the pad does not settle within one SPI period" % " ".join(absent)
    if run.returncode != 0:
        return values, "ngspice exit %d" % run.returncode
    return values, None


# RUNS
os.makedirs(out_dir, exist_ok=True)
rows, rails = [], []
for corner in CORNERS:
    name = corner[0]
    try:
        liberty = pad_liberty(os.path.join(PAD_LIB, corner[1]))
        arcs = chip_arc(os.path.join(views_dir, "girder_%s.lib" % name))
    except (AttributeError, ValueError, TypeError) as error:
        fail("%s: Liberty not read: %s" % (name, error))
        continue
    table_load = liberty["cell_rise"][1][-1]
    chip_load = board_pf + bond_pf + liberty["pad_pf"]

    results = {}
    for label, load in (("table", table_load), ("chip", chip_load)):
        values, problem = simulate(os.path.join(out_dir, "%s_%s.sp" % (name, label)), deck(corner, liberty, load))
        if problem:
            fail("%s at %.4f pF: %s" % (name, load, problem))
            values = None
        results[label] = values
    if None in results.values():
        continue
    table_run, chip_run = results["table"], results["chip"]

    vio = liberty["iovdd"]
    rails.append("%s: pad from %.3f to %.3f V at the chip's load, IOVDD %g V" % (name, chip_run["pad_low"], chip_run["pad_high"], vio))
    for label, run in results.items():
        if run["pad_low"] < -RAIL_MARGIN_V or run["pad_high"] > vio + RAIL_MARGIN_V:
            fail("%s at the %s load: pad swings from %.3f to %.3f V, beyond its rails" % (name, label, run["pad_low"], run["pad_high"]))

    for edge in ("rise", "fall"):
        slew = chip_run["input_" + edge] * 1e9
        try:
            table_delay = lookup(liberty["cell_" + edge], table_run["input_" + edge] * 1e9, table_load)
            table_transition = lookup(liberty[edge + "_transition"], table_run["input_" + edge] * 1e9, table_load)
            view_load, view_delay = arcs["cell_" + edge]
            pad_share = lookup(liberty["cell_" + edge], slew, view_load)
        except ValueError as error:
            fail("%s %s: table not read: %s" % (name, edge, error))
            continue
        # The chip's arc holds the pad at the view's first load, so that share is taken out. The pad is
        # then put back at the table's last load, and SPICE adds only the step from there to the real load,
        # because SPICE reads faster than the table.
        core = view_delay - pad_share
        pad_delay = table_delay + (chip_run["delay_" + edge] - table_run["delay_" + edge]) * 1e9
        output = core + pad_delay
        rows.append({
            "corner": name, "edge": edge, "load": chip_load, "slew": slew,
            "spice_delay": chip_run["delay_" + edge] * 1e9, "spice_transition": chip_run["transition_" + edge] * 1e9,
            "table_spice_delay": table_run["delay_" + edge] * 1e9,
            "table_spice_transition": table_run["transition_" + edge] * 1e9,
            "table_delay": table_delay, "table_transition": table_transition,
            "view_delay": view_delay, "core": core, "pad_delay": pad_delay, "output": output, "margin": BUDGET_NS - output,
        })
        for kind in ("delay", "transition"):
            spice, reference = rows[-1]["table_spice_" + kind], rows[-1]["table_" + kind]
            if abs(spice - reference) > TRACKING * reference:
                fail("%s %s: SPICE %s %.3f ns at %g pF against the table's %.3f ns" % (name, edge, kind, spice, table_load, reference))
        if output > BUDGET_NS:
            fail("%s %s: clock to spi_miso %.3f ns over the budget of %.2f ns" % (name, edge, output, BUDGET_NS))


# REPORT
lines = [
    "spi_miso pad %s, board %.3f pF, bond pad %.3f pF, c2p wire %.3f pF, netlist %s" % (PAD_CELL, board_pf, bond_pf, wire_pf, netlist),
    "budget: %.0f ns period - %.0f ns output delay - %.2f ns uncertainty = %.2f ns from the SCK pad to spi_miso" % (
        SPI_PERIOD_NS, OUTPUT_DELAY_NS, UNCERTAINTY_NS, BUDGET_NS),
    "",
    "corner edge    load  c2p slew | at the table's last load          | at the chip's load  | SCK pad to spi_miso",
    "                pF       ns   | SPICE delay table  SPICE tr table | SPICE delay SPICE tr | core   pad    total  margin",
]
for row in rows:
    lines.append("%-6s %-4s %8.4f %6.3f   | %8.3f %8.3f %8.3f %8.3f | %8.3f %8.3f   | %6.3f %6.3f %6.3f %7.3f" % (
        row["corner"], row["edge"], row["load"], row["slew"], row["table_spice_delay"], row["table_delay"],
        row["table_spice_transition"], row["table_transition"], row["spice_delay"], row["spice_transition"],
        row["core"], row["pad_delay"], row["output"], row["margin"]))
lines += [""] + rails
if len(rows) != 2 * len(CORNERS) and not failures:
    fail("only %d of %d corner edges measured" % (len(rows), 2 * len(CORNERS)))
with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
    handle.write("\n".join(lines + ["FAIL " + message for message in failures]) + "\n")
print("\n".join(lines))
if failures:
    print("SPI_MISO FAIL: %d failed" % len(failures))
    sys.exit(1)
worst = min(rows, key=lambda row: row["margin"])
print("worst: %s %s, %.3f ns from the SCK pad to spi_miso, %.3f ns to spare" % (worst["corner"], worst["edge"], worst["output"], worst["margin"]))
print("SPI_MISO PASS")
