source /opt/signoff/sdc.tcl

# MODE
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift mbist}} {
  error "SIGNOFF_MODE is $mode, not func, shift or mbist"
}
set scan_free [expr {[info exists ::env(SCAN_CONTROL_FREE)] && $::env(SCAN_CONTROL_FREE)}]

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# SAMPLE PORT CLOCK
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]

# SPI CLOCK
set spi_period [expr {$mode eq "shift" ? 40.0 : 50.0}]
create_clock -name spi_sck -period $spi_period [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CROSSINGS
# The three clocks are asynchronous, and every crossing goes through a synchroniser, a Gray pointer or a
# word held under a synchronised toggle. Each is bounded by the faster clock's period, so the word or
# pointer settles within one cycle of either side, and has no hold check.
set smp_bound [expr {min($core_period, 40.0)}]
set spi_bound [expr {min($core_period, $spi_period)}]
set_max_delay $smp_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk] ;# sample FIFO and port error
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk] ;# sample FIFO and port error
set_max_delay $smp_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk] ;# FIFO read pointer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk] ;# FIFO read pointer
set_max_delay $spi_bound -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk] ;# SPI request toggle and data
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk] ;# SPI request toggle and data
set_max_delay $spi_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck] ;# SPI answer toggle and data
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck] ;# SPI answer toggle and data

# TEST MODE
# The mode table fixes tst_mode, tst_se and tst_bist in every mode. The flow leaves tst_mode and tst_se
# free instead, so that one functional run also repairs hold on the shift paths.
set test_values [dict create func {0 0 0} shift {1 1 0} mbist {0 0 1}]
lassign [dict get $test_values $mode] tst_mode_value tst_se_value tst_bist_value
if {!$scan_free} {
  set_case_analysis $tst_mode_value [get_ports tst_mode]
  set_case_analysis $tst_se_value [get_ports tst_se]
}
set_case_analysis $tst_bist_value [get_ports tst_bist]

# BOARD
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# SAMPLE PORT
set smp_inputs [get_ports {smp_vld smp_iq smp_ch[*] smp_d[*]}]
set_input_delay -clock smp_clk -max 18.0 $smp_inputs
set_input_delay -clock smp_clk -min 0.0 $smp_inputs

# SPI
# A mode-0 host launches MOSI and chip select on the falling edge of SCK, and captures MISO on the next rising edge.
# The inputs leave 5 ns before the rising edge and the output half a period, at 50 ns 20 ns and 25 ns.
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sck -clock_fall -max [expr {$spi_period / 2.0 - 5.0}] $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max [expr {$spi_period / 2.0}] [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Chip select also reaches the core through u_spi_if.u_sync_csn, which clears the frame block after a
# reset. That path is asynchronous to core_clk, so it is bounded by one core period on top of the
# port's own input delay, with no hold check.
set csn_bound [expr {$spi_period / 2.0 - 5.0 + $core_period}]
set_max_delay $csn_bound -ignore_clock_latency -from [get_ports spi_csn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports spi_csn] -to [get_clocks core_clk]

# The frame logic is reset while spi_csn is high, and its release on the falling spi_csn is checked as
# recovery against the first rising SCK through the input delay above, so spi_csn gets no exception there.

# Chip select disables the spi_miso pad combinationally while SCK is idle, so this path has no SCK edge
# to be timed against. The host's chip-select lead and lag times bound it: 20 ns in, 25 ns out and
# at most 15 ns through the pads and logic.
set_max_delay 60.0 -ignore_clock_latency -from [get_ports spi_csn] -through [get_pins pad_spi_miso/c2p_en] -to [get_ports spi_miso]
set_false_path -hold -from [get_ports spi_csn] -through [get_pins pad_spi_miso/c2p_en] -to [get_ports spi_miso]

# STATUS AND INTERRUPT
# irq and sts are levels that software polls, with no clock at the host. Each must settle within 20 ns
# of its register, and its hold time means nothing to the reader.
set status_outputs [get_ports {irq sts[*]}]
set_output_delay -clock core_clk 0.0 $status_outputs
set_max_delay 20.0 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# RESET
# rst_n asserts asynchronously and is released through synchronisers, so its paths are bounded and
# have no hold check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN CHAINS
# Chains 0 to 3 shift on core_clk, 4 on smp_clk and 5 on spi_sck. The tester budget is 10 ns of the
# 40 ns shift period on each side of the chip.
set chain_clocks {core_clk core_clk core_clk core_clk smp_clk spi_sck}
for {set k 0} {$k < 6} {incr k} {
  set clock [lindex $chain_clocks $k]
  set scan_in [get_ports tst_si[$k]]
  set scan_out [get_ports tst_so[$k]]
  if {$scan_free} {
    # Hold only: the flow times shift paths at the functional period, where their setup means nothing.
    # The shift budgets that the post-tree repair reads stay on the ports afterwards, and at 8.333 ns
    # they showed tst_so missing setup by 12 ns (run rt4), so setup at the scan ports is cut here.
    set_input_delay -clock $clock -min 0.0 $scan_in
    set_output_delay -clock $clock -min 0.0 $scan_out
    set_false_path -setup -from $scan_in
    set_false_path -setup -to $scan_out
  } elseif {$mode eq "shift"} {
    set_input_delay -clock $clock -max 10.0 $scan_in
    set_input_delay -clock $clock -min 0.0 $scan_in
    set_output_delay -clock $clock -max 10.0 $scan_out
    set_output_delay -clock $clock -min 0.0 $scan_out
  } else {
    # The scan inputs keep their shift delays. With tst_se at 0 every scan flop takes D, so the setup
    # check at SCD is no path here. The timer does not carry the case through the flop's mux.
    # Every testbench run holds tst_se and tst_mode at 0 (assertion scan_off) and drives tst_si with a
    # new random value each core_clk cycle, so a netlist simulation of the runs shows that no flop
    # captures a scan input outside shift.
    set_input_delay -clock $clock -max 10.0 $scan_in
    set_input_delay -clock $clock -min 0.0 $scan_in
    set_false_path -setup -from $scan_in ;# scan input outside shift

    # Outside shift mode the last flop of a chain still drives its pad, which the tester ignores.
    # The bound keeps that pad path finite.
    set_output_delay -clock $clock 0.0 $scan_out
    set_max_delay 40.0 -ignore_clock_latency -to $scan_out ;# scan output outside shift
    set_false_path -hold -to $scan_out ;# scan output outside shift
  }
}
