set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {PINOUT_ODB PINOUT_SDC_DIR PINOUT_FILE PINOUT_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
proc read_text {file} {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
  set input [open $file]
  set text [read $input]
  close $input
  return $text
}

read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PADS
# Pad 1 is the northernmost pad of the west edge, and numbers run anticlockwise, as on the package.
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  if {[$master getType] eq "COVER"} {
    # The opening is centred in the square at the bond pad's outer end, and the exit metal lies inward.
    set side [expr {min([$box getDX], [$box getDY]) / 2.0 / $dbu}]
    if {[$box getDY] > [$box getDX]} {
      set outer [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]}]
      set y [expr {$outer ? ([$box yMin] - [$die yMin]) / $dbu + $side : ([$box yMax] - [$die yMin]) / $dbu - $side}]
    } elseif {[$box getDX] > [$box getDY]} {
      set outer [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]}]
      set x [expr {$outer ? ([$box xMin] - [$die xMin]) / $dbu + $side : ([$box xMax] - [$die xMin]) / $dbu - $side}]
    }
    lappend bond_pads [list [$inst getName] $x $y]
  } elseif {[$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads [list $inst $x $y]
  }
}
set side_length [expr {[$die dx] / $dbu}]
set ring {}
foreach pad $pads {
  lassign $pad inst x y
  set distances [dict create west $x south $y east [expr {$side_length - $x}] north [expr {$side_length - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set position [dict get {west 0 south 1 east 2 north 3} $side]
  set along [dict get [dict create west [expr {-$y}] south $x east $y north [expr {-$x}]] $side]
  lappend ring [list $position $along $side $inst]
}
set ring [lsort -real -index 1 $ring]
set ring [lsort -integer -index 0 $ring]

# CLOCKS AND MODES
# Each port's clock is taken from the stand-alone SDC of the functional mode, and the scan ports'
# from the shift mode's. Ports under case analysis are mode pins.
set timing [dict create]
foreach mode {func shift mbist} {
  set sdc [read_text $::env(PINOUT_SDC_DIR)/girder_$mode.sdc]
  set sdc [regsub -all {\\\n\s*} $sdc { }]
  foreach line [split $sdc \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
      dict set timing $port $mode clock [format %g $period]
    } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\]( -clock_fall)?.* \[get_ports \{(\S+)\}\]$} $line -> way clock fall port]} {
      dict set timing $port $mode delay [expr {$fall ne "" ? "$clock falling" : $clock}]
    } elseif {[regexp {^set_case_analysis (\d) \[get_ports \{(\S+)\}\]} $line -> value port]} {
      dict set timing $port $mode case $value
    } elseif {[regexp {^set_max_delay -ignore_clock_latency (-from|-to) (.*) (\S+)$} $line -> way objects bound]
        && ![regexp -- {-(from|to|through) } $objects]} {
      foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $objects] {
        dict set timing $port $mode bound [list $way $bound]
      }
    }
  }
}

proc clock_or_mode {port} {
  set modes [expr {[dict exists $::timing $port] ? [dict get $::timing $port] : {}}]
  set func [expr {[dict exists $modes func] ? [dict get $modes func] : {}}]
  set shift [expr {[dict exists $modes shift] ? [dict get $modes shift] : {}}]
  if {[dict exists $func clock]} {
    return "clock, [dict get $func clock] ns ([dict get $shift clock] ns in shift)"
  }
  if {[dict exists $func case]} {
    return "mode pin: [join [lmap mode {func shift mbist} {format "%s %s" $mode [dict get $modes $mode case]}] {, }]"
  }
  if {[string match tst_s* $port] && [dict exists $shift delay]} {
    return "[dict get $shift delay], scan shift"
  }
  if {[dict exists $func bound]} {
    lassign [dict get $func bound] way bound
    if {$way eq "-from"} {
      return "asynchronous, bounded at [format %g $bound] ns"
    }
    return "level from [dict get $func delay], settles in [format %g $bound] ns"
  }
  if {[dict exists $func delay]} {
    return [dict get $func delay]
  }
  return ""
}

# TABLE
set rails [dict create sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss]
set rows {}
set edges [dict create west {} south {} east {} north {}]
set number 0
set used {}
foreach entry $ring {
  lassign $entry position along side inst
  incr number
  set master [[$inst getMaster] getName]
  lassign [lsearch -inline -index 0 -exact $pads $inst] - x y

  # The bond pad is the nearest one outside the pad.
  set nearest ""
  set best 1e9
  foreach bond $bond_pads {
    lassign $bond bond_name bond_x bond_y
    set distance [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $bond
    }
  }
  lassign $nearest bond_name bond_x bond_y
  if {$bond_name in $used} {
    fail "bond pad $bond_name is the nearest to two pads"
  }
  lappend used $bond_name

  if {[dict exists $rails $master]} {
    set name [$inst getName]
    set ring_name [dict get $rails $master]
    set direction supply
    set kind [expr {[string match io* $ring_name] ? "I/O supply" : "core supply"}]
    set timing_text [string toupper $ring_name]
  } else {
    set pin [$inst findITerm pad]
    set port ""
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      foreach bterm [[$pin getNet] getBTerms] {
        set port [$bterm getName]
      }
    }
    if {$port eq ""} {
      fail "pad [$inst getName] has no port"
      set port [$inst getName]
    }
    set name $port
    set ring_name $port
    set direction [string tolower [[$block findBTerm $port] getIoType]]
    if {[string match *TriOut* $master]} {
      set direction "output, tri-state"
    }
    set kind signal
    set timing_text [clock_or_mode $port]
    if {$timing_text eq ""} {
      fail "port $port has no clock or mode in the SDC views"
    }
  }
  dict lappend edges $side [list $along $ring_name]
  lappend rows [list $number $name $side $master $direction $kind [format %.2f $bond_x] [format %.2f $bond_y] $timing_text]
}

# CHECK AGAINST THE SPECIFICATION
# The floorplan's pad ring gives the order along each edge (north and south west to east, east and west
# south to north), and the specification's pad table the signals and supply pads of each edge.
proc bits {item} {
  if {[regexp {^(\w+)\[(\d+)\] to \w+\[(\d+)\]$} $item -> base first last]} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> base high low]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  return [list $item]
}

set floorplan [read_text $root/doc/floorplan.rst]
set planned [dict create]
foreach line [split $floorplan \n] {
  if {[regexp {^(west|east|south|north)\s+(\d+)\s+(\S.*\S)\s*$} $line -> side count order]} {
    set names {}
    foreach item [split [string map {", " ,} $order] ,] {
      lappend names {*}[bits [string trim $item]]
    }
    dict set planned $side [list $count $names]
  }
}
if {[dict size $planned] != 4} {
  fail "doc/floorplan.rst gives the pad order of [dict size $planned] edges, not 4"
}

set spec [read_text $root/doc/spec.rst]
set section [lindex [regexp -inline {Ports and pads\n-+\n(.*?)\n\S[^\n]*\n-+\n} $spec] 1]
set specified [dict create]
set side ""
foreach line [split $section \n] {
  if {[regexp {^====} $line]} {
    set side ""
    continue
  }
  if {[regexp {^(west|east|south|north)\s} $line -> side]} {
    dict set specified $side {signals {} supplies {}}
  }
  if {$side eq ""} continue
  foreach item [regexp -all -inline {``([^`]+)``} $line] {
    if {[string match ``* $item]} continue
    dict with specified $side {
      lappend signals {*}[bits $item]
    }
  }
  foreach {match count rail} [regexp -all -inline {(?:^|,\s*|\s{2,})(\d+ )?(VDD|VSS|IOVDD|IOVSS)\M} $line] {
    set count [expr {$count eq "" ? 1 : [string trim $count]}]
    dict with specified $side {
      lappend supplies {*}[lrepeat $count [string tolower $rail]]
    }
  }
}
if {[dict size $specified] != 4} {
  fail "doc/spec.rst, Ports and pads, gives [dict size $specified] edges, not 4"
}

set total 0
set signals 0
foreach side {west south east north} {
  set order [lmap item [lsort -real -index 0 [dict get $edges $side]] {lindex $item 1}]
  # The ring runs north to south on the west edge and east to west on the north edge.
  if {$side in {west north}} {
    set order [lreverse $order]
  }
  incr total [llength $order]
  if {[dict exists $planned $side]} {
    lassign [dict get $planned $side] count names
    if {[llength $order] != $count} {
      fail "$side edge: [llength $order] pads, the floorplan gives $count"
    }
    if {$order ne $names} {
      for {set index 0} {$index < max([llength $order], [llength $names])} {incr index} {
        if {[lindex $order $index] ne [lindex $names $index]} {
          fail "$side edge, pad [expr {$index + 1}] from the [expr {$side in {west east} ? "south" : "west"}]: [lindex $order $index] in the database, [lindex $names $index] in the floorplan"
        }
      }
    }
  }
  if {[dict exists $specified $side]} {
    set found_signals [lsort [lmap name $order {if {$name in {vdd vss iovdd iovss}} continue; set name}]]
    set found_supplies [lsort [lmap name $order {if {$name ni {vdd vss iovdd iovss}} continue; set name}]]
    incr signals [llength $found_signals]
    if {$found_signals ne [lsort [dict get $specified $side signals]]} {
      fail "$side edge: the signal pads differ from the specification's"
    }
    if {$found_supplies ne [lsort [dict get $specified $side supplies]]} {
      fail "$side edge: supply pads $found_supplies, the specification gives [lsort [dict get $specified $side supplies]]"
    }
  }
}
if {$total != 68 || $signals != 48} {
  fail "$total pads with $signals signal pads, not 68 with 48"
}

# WRITE
set output [open $::env(PINOUT_FILE) w]
puts $output "Pinout\n======\n"
puts $output "This file is written by ``scripts/pinout.tcl`` from the final database of run ``$::env(PINOUT_RUN)`` and is not edited by hand. The script also compares the pad order with the floorplan's *Pad ring* and the pads of each edge with the specification's *Ports and pads*, and fails on any difference.\n"
puts $output "Pad 1 is the northernmost pad of the west edge, and the numbers run anticlockwise seen from above: west edge north to south, south edge west to east, east edge south to north and north edge east to west. Bond-pad centres are in micrometres from the die's lower-left corner ([format %.2f $side_length] um square). Clocks and modes come from the stand-alone SDC views of the hand-off.\n"
set header {pad name side cell direction kind {bond pad x} {bond pad y} {clock, mode or rail}}
set widths [lmap column $header {string length $column}]
set table [list $header {*}[lmap row $rows {
  lset row 1 "``[lindex $row 1]``"
  lset row 3 "``[lindex $row 3]``"
  set row
}]]
foreach row $table {
  set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $output $rule
foreach row $table index [lsearch -all $table *] {
  puts $output [string trimright [join [lmap width $widths value $row {format %-*s $width $value}] "  "]]
  if {$index == 0} {
    puts $output $rule
  }
}
puts $output $rule
close $output

if {$failures} {
  puts "FAIL $failures differences between the database and the specification's pinout"
  exit 1
}
puts "PINOUT $total pads, $signals signal pads, written to $::env(PINOUT_FILE)"
