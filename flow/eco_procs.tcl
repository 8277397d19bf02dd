# PARASITICS
# Extracted from the routed wires with the kit's rules and the technology's via resistances. The
# slow corner takes the rules' capacitance 12% up and the fast one 12% down, as sign-off's maximum
# and minimum RC do, so that repair sees the slews and delays that sign-off will.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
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

# CAPACITANCE LEFT AFTER REPAIR
# repair_design left one pin over its limit on rt10: _244719_ (nor2_2, the largest nor2 of the kit, 300 fF
# at most) drives 352 fF at slow, 430 um of wire to a window-port register, in every round and at
# sign-off. A driver that is still over its capacitance limit at slow gets a buf_8 beside it that takes
# all its loads. Pads face the board and are left to sign-off's tables.
proc repair_capacitance_left {prefix} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -corner slow
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set buffer_master [lindex [get_lib_cells sg13g2_buf_8] 0]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[string match "sg13g2_IOPad*" [get_property $cell ref_name]]} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} continue
    # The buffer goes to the driving pin itself. An instance's location is its origin, which for a
    # window SRAM is a corner up to 780 um from a data output: r14's two rounds put the buffers of
    # win_ram5 A_DOUT[48] and win_ram7 A_DOUT[55] there, and the nets read 0.163 and 0.13 pF and -1.084
    # and -0.803 ns of setup at slow.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_master -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name cap_${prefix}_$count
    puts [format "ECO capacitance left: %s given a buf_8 for %d loads at (%.1f, %.1f)" [get_full_name $pin] [llength $loads] $x $y]
    incr count
  }
  puts "ECO capacitance left after repair: $count drivers given a buffer"
}

# Masters before a change, so that legalisation can tell the changed cells
proc current_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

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

# LEGALISATION
# Cells that a repair left alone are locked, so that only new and resized cells move. A resized port
# register of a window or frame-buffer macro must stay at its pin edge, where legalising moved one
# 108.9 um away (run rt7). Such a register goes back to its place and is legalised again there, with the
# unchanged cells near it free to make room.
proc port_register {inst} {
  set name [$inst getName]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} { return 0 }
  return [expr {[regexp {^u_core\.u_win_port[0-7]\.} $name] || [regexp {^u_core\.u_fb\.g_port\\?\[[01]\\?\]\.u_port\.} $name]}]
}

proc legalise_with_locks {unlocked} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $unlocked [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalise_changed {masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set origins [dict create]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set origins $name [$inst getLocation]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  legalise_with_locks $changed

  set returned {}
  dict for {name flag} $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $origins $name] || ![port_register $inst]} continue
    lassign [dict get $origins $name] x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 5 * $dbu} {
      $inst setLocation $x0 $y0
      lappend returned $inst
    }
  }
  if {[llength $returned] > 0} {
    # Two resized registers can overlap at their old places (run rt9), so they are legalised from
    # there together with their neighbours, not locked.
    set room [dict create]
    foreach inst $returned {
      dict set room [$inst getName] 1
    }
    foreach inst $returned {
      set box [$inst getBBox]
      set x1 [expr {[$box xMin] - 15 * $dbu}]
      set x2 [expr {[$box xMax] + 15 * $dbu}]
      set y1 [expr {[$box yMin] - 8 * $dbu}]
      set y2 [expr {[$box yMax] + 8 * $dbu}]
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ne "PLACED" || [dict exists $room [$other getName]]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > $x1 && [$other_box xMin] < $x2 && [$other_box yMax] > $y1 && [$other_box yMin] < $y2} {
          dict set room [$other getName] 1
        }
      }
    }
    legalise_with_locks $room
    set farthest 0.0
    foreach inst $returned {
      lassign [dict get $origins [$inst getName]] x0 y0
      lassign [$inst getLocation] x1 y1
      set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    }
    puts [format "ECO port registers returned: %d with %d neighbours, at most %.1f um from their places" \
      [llength $returned] [expr {[dict size $room] - [llength $returned]}] $farthest]
  }
  check_placement -verbose
}

# CLOCK PIN SLEW
# Sign-off allows 150 ps at every clock pin at the typical corner, about 250 ps here at the slow one
# (one pin of run rt4 read 354 ps at typical and 408 ps at slow, on a long wire from a buf_16). A
# smaller driver is sized up. A pin behind the largest gets a buffer of its own beside it, fed from
# the driver's input, so it keeps the same number of stages.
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

proc repair_clock_pins {prefix} {
  set block [ord::get_db_block]
  puts "ECO worst clock pin slew before: [worst_clock_pin]"
  set sized_up {}
  set split 0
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
    } elseif {$master eq "sg13g2_buf_16"} {
      set source [[[sta::sta_to_db_inst $cell] findITerm A] getNet]
      set sink [sta::sta_to_db_pin $pin]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_${prefix}_$split"]
      $buffer setLocation {*}[[$sink getInst] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      set net [odb::dbNet_create $block "clknet_${prefix}_$split"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      $sink disconnect
      $sink connect $net
      incr split
    } else {
      utl::error FLW 71 "clock pin [get_full_name $pin] at [get_property $pin slew_max] ns is driven by $master"
    }
  }
  global_connect
  puts "ECO clock drivers sized up: [llength $sized_up], clock pins given a buffer of their own: $split"
  puts "ECO worst clock pin slew after: [worst_clock_pin]"
}

# MACRO CROSSINGS
# A global route started in a new session on a routed chip sees no demand from the nets that keep
# their wires (GRT reports 0% usage on every layer), so it takes the changed nets by the shortest way,
# up Metal4 and TopMetal1 across the window macros. The base route had taken such nets around them
# (rt9: net20543, from below win_ram2 to win_port0 above it, by x = 353 um), and on rt9's first ECO
# round the detailed route could not place the new crossings among the macros' Metal4 pins and the
# kept wires: its last 92 to 127 violations all lay over window macros, and routing every net again
# from the same guides stalled at 229. The vertical layers over each macro, one gcell in from its
# edges so that its pins stay reachable, are therefore closed to the ECO's global route.
proc block_macro_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set inset 8.0
    set region [list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box yMin] / double($dbu) + $inset}] \
      [expr {[$box xMax] / double($dbu) - $inset}] [expr {[$box yMax] / double($dbu) - $inset}]]
    foreach layer {Metal4 TopMetal1} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr count
  }
  puts "ECO global route: Metal4 and TopMetal1 closed over $count macros"
}

# DETAILED ROUTE OF A ROUND
# The changed nets are routed around the kept wires for a bounded number of iterations. rt7's rounds
# converged in three and five; rt9's first round came down from 7,868 violations to 232 in four
# iterations and then by a few a pass. If violations are left, every signal wire is destroyed, the
# whole chip is routed globally again as the base route was (now with the demand of every net), and
# then in detail. The stage fails if that route leaves any violation.
proc drc_count {report} {
  if {![file exists $report]} {
    utl::error FLW 72 "detailed route report $report was not written"
  }
  set count 0
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $input
  return $count
}

proc route_changed_nets {name} {
  set report $::env(REPORTS_DIR)/${name}_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_DRT_ITERATIONS) -verbose 1 -drc_report_iter_step 5
  set left [drc_count $report]
  puts "ECO detailed route of the changed nets: $left violations after at most $::env(ECO_DRT_ITERATIONS) iterations"
  if {$left == 0} { return }
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO global and detailed route of every net again: $destroyed nets"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  set report $::env(REPORTS_DIR)/${name}_full_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  set left [drc_count $report]
  puts "ECO detailed route of every net: $left violations"
  if {$left > 0} {
    utl::error FLW 73 "the ECO's detailed route left $left violations ($report)"
  }
}

# SIZING ON THE EXTRACTED PATHS
# Repair's own estimate of a net that it changed is not the extraction: r16's second round estimated
# +0.044 ns on the residual discriminator's product after pin swaps, and the extraction then read
# -0.084 ns; a third round with sizing and swaps alone at a margin of 0.2 ns (r16_eco3) estimated +0.206
# and read -0.070. The last round (ECO_UPSIZE_MARGIN) therefore sizes by the extraction itself, before
# any other repair: on the worst path of every endpoint within the margin at slow, each combinational cell
# whose stage takes more than ECO_UPSIZE_STAGE_NS gets the kit's next larger drive of the same function.
# Registers and the clock network are left alone. Nothing is estimated; the next extraction judges it.
proc next_drive {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} { return "" }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells ${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name -> size]} continue
    if {$size <= $drive || [get_property $cell dont_use]} continue
    if {$best eq "" || $size < $best_drive} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

proc upsize_critical_paths {margin stage_ns} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set chosen [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set on_data 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {$name eq $start} { set on_data 1 }
      if {$on_data && $previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set stage [expr {$arrival - $previous}]
        if {$stage > $stage_ns && ![regexp {^sg13g2_(s?df|dl|s?lgcp)} $master] && ![dict exists $chosen [get_full_name $cell]]} {
          set larger [next_drive $master]
          if {$larger ne ""} {
            dict set chosen [get_full_name $cell] [list $master $larger $stage [get_property $end slack]]
          }
        }
      }
      set previous $arrival
    }
  }
  dict for {name choice} $chosen {
    lassign $choice master larger stage slack
    replace_cell [get_cells $name] $larger
    puts [format "ECO upsized: %s %s -> %s (stage %.3f ns, path slack %.3f ns)" $name $master $larger $stage $slack]
  }
  puts "ECO upsized on [llength $ends] endpoints within $margin ns: [dict size $chosen] cells"
}

# SLEW LEFT AFTER REPAIR
# repair_design left one net over the slew limit at slow in both of r16's rounds: _400059_ (xor2_1) drives
# 344 um of wire and a sink diode to the window port 1 register generation[0] at its macro's pin edge, at
# 2.94 ns against 2.51 ns, and sign-off read the same. In the last round (ECO_SLEW_LEFT) a driver with any
# pin of its net still over the limit at slow gets a buf_8 at its pin that takes all its loads, as the
# capacitance step does. Pads face the board and are left to sign-off's tables.
proc repair_slew_left {prefix} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner slow
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set buffer_master [lindex [get_lib_cells sg13g2_buf_8] 0]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[string match "sg13g2_IOPad*" [get_property $cell ref_name]]} continue
    set loads [get_pins -of_objects $net -filter "direction==input"]
    if {[llength $loads] == 0} continue
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_master -net $net -load_pins $loads \
      -location [list $x $y] -buffer_name slew_${prefix}_$count
    puts [format "ECO slew left: %s given a buf_8 for %d loads at (%.1f, %.1f)" [get_full_name $driver] [llength $loads] $x $y]
    incr count
  }
  puts "ECO slew left after repair: $count drivers given a buffer"
}
