source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_libs.tcl
load_design $::env(ECO_INPUT).odb 5_3_routed.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_CONTROL_FREE) 1
read_sdc $::env(GIRDER_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco_procs.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The extraction of a session of its own is read back. Extracted in this session, the wires would
# come back with the router's patches gone, which the detailed router then rejects as non-orthogonal
# (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT)_$corner.spef
}
report_eco_timing before

set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
block_macro_crossings

# REPAIR
# Only the nets of new, resized or moved cells lose their wires and are routed again from an
# incremental global route. A full new route of every net (the ECO of run rt7) lost 0.17 ns of setup
# against its global route, where this round on the same base route ended at +0.048 ns.
set masters [current_masters]
set before [net_signatures]
if {$::env(ECO_UPSIZE_MARGIN) > 0} {
  upsize_critical_paths $::env(ECO_UPSIZE_MARGIN) $::env(ECO_UPSIZE_STAGE_NS)
}
repair_clock_pins [regsub -all {\W} $::env(ECO_OUTPUT) _]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_capacitance_left [regsub -all {\W} $::env(ECO_OUTPUT) _]
if {$::env(ECO_SLEW_LEFT)} {
  repair_slew_left [regsub -all {\W} $::env(ECO_OUTPUT) _]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose
legalise_changed $masters
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO nets rerouted: $changed"
global_route -end_incremental -allow_congestion
global_connect
if {$changed > 0} {
  route_changed_nets $::env(ECO_OUTPUT)
}

# ANTENNAS
# Diodes go beside the pins that the routed wires break the rule on, while the rows have no fill, in
# the last round (ECO_FIX_ANTENNAS). Only the diodes move in the legalisation. On run rt7, 386 diodes
# legalised with their neighbours free left 267 violations after eleven iterations; rt10's first
# round left 21 nets over the rule, with sink diodes at the long nets since the base route. One pass
# of diodes took rt10's second round from 22 nets to 2, so up to ECO_ANTENNA_PASSES passes are made.
if {$::env(ECO_FIX_ANTENNAS)} {
  for {set pass 1} {$pass <= $::env(ECO_ANTENNA_PASSES)} {incr pass} {
    set masters [current_masters]
    if {![repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)]} break
    legalise_changed $masters
    global_connect
    set report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antenna${pass}_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
    set left [drc_count $report]
    puts "ECO detailed route after antenna pass $pass: $left violations"
    if {$left > 0} {
      utl::error FLW 75 "the ECO's detailed route after the antenna diodes left $left violations ($report)"
    }
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

# RESULT
# The database is written before the extraction, which drops the detailed router's patches: written
# after it, the routed chip of run rt6 lost them and broke the minimum-area rules 28,457 times.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
extract_corners $::env(ECO_OUTPUT)
report_eco_timing after
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3
