foreach name {CHECK_ODB HOLD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no file $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow clock_trace.tcl]
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

# HOLD BUFFERS
set holds [dict create]
set area 0.0
foreach inst [$block getInsts] {
  if {![string match $hold_pattern [$inst getName]]} continue
  set master [$inst getMaster]
  dict set holds $inst 1
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[dict size $holds] == 0} {
  puts "FAIL no instance matches $hold_pattern"
  exit 1
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The register or pin behind a net, through any buffers.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc tree_kind {flop} {
  if {[$flop findITerm CLK] eq "NULL"} { return [[$flop getMaster] getName] }
  set gate [tree_of $flop]
  if {$gate eq "free"} { return free }
  if {[regexp {g_context} $gate]} { return context }
  if {[regexp {sic_lane} $gate]} { return lane }
  return $gate
}

# CHAINS OF HOLD BUFFERS
# A chain starts at a hold buffer whose input no hold buffer drives. Its buffers are counted once,
# against the kind of pin that it serves.
set buffers [dict create]
set endpoints [dict create]
set links [dict create]
set report [open $::env(HOLD_REPORT) w]
puts $report "kind detail buffers endpoint source"
dict for {head unused} $holds {
  set input_driver [driver_of [[$head findITerm A] getNet]]
  if {$input_driver ne "NULL" && [dict exists $holds [$input_driver getInst]]} continue
  set source [source_of [[$head findITerm A] getNet]]
  set queue [list $head]
  set members 0
  set served {}
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $holds $inst]} { incr members }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        lappend queue $load
      } else {
        lappend served $iterm
      }
    }
  }
  set kinds {}
  foreach iterm $served {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set kind "SRAM input"
      set detail [regsub {\[.*} $pin {}]
    } elseif {$pin eq "SCD"} {
      set kind "scan input"
      set pair [lsort [list [tree_kind $load] [expr {$source eq "" ? "none" : [tree_kind $source]}]]]
      if {[lindex $pair 0] eq [lindex $pair 1] && [tree_of $load] eq [tree_of $source]} {
        set detail "within [lindex $pair 0]"
      } else {
        set detail [join $pair " and "]
      }
      dict incr links $detail
    } elseif {$pin eq "D" && [regexp {^sg13g2_s?df} [[$load getMaster] getName]]} {
      set kind "register D"
      set detail [tree_kind $load]
    } else {
      set kind "other"
      set detail "[[$load getMaster] getName]/$pin"
    }
    dict incr endpoints $kind
    lappend kinds $kind
    puts $report [list $kind $detail $members [$load getName] [expr {$source eq "" ? "-" : [$source getName]}]]
  }
  set kinds [lsort -unique $kinds]
  dict incr buffers [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared"}] $members
}
close $report

# FIGURES
puts [format "hold buffers: %d, %.0f um2" [dict size $holds] $area]
dict for {kind count} $buffers {
  puts [format "hold buffers serving %-12s %5d" "$kind:" $count]
}
dict for {kind count} $endpoints {
  puts [format "endpoints %-20s %5d" "$kind:" $count]
}
foreach detail [lsort [dict keys $links]] {
  puts [format "scan links with hold buffers, %-22s %5d" "$detail:" [dict get $links $detail]]
}
exit 0
