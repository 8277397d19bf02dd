include = "signoff/girder.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/girder/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/girder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/girder.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/girder.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan: the tester drives tst_si 10 ns after the shift clock's rising edge and reads tst_so 10 ns
# before the next one, at the pins (the specification's Interface, Pins). The inputs keep their delay
# in every mode, and tst_so is read in scan shift only.
[[timing.port]]
name = "tst_si*"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tst_so*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The functional ports in scan shift, where spi_sck runs at 40 ns: the sample port keeps its 18 ns,
# and SPI keeps 5 ns at the pins for inputs and half a period for spi_miso, as at 50 ns.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 20.0]

# The flow swaps every flop for a mux-D scan flop before the grid and stitches six chains after the
# first placement. The RTL declares tst_si and tst_so, with tst_so tied low until the chains drive it.
[[inserted]]
hold = { tst_se = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; tst_se is 0 in functional use"

# Coverage exclusions, each for a line that no functional run can reach
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_sync_n = tst_mode ? rst_n : stage2_reg;"]
reason = "tst_mode is 1 only in scan shift, which no functional run enters; the scan shift simulation through every chain drives the bypass"

[[coverage.exclude]]
module = "spi_if"
text = ["assign frame_allowed = tst_mode ? rst_n : (rst_n & ~frame_blocked);"]
reason = "tst_mode is 1 only in scan shift, which no functional run enters; the scan shift simulation through every chain drives the bypass"

[[coverage.exclude]]
module = "sic_table"
text = ["default: quarter = 7'd0;"]
reason = "quarter is called with {1'b0, step}, which never exceeds 63"

[[coverage.exclude]]
module = "mbist"
text = ["default: begin"]
reason = "state is a 3-bit enum with seven codes, all listed; only an illegal code reaches the default arm"
