source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_CONTROL_FREE) 1
read_sdc $::env(GIRDER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted from the routed wires with the kit's rules and the technology's via resistances. The
# slow corner takes the rules' capacitance 12% up and the fast one 12% down, as sign-off's maximum
# and minimum RC do, so that repair sees the slews and delays that sign-off will.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $nominal]
    set output [open $::env(RESULTS_DIR)/${name}_$corner.spef w]
    while {[gets $input line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} { set line "*C_UNIT $scale PF" }
      puts $output $line
    }
    close $input
    close $output
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

proc report_eco_timing {label} {
  foreach corner {slow fast} {
    puts [format "ECO %s corner=%s setup_wns_ns=%.3f setup_tns_ns=%.2f hold_wns_ns=%.3f hold_tns_ns=%.2f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
}

extract_corners 5_3_routed
report_eco_timing before
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3

# NET SIGNATURES
# A net is rerouted when any of its pins is new, gone or moved.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Decap cells are spacers too, so only the fill cells are taken out.
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
  }
}
set before [net_signatures]

# REPAIR
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose

# CLOCK PIN SLEW
# Sign-off allows 150 ps at every clock pin at the typical corner, about 250 ps here at the slow one
# (one pin of run rt4 read 354 ps at typical). The drivers of such pins are sized up.
proc worst_clock_pin {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
puts "ECO worst clock pin slew before: [worst_clock_pin]"
set sized_up {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.25} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {$name in $sized_up} continue
  set master [get_property $cell ref_name]
  if {[regexp {^sg13g2_buf_(2|4|8)$} $master]} {
    replace_cell $cell sg13g2_buf_16
    lappend sized_up $name
  } else {
    puts "ECO clock pin [get_full_name $pin] at [get_property $pin slew_max] ns, driven by $master, left as it is"
  }
}
puts "ECO clock drivers sized up: [llength $sized_up]"
puts "ECO worst clock pin slew after: [worst_clock_pin]"

# LEGALISATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# The changed nets get new guides. Every signal wire is then routed again from the guides, because the
# detailed router stopped on wires kept beside the changed ones (DRT-1010, non-orthogonal wire).
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { incr changed }
}
puts "ECO nets changed: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# RESULT
extract_corners 5_route_eco
report_eco_timing after
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
