# Girder-SIC: the specification's limits for the chip level `girder`.
# Each value comes from the specification; the line above it says from which part.
# Paths, macros, modes' SDC files and everything else that follows the implementation live in signoff/girder.toml.

kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 standard cells as placed, an estimate. The size check passes a synthesised
# netlist of at most 1.5 times this figure.
cells = 32000

# Timing: setup at slow (1.08 V, 125 C) with maximum RC, hold at slow and fast with minimum RC.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# IR drop: within 2% per rail at 1.25 times the power of the collision-storm run.
# Static drop is linear in current, so 2% at 1.25 times the power is 1.6% at the run's power.
[limits]
ir_drop_pct = 1.6

# The collision-storm run (all channels live, all SIC engines streaming) is the bench's run +test=storm.
# An engine streams only during its passes, so the power is taken over the window that the run marks
# with 'FIGURE storm_start_ns T' and 'FIGURE storm_end_ns T': every engine in a pass, every channel live.
[power]
workload = "test=storm"
mode = "func"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# Layers: signals route on Metal1 to TopMetal1; the power grid uses Metal5, TopMetal1, TopMetal2 and the core ring.
# The command's signal layer limit counts ports, and every signal port of this chip is a bond pad's pin on
# TopMetal2, so only the supply layer is set here. The signal wires' layers are held by the project's own check.
[routing]
top_supply_layer = "TopMetal2"

# Fill to the foundry's density rules on the final GDS.
[decks]
density = true

# Clocks: core 120 MHz; sample port 25 MHz, forwarded; SPI 20 MHz. Setup uncertainty 250 ps, hold 50 ps.
# Functional and memory-BIST modes run the functional clocks; scan shift runs at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Every output pad drives the board: 10 pF, as the SPI output is specified.
[[timing.port]]
name = "*"
load_ff = 10000

# Sample port: input delay 18 ns of its 40 ns period, at the pins.
[[timing.port]]
name = "smp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
against = "pin"

# SPI: input delay 20 ns of 50 ns, at the pins.
[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

# SPI: output delay 25 ns of 50 ns into 10 pF, at the pins.
[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
against = "pin"

# Ten SRAM macros as placed: eight 512x64 windows (784.48 x 191.34 um) and two 512x32 (416.64 x 191.34 um).
[[goal]]
figure = "macro_area_um2"
min = 1360000

# Outline: the core is square at 52% utilization, fixed at RTL freeze. The frozen core side of 2,776.19 um
# with the pad ring, bond pads and seal ring gives a die of 3,562.56 um square.
[[goal]]
figure = "die_area_um2"
max = 12692000

# Throughput: an SIC engine clears one window word every two cycles, so a full window takes about 1,030 cycles.
# The bench prints 'FIGURE sic_window_cycles N' for the longest whole-window pass of the storm run.
[[goal]]
figure = "bench_sic_window_cycles"
max = 1040
