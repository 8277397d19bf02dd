set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

foreach name {CHECK_ODB TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flow setting $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database at $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set side [um [$core dx]]
set height [um [$core dy]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# UTILIZATION
# The target holds for the design with its clock tree and repair, so on such a database the cells are
# counted as they stand. Before the tree, the synthesized area that sized the core (stored by
# core_size.tcl) is scaled by the flow's measured growth (CELL_GROWTH), which tells early whether the
# core will come out at the target.
set tolerance 1.0
set cell_area 0.0
set macro_area 0.0
set tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match clkbuf_* [$inst getName]]} { set tree 1 }
}
set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$tree} {
  set counted $cell_area
  set stage "after the tree and repair"
} elseif {$synthesized ne "NULL" && [info exists ::env(CELL_GROWTH)] && $::env(CELL_GROWTH) ne ""} {
  set counted [expr {[$synthesized getValue] * $::env(CELL_GROWTH)}]
  set stage [format "expected after the tree, synthesized cells %.0f um2 times %s" [$synthesized getValue] $::env(CELL_GROWTH)]
  puts [format "note: cells as placed now %.0f um2, %.2f%%" $cell_area [expr {100.0 * ($cell_area + $macro_area) / ($side * $height)}]]
} else {
  set stage ""
  fail "utilization can't be judged: the database has no clock tree, and its synthesized cell area or CELL_GROWTH is missing"
}
if {$stage ne ""} {
  puts "note: utilization is the standard-cell area (spares and antenna cells included, fill and decap left out) plus the macro area, over the whole core area"
  set utilization [expr {100.0 * ($counted + $macro_area) / ($side * $height)}]
  set target $::env(TARGET_UTILIZATION)
  set line [format "utilization %.2f%% %s (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um), target %s%% +- %.1f" \
    $utilization $stage $counted $macro_area $side $height $target $tolerance]
  # A listed utilization miss prints its figure and stays out of the failure count, and a listed
  # miss that passes fails, so the list is shortened once the figure is met.
  set listed [expr {[info exists ::env(FLOORPLAN_MISSES)] && [lsearch -exact $::env(FLOORPLAN_MISSES) utilization] >= 0}]
  if {abs($utilization - $target) <= $tolerance} {
    if {$listed} { fail "$line, but it is listed as a known miss" } else { pass $line }
  } elseif {$listed} {
    puts "FAIL $line (known miss)"
  } else {
    fail $line
  }
}
if {abs($side - $height) > 3.78} {
  fail [format "core is %.2f x %.2f um, not square within one row" $side $height]
}

# OUTLINE
# The die is the core plus the margin, pad, bond pad and seal-ring offset on every side, and a frozen
# core side is kept to whole rows and sites.
set before $failures
foreach name {CORE_MARGIN_UM IO_LENGTH IO_BONDPAD_SIZE IO_SEALRING_OFFSET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "flow setting $name is not set" }
}
if {$failures == $before} {
  set offset [expr {$::env(CORE_MARGIN_UM) + $::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  if {abs($core_x - $offset) > 0.005 || abs($core_y - $offset) > 0.005} {
    fail [format "core origin at %.3f %.3f um, planned %.3f" $core_x $core_y $offset]
  }
  if {abs($die_width - $die_height) > 0.005 || abs($die_width - (max($side, $height) + 2.0 * $offset)) > 0.005} {
    fail [format "die is %.3f x %.3f um, planned square at the core side plus %.3f on each side" $die_width $die_height $offset]
  }
  if {[info exists ::env(CORE_SIDE_UM)] && $::env(CORE_SIDE_UM) ne ""} {
    set frozen_width [expr {round($::env(CORE_SIDE_UM) / 0.48) * 0.48}]
    set frozen_height [expr {round($::env(CORE_SIDE_UM) / 3.78) * 3.78}]
    if {abs($side - $frozen_width) > 0.005 || abs($height - $frozen_height) > 0.005} {
      fail [format "core is %.2f x %.2f um, frozen at %.2f x %.2f" $side $height $frozen_width $frozen_height]
    }
  } else {
    puts "note: CORE_SIDE_UM is not set, so the core side is not frozen yet"
  }
}
if {$failures == $before} {
  pass [format "outline: core %.2f x %.2f um at %.3f %.3f, die %.3f um square" $side $height $core_x $core_y [um [$die dx]]]
}

# KEEP-OUT
set keepout [expr {$side / 8.0}]
set ko [list [expr {$core_x + $side - $keepout}] [expr {$core_y + $height - $keepout}] [expr {$core_x + $side}] [expr {$core_y + $height}]]
proc overlaps {box x1 y1 x2 y2} {
  lassign $box a1 b1 a2 b2
  return [expr {$x1 < $a2 && $x2 > $a1 && $y1 < $b2 && $y2 > $b1}]
}
proc covers {x1 y1 x2 y2 box} {
  lassign $box a1 b1 a2 b2
  set slack 0.01
  return [expr {$x1 <= $a1 + $slack && $y1 <= $b1 + $slack && $x2 >= $a2 - $slack && $y2 >= $b2 - $slack}]
}
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $ko [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    incr inside
    if {$inside <= 5} { puts "  [$inst getName] lies in the keep-out" }
  }
}
if {$inside} { fail "keep-out holds $inside instances" } else { pass [format "keep-out of %.2f um holds no instance" $keepout] }
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $ko [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
        incr straps
      }
    }
  }
}
if {$straps} { fail "keep-out holds $straps supply shapes" } else { pass "keep-out holds no supply shape" }
set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $ko]} {
    set hard 1
  }
}
if {$hard} { pass "keep-out is a hard placement blockage" } else { fail "keep-out has no hard placement blockage" }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $ko]} {
      set found 1
    }
  }
  if {!$found} { fail "keep-out has no routing obstruction on $layer" }
}

# PADS
# Edges as the plan's pad table gives them: the sample port west, SPI, interrupt and status east, clock,
# reset and test south, supplies by the edge in their names.
proc planned_edge {name} {
  if {[regexp {^pad_(vdd|vss|iovdd|iovss)_(north|south|east|west)} $name -> kind edge]} { return $edge }
  if {[regexp {^pad_smp_} $name]} { return west }
  if {[regexp {^pad_(spi_|irq$|sts_)} $name]} { return east }
  if {[regexp {^pad_(core_clk|rst_n|tst_)} $name]} { return south }
  return unknown
}
set die_side [um [$die dx]]
set before $failures
set pads 0
set pad_x [dict create]
set pad_y [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} continue
  incr pads
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  dict set pad_x $name $x
  dict set pad_y $name $y
  set distances [dict create west $x east [expr {$die_side - $x}] south $y north [expr {$die_side - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set wanted [planned_edge $name]
  if {![$inst isPlaced]} {
    fail "pad $name is not placed"
  } elseif {$edge ne $wanted} {
    fail "pad $name is on the $edge edge, planned $wanted"
  }
}
if {$pads != 68} { fail "$pads pads, planned 68" }
if {$failures == $before} { pass "68 pads, each on its planned edge" }

set west {}
foreach name [dict keys $pad_y] {
  if {[planned_edge $name] eq "west"} { lappend west [list $name [dict get $pad_y $name]] }
}
set west [lsort -real -index 1 $west]
set middle [lsearch -index 0 $west pad_smp_clk]
if {$middle < 0 || abs($middle - ([llength $west] - 1) / 2.0) > 1.0} {
  fail "pad_smp_clk is pad $middle of [llength $west] on the west edge, not in the middle"
}
set band_end [expr {$core_x + 2 * 784.48 + 200.0}]
foreach name {pad_core_clk pad_rst_n} {
  if {![dict exists $pad_x $name] || [dict get $pad_x $name] <= $band_end} {
    fail "$name is not east of the south window band"
  }
}

# MACROS
# Places and orientations from the plan: windows flush west in two bands, frame-buffer macros flush
# east across a 160 um channel at the centre.
proc planned_macro {name side height} {
  if {[regexp {win_ram([0-7])\y} $name -> k]} {
    set x [expr {$k % 2 ? 984.48 : 0.0}]
    set y [lindex [list [expr {$height - 191.34}] [expr {$height - 482.68}] 291.34 0.0] [expr {$k / 2}]]
    return [list RM_IHPSG13_1P_512x64_c2_bm_bist $x $y [expr {$k < 4 ? "R0" : "MX"}]]
  }
  if {[regexp {fb_ram([01])\y} $name -> k]} {
    set y [expr {$k ? $height / 2.0 + 80.0 : $height / 2.0 - 80.0 - 191.34}]
    return [list RM_IHPSG13_1P_512x32_c2_bm_bist [expr {$side - 416.64}] $y [expr {$k ? "R0" : "MX"}]]
  }
  return {}
}
set before $failures
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set plan [planned_macro $name $side $height]
  if {$plan eq ""} {
    fail "macro $name has no planned place"
    continue
  }
  lassign $plan master x y orient
  set box [$inst getBBox]
  set at_x [expr {[um [$box xMin]] - $core_x}]
  set at_y [expr {[um [$box yMin]] - $core_y}]
  if {[[$inst getMaster] getName] ne $master} {
    fail "macro $name is [[$inst getMaster] getName], planned $master"
  } elseif {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], planned $orient"
  } elseif {abs($at_x - $x) > 0.01 || abs($at_y - $y) > 0.01} {
    fail [format "macro %s at %.2f %.2f, planned %.2f %.2f" $name $at_x $at_y $x $y]
  } elseif {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
}
if {$macros != 10} { fail "$macros macros, planned 10" }
if {$failures == $before} { pass "10 macros at their planned places and orientations" }

# WINDOW PORTS
# Every cell of u_win_port<k> lies within 100 um of win_ram<k>'s pin edge, over the macro's width.
foreach inst [$block getInsts] {
  if {![regexp {win_ram([0-7])\y} [$inst getName] -> k] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [um [$box yMin]] : [um [$box yMax]]}]
  set inside 0
  set outside 0
  foreach cell [$block getInsts] {
    if {![string match "u_core.u_win_port$k.*" [$cell getName]]} continue
    set c [$cell getBBox]
    set x [expr {([um [$c xMin]] + [um [$c xMax]]) / 2.0}]
    set y [expr {([um [$c yMin]] + [um [$c yMax]]) / 2.0}]
    if {abs($y - $edge) <= 100.0 && $x >= [um [$box xMin]] && $x <= [um [$box xMax]]} { incr inside } else { incr outside }
  }
  if {$inside == 0 || $outside > 0} {
    fail "u_win_port$k has $outside of [expr {$inside + $outside}] cells away from the pin edge of [$inst getName]"
  } else {
    pass "u_win_port$k: $inside cells at the pin edge of [$inst getName]"
  }
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set clock_of_net [dict create]
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} { return none }
  if {![dict exists $::clock_of_net $net]} {
    dict set ::clock_of_net $net [trace_clock $net]
  }
  return [dict get $::clock_of_net $net]
}
proc trace_clock {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^pad_(core_clk|smp_clk|spi_sck)$} [$inst getName] -> clock]} { return $clock }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return none
}
# A flop's clock tree is the clock gate on its clock path, or free.
set tree_of_net [dict create]
proc tree_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {![dict exists $::tree_of_net $net]} {
    set tree free
    set trace $net
    while {$trace ne "NULL"} {
      set driver [driver_of $trace]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?lgcp} $master]} {
        set tree [$inst getName]
        break
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
      set trace [[$inst findITerm A] getNet]
    }
    dict set ::tree_of_net $net $tree
  }
  return [dict get $::tree_of_net $net]
}
# Repair may buffer a scan net, so a net is followed through the buffers that it feeds.
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found [$pin getNet] }
      }
    }
  }
  return $found
}
set chain_clocks {core_clk core_clk core_clk core_clk smp_clk spi_sck}
set on_chain [dict create]
# A chain ordered by location tree by tree averages about 40 um from flop to flop, since the context
# trees are sparse, and one that runs across the bands several hundred. A chain enters each clock tree
# once. Chained by location alone, 2,070 of the 2,145 scan links that kept hold buffers joined two
# trees (run scan_tree).
set max_link 50.0
for {set k 0} {$k < 6} {incr k} {
  set wanted [lindex $chain_clocks $k]
  set pad [$block findInst pad_tst_si_$k]
  set end [$block findInst pad_tst_so_$k]
  if {$pad eq "NULL" || $end eq "NULL"} {
    fail "chain $k has no tst_si or tst_so pad"
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set broken ""
  set wire 0
  set trees {}
  set reentered ""
  while {$net ne "NULL"} {
    set next {}
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
      }
    }
    if {[llength $next] > 1} {
      set broken "[[lindex $next 0] getName] and [expr {[llength $next] - 1}] other scan inputs share one net"
      break
    }
    if {$next eq ""} break
    if {[dict exists $on_chain $next]} {
      set broken "[$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain $next $k
    incr length
    if {$last ne ""} {
      lassign [$last getLocation] x1 y1
      lassign [$next getLocation] x2 y2
      incr wire [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set clock [clock_of $next]
    if {$clock ne $wanted} {
      set broken "[$next getName] is on $clock"
      break
    }
    set tree [tree_of $next]
    if {$tree ne [lindex $trees end]} {
      if {$tree in $trees && $reentered eq ""} {
        set reentered "[$next getName] comes back to the tree of $tree"
      }
      lappend trees $tree
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out_net [[$end findITerm c2p] getNet]
  set reached [expr {$last eq "" ? {} : [buffered_nets [[$last findITerm Q] getNet]]}]
  if {$broken ne ""} {
    fail "chain $k on $wanted: $broken"
  } elseif {$length == 0} {
    fail "chain $k on $wanted has no flops"
  } elseif {$out_net eq "NULL" || $out_net ni $reached} {
    fail "chain $k on $wanted does not reach pad_tst_so_$k"
  } elseif {[regexp {\.stage1_reg} [$last getName]]} {
    fail "chain $k ends on the synchroniser stage [$last getName]"
  } elseif {$reentered ne ""} {
    fail "chain $k on $wanted changes clock tree [expr {[llength $trees] - 1}] times: $reentered"
  } elseif {$wire / double($dbu) / $length > $max_link} {
    fail [format "chain %d on %s runs %.0f um between flops, %.0f um a flop, over %.0f for a chain by location" \
      $k $wanted [expr {$wire / double($dbu)}] [expr {$wire / double($dbu) / $length}] $max_link]
  } else {
    pass [format "chain %d on %s, %d flops, %.0f um between flops, %d %s, ends on %s" $k $wanted $length \
      [expr {$wire / double($dbu)}] [llength $trees] [expr {[llength $trees] == 1 ? "clock tree" : "clock trees"}] \
      [$last getName]]
  }
}
# Spare scan flops stay off the chains until an ECO uses them.
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] && $::env(SPARE_PATTERN) ne "" ? $::env(SPARE_PATTERN) : "spare_*"}]
set loose 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [dict exists $on_chain $inst]} continue
  if {[string match $spare_pattern [$inst getName]]} { incr spare_flops } else { incr loose }
}
if {$loose} { fail "$loose scan flops are on no chain" }
if {$spare_flops} { puts "note: $spare_flops spare scan flops ($spare_pattern) are on no chain" }
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} {
  puts "note: [llength $plain] flops have no scan flop, since no chain clock reaches them: [lrange $plain 0 4]"
}

# METAL5 STRAPS
# Metal5 straps run over the rows, and none in the two outer port channels or the frame-buffer
# channel, where the window buses leave on Metal5.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}
set boxes [dict create]
foreach name {win_ram0 win_ram1 win_ram2 win_ram4 win_ram6 win_ram7 fb_ram0 fb_ram1} {
  dict set boxes $name [macro_box "${name}\\y"]
}
if {[lsearch [dict values $boxes] {}] >= 0} {
  fail "the port channels can't be found, since a macro is missing"
} else {
  set port_channels [list \
    [list $core_x [lindex [dict get $boxes win_ram2] 3] [lindex [dict get $boxes win_ram1] 2] [lindex [dict get $boxes win_ram0] 1]] \
    [list $core_x [lindex [dict get $boxes win_ram6] 3] [lindex [dict get $boxes win_ram7] 2] [lindex [dict get $boxes win_ram4] 1]] \
    [list [lindex [dict get $boxes fb_ram0] 0] [lindex [dict get $boxes fb_ram0] 3] [expr {$core_x + $side}] [lindex [dict get $boxes fb_ram1] 1]]]
  set over_rows 0
  set in_channels 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        # A macro grid's straps reach 2 um past the macro into its halo, so a shape counts by its centre.
        set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
        set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
        set in_channel 0
        foreach channel $port_channels {
          lassign $channel x1 y1 x2 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { set in_channel 1 }
        }
        # Via stacks leave small DRCFILL patches on Metal5, which are no straps.
        if {[$shape getWireShapeType] ne "STRIPE"} continue
        if {$in_channel && $in_channels < 3} {
          puts [format "  %s Metal5 strap at %.2f %.2f %.2f %.2f" [$net getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
        if {$in_channel} { incr in_channels } else { incr over_rows }
      }
    }
  }
  if {$in_channels} { fail "$in_channels Metal5 supply straps in the port channels" }
  if {$over_rows == 0} { fail "no Metal5 supply strap outside the port channels" }
  if {$in_channels == 0 && $over_rows > 0} { pass "Metal5: $over_rows supply straps, none in the port channels" }
}

# ROUTING LAYERS
# Signals route on Metal1 to TopMetal1, and TopMetal2 carries supply only.
if {$::env(MAX_ROUTING_LAYER) ne "TopMetal1"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not TopMetal1"
}
if {$::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), outside Metal1 to TopMetal1"
}
set signal_tm2 0
set decoder [odb::dbWireDecoder]
set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_ops && [[$decoder getLayer] getName] eq "TopMetal2"} { incr signal_tm2 }
  }
}
if {$signal_tm2} { fail "$signal_tm2 signal shapes on TopMetal2" } else { pass "routing layers: signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), no signal on TopMetal2" }

# TM2.bR
# A TopMetal2 line wider than 5 um keeps 5 um to a neighbour that runs beside it for over 50 um.
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal2"} continue
      lappend lines [list [$net getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
}
set close 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $lines $i] net_a ax1 ay1 ax2 ay2
  set wide_a [expr {min($ax2 - $ax1, $ay2 - $ay1) > 5.0}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $lines $j] net_b bx1 by1 bx2 by2
    if {!$wide_a && min($bx2 - $bx1, $by2 - $by1) <= 5.0} continue
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x > 0 && $gap_y < 0} {
      set run [expr {-$gap_y}]
      set gap $gap_x
    } elseif {$gap_y > 0 && $gap_x < 0} {
      set run [expr {-$gap_x}]
      set gap $gap_y
    } else {
      continue
    }
    if {$run > 50.0 && $gap < 5.0} {
      incr close
      if {$close <= 5} {
        puts [format "  %s and %s TopMetal2 lines %.2f um apart over %.1f um at %.1f %.1f" $net_a $net_b $gap $run $ax1 $ay1]
      }
    }
  }
}
if {$close} { fail "$close TopMetal2 pairs break TM2.bR" } else { pass "TopMetal2: $count supply lines, none closer than 5 um beside a wide one over 50 um" }

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
