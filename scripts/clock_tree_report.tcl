foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set corners [dict create slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
if {![dict exists $corners $corner]} {
  puts "FAIL corner $corner is not slow, typ or fast"
  exit 1
}
foreach file [list $::env(CHECK_ODB) {*}$::env(CHECK_SDC)] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

# LIBRARIES AND DESIGN
lassign [dict get $corners $corner] cell_corner pad_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(CHECK_SDC) { source $sdc }

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$routed} {
  # The timer sees an extraction only once it is read back as SPEF. Without that every wire had no delay.
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(TREE_REPORT).spef
  read_spef $::env(TREE_REPORT).spef
  set parasitics "extracted with the flow's rules"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock tree report at $corner ($cell_corner), mode func, parasitics $parasitics"
# The timing graph is built here, since a property query on a read SPEF finds none and crashes.
sta::worst_slack -max

# MACRO PORT REGISTERS
# A capture register takes an SRAM's A_DOUT on D. A launch register reaches one of its inputs, through
# buffers and hold cells only.
set port_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match A_DOUT* $pin]} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { dict set port_registers [[$load getInst] getName] capture }
      }
      continue
    }
    if {[$iterm getIoType] ne "INPUT" || [string match *CLK $pin]} continue
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[regexp {^sg13g2_s?dfr} $master] && ![dict exists $port_registers [$driver getName]]} {
        dict set port_registers [$driver getName] launch
      }
      break
    }
  }
}

# TREES
# Each sink gets its group, the count of tree cells above it, the clock gate on its path and its arrival.
set report [open $::env(TREE_REPORT) w]
set untimed 0
puts $report "corner clock pin group levels gate x_um y_um slew_ns arrival_ns"
set unit [$block getDbUnitsPerMicron]
foreach clock {core_clk smp_clk spi_sck} {
  set port [$block findBTerm $clock]
  set period [get_property [get_clocks $clock] period]
  set nets [list [list [$port getNet] 0 {} 0]]
  set seen [dict create]
  set masters [dict create]
  set groups [dict create]
  set trees [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net levels gate inversions
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT" || [get_lib_cells -quiet */$master] eq ""} continue
      if {[regexp {^sg13g2_IOPadIn} $master]} {
        if {$pin_name eq "pad"} { lappend nets [list [[$inst findITerm p2c] getNet] $levels $gate $inversions] }
        continue
      }
      set next ""
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} { set next [list X 0 $gate] }
      if {[regexp {^sg13g2_inv} $master]} { set next [list Y 1 $gate] }
      if {[regexp {^sg13g2_s?lgcp} $master] && $pin_name eq "CLK"} { set next [list GCLK 0 [$inst getName]] }
      if {$next ne ""} {
        lassign $next output invert next_gate
        set out_net [[$inst findITerm $output] getNet]
        dict incr masters [expr {$out_net eq "NULL" ? "$master (load)" : $master}]
        if {$out_net ne "NULL"} {
          lappend nets [list $out_net [expr {$levels + 1}] $next_gate [expr {$inversions + $invert}]]
        }
        continue
      }

      # SINKS
      # Antenna diodes have no arc, and the timer has no arrival for them.
      if {[string match sg13g2_antenna* $master]} {
        dict incr masters "$master (diode)"
        continue
      }
      set name "[$inst getName]/$pin_name"
      set pin [get_pins -quiet $name]
      set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "FAIL $clock sink $name has no arrival"
        incr untimed
        continue
      }
      if {$inversions % 2} { set arrival [expr {$arrival - $period / 2.0}] }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {[[$inst getMaster] isBlock]} {
        set group macro
      } elseif {[dict exists $port_registers [$inst getName]]} {
        set group "port_[dict get $port_registers [$inst getName]]"
      } elseif {$gate ne ""} {
        set group gated
      } else {
        set group free
      }
      lassign [$inst getLocation] x y
      puts $report [format "%s %s %s %s %d %s %.1f %.1f %.4f %.4f" $corner $clock $name $group $levels \
        [expr {$gate eq "" ? "-" : $gate}] [expr {$x / double($unit)}] [expr {$y / double($unit)}] $slew $arrival]
      dict lappend groups $group [list $arrival $levels $slew]
      if {$group ne "macro"} { dict lappend trees [expr {$gate eq "" ? "free" : $gate}] $arrival }
      dict lappend groups all [list $arrival $levels $slew]
      if {$group ne "macro"} { dict lappend groups registers [list $arrival $levels $slew] }
    }
  }

  # FIGURES
  set cells {}
  dict for {master count} $masters { lappend cells "$master $count" }
  puts "$corner $clock: tree cells [join [lsort $cells] {, }]"
  foreach group {all registers free gated port_capture port_launch macro} {
    if {![dict exists $groups $group]} continue
    set rows [dict get $groups $group]
    set arrivals [lsort -real [lmap row $rows {lindex $row 0}]]
    set levels [lsort -integer [lmap row $rows {lindex $row 1}]]
    set slews [lsort -real [lmap row $rows {lindex $row 2}]]
    puts [format "%s %s %-12s %5d sinks  insertion %.3f to %.3f ns, mean %.3f, spread %.3f  levels %d to %d  slew max %.3f ns" \
      $corner $clock $group [llength $rows] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
      [lindex $levels 0] [lindex $levels end] [lindex $slews end]]
  }

  # GATED AGAINST FREE
  # Each clock gate's registers against the mean of the ungated registers, port registers included.
  if {![dict exists $trees free] || [dict size $trees] < 2} continue
  set free [lsort -real [dict get $trees free]]
  set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set count [llength $free]
  puts [format "%s %s ungated %d sinks  mean %.3f ns, 5th to 95th percentile %.3f to %.3f (band %.3f)" $corner $clock \
    $count $free_mean [lindex $free [expr {$count / 20}]] [lindex $free [expr {$count * 19 / 20}]] \
    [expr {[lindex $free [expr {$count * 19 / 20}]] - [lindex $free [expr {$count / 20}]]}]]
  dict for {tree arrivals} $trees {
    if {$tree eq "free"} continue
    set arrivals [lsort -real $arrivals]
    puts [format "%s %s tree %s %d sinks  mean %.3f ns, %+.3f against the free mean, %.3f to %.3f" $corner $clock \
      $tree [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $free_mean}] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
close $report
if {$untimed} {
  puts "clock tree report: $untimed sinks without an arrival"
  exit 1
}
exit 0
