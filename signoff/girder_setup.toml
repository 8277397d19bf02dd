include = "signoff/girder.limits.toml"
design = "design.json"
# At 4, the rtl check fell back after about an hour to a reading of the RTL whose registers do not pair,
# in two of three runs on the release (s9b, s9c); we read that as its first proof running out of time.
patience = 8

[vars]
results = "build/flow/results/ihp-sg13g2/girder/base"
bond_pad = "build/flow/bond_pad"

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

# Both macros simulate as the kit's array inside the bench's own model, which holds the stuck cells
# of the BIST run, copies a window for the residual check and checks every window write-back at
# the pins. The bench may not reach inside the design, so this is where those checks can stand.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/sram_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = "tb/sram_model.sv"

# The bond pad is the project's own (flow/bond_pad.py). It holds no device, so its netlist and model
# are empty, and its Liberty view gives its pin no capacitance.
[[macro]]
name = "girder_bondpad"
lef = "$bond_pad/girder_bondpad.lef"
gds = "$bond_pad/girder_bondpad.gds"
netlist = "$bond_pad/girder_bondpad.cdl"
lib = "$bond_pad/girder_bondpad.lib"
model = "$bond_pad/girder_bondpad.v"

# The output pads drive the board's 10 pF, as the specification loads every output. Their Liberty
# limits (0.7 to 2.6 pF, 1.2 ns) lie below any board load, while their tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["pad_spi_miso/pad", "pad_irq/pad", "pad_sts_*/pad", "pad_tst_so_*/pad"]
reason = "output pads on the board's 10 pF, inside their tables but above their Liberty limits"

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

# Crossings, from the drafts of the first run of the crossings check on a routed netlist (run rt4)
[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_spi_if.u_sync_csn.stage1_reg"]
reason = "spi_csn is asynchronous to core_clk and enters a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ans_toggle", "u_core.u_smp_rx.error_toggle", "u_core.u_smp_rx.u_fifo.rd_gray", "u_core.u_smp_rx.u_fifo.wr_bin[3]", "u_core.u_smp_rx.u_fifo.wr_gray", "u_core.u_spi_if.req_toggle"]
reason = "toggle handshakes and the sample FIFO's Gray pointers, each into a two-stage synchroniser; synthesis merges the write pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "reset"
from = ["u_core.u_smp_rx.core_alive"]
reason = "the core domain's out-of-reset level, which enters the sample domain only through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.ans_data"]
to = ["u_core.u_spi_if.answer"]
reason = "answer data held from the core's answer toggle until the SPI side loads it on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_if.req_write", "u_core.u_spi_if.req_pop", "u_core.u_spi_if.req_data", "u_core.u_spi_if.req_addr"]
to = ["u_core.u_regs.cmd_write", "u_core.u_regs.cmd_pop", "u_core.u_regs.cmd_data", "u_core.u_regs.cmd_addr"]
reason = "request fields held by the SPI slave from its request toggle until the core loads them on the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.u_fifo.entries"]
to = ["u_core.u_smp_rx.u_fifo.rd_data"]
reason = "FIFO words, read only below the synchronised Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_if.frame_blocked"]
to = ["u_core.u_spi_if.address", "u_core.u_spi_if.bit_count", "u_core.u_spi_if.is_read", "u_core.u_spi_if.phase", "u_core.u_spi_if.shift_in", "u_core.u_spi_if.shift_out"]
reason = "the frame block holds the SPI frame logic in asynchronous clear after rst_n until the core has seen spi_csn high, so every release comes from a falling spi_csn and is timed as recovery against spi_sck (design review R1 and S4)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n resets the three reset synchronisers and, asynchronously, the SPI frame logic and the request and answer toggles; each release is timed as recovery against its clock (design review R1)"
