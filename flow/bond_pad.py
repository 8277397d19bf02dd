import os
import sys

import klayout.db as kdb

NAME = "girder_bondpad"
WIDTH = 70.0                 # along the pad row, as the I/O cell's pad pin
PAD = 70.0                   # dfpad square
EXIT = 7.0                   # metal between dfpad and the I/O cell (Pad.fR)
HEIGHT = PAD + EXIT
OPENING_INSET = 2.14         # TopMetal2 and dfpad around the passivation opening

METALS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]
# cut layer, size, pitch
VIAS = [(29, 0.19, 0.6), (49, 0.19, 0.6), (66, 0.19, 0.6), (125, 0.42, 1.0), (133, 0.9, 1.96)]
PASSIV, DFPAD, TEXT = (9, 0), (41, 0), (134, 25)

out_dir = sys.argv[1]
os.makedirs(out_dir, exist_ok=True)


def write_if_changed(path, data):
    # Unchanged views keep their time stamps, so the flow's merge and later stages are not redone. Two
    # flow sessions can read the configuration at once, so each writes its own file and renames it.
    if os.path.exists(path) and open(path, "rb").read() == data:
        return
    temporary = "%s.%d.tmp" % (path, os.getpid())
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, path)


# LAYOUT
# The cell lies with its outer edge at y = 0 and abuts its I/O cell at y = HEIGHT. Every metal is one
# plate over the whole cell. The vias sit only in the exit strip, outside dfpad and the opening, since
# the kit recommends no TopVia2 under the passivation (Pad.kR). They keep 1.5 um from dfpad (Pad.gR
# asks 1.4 um of Metal5 around a TopVia2 inside it) and 0.5 um from the cell's edges.
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell(NAME)


def shapes(layer):
    return cell.shapes(layout.layer(*layer))


for _, number in METALS:
    shapes((number, 0)).insert(kdb.DBox(0.0, 0.0, WIDTH, HEIGHT))
shapes(DFPAD).insert(kdb.DBox(0.0, 0.0, WIDTH, PAD))
shapes(PASSIV).insert(kdb.DBox(OPENING_INSET, OPENING_INSET, WIDTH - OPENING_INSET, PAD - OPENING_INSET))
shapes(TEXT).insert(kdb.DText("pad", kdb.DTrans(WIDTH / 2.0, PAD / 2.0)))

strip = kdb.DBox(0.5, PAD + 1.5, WIDTH - 0.5, HEIGHT - 0.5)
for number, size, pitch in VIAS:
    columns = int((strip.width() - size) // pitch) + 1
    rows = int((strip.height() - size) // pitch) + 1
    x0 = round((WIDTH - (columns - 1) * pitch - size) / 2.0, 3)
    y0 = round(strip.bottom + (strip.height() - (rows - 1) * pitch - size) / 2.0, 3)
    for row in range(rows):
        for column in range(columns):
            x, y = x0 + column * pitch, y0 + row * pitch
            shapes((number, 0)).insert(kdb.DBox(x, y, x + size, y + size))

options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
gds_path = os.path.join(out_dir, NAME + ".gds")
stream = "%s.%d.new" % (gds_path, os.getpid())
layout.write(stream, options)
data = open(stream, "rb").read()
os.remove(stream)
write_if_changed(gds_path, data)

# ABSTRACT
# The pin covers the cell on every metal, as the platform's bond pad does, so the chip's port is the
# TopMetal2 plate. No direction is given, as in the platform's view.
ports = "".join("      LAYER %s ;\n        RECT 0 0 %g %g ;\n" % (name, WIDTH, HEIGHT) for name, _ in METALS)
lef = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {NAME}
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN {NAME} 0 0 ;
  SIZE {WIDTH:g} BY {HEIGHT:g} ;
  SYMMETRY X Y R90 ;
  PIN pad
    USE SIGNAL ;
    PORT
{ports}    END
  END pad
END {NAME}

END LIBRARY
"""
write_if_changed(os.path.join(out_dir, NAME + ".lef"), lef.encode())

# NETLIST, TIMING AND MODEL
# The cell holds no device. Its pin is a load of 0 pF, as the platform's bond pad (no Liberty view) is
# to the timer, and its plate's capacitance stays out of the count.
write_if_changed(os.path.join(out_dir, NAME + ".cdl"), (".SUBCKT %s pad\n.ENDS\n" % NAME).encode())
liberty = f"""library ({NAME}) {{
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1nW" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1.0 ;
  nom_temperature : 25.0 ;
  nom_voltage : 1.2 ;
  cell ({NAME}) {{
    area : {WIDTH * HEIGHT:g} ;
    dont_touch : true ;
    dont_use : true ;
    pin (pad) {{
      direction : input ;
      capacitance : 0 ;
    }}
  }}
}}
"""
write_if_changed(os.path.join(out_dir, NAME + ".lib"), liberty.encode())
write_if_changed(os.path.join(out_dir, NAME + ".v"), ("module %s (input pad);\nendmodule\n" % NAME).encode())
