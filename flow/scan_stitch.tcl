set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain k runs from tst_si[k] to tst_so[k].
set ::chain_clocks {core_clk core_clk core_clk core_clk smp_clk spi_sck}
source $::env(FLOW_DIR)/clock_trace.tcl

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
set domain [dict create]
set tree [dict create]
foreach flop $flops {
  set clock [clock_of $flop]
  if {$clock eq ""} {
    utl::error FLW 40 "the clock of scan flop [$flop getName] reaches no clock pad"
  }
  dict set domain $flop $clock
  dict set tree $flop [tree_of $flop]
}

# SYNCHRONISER STAGES
# A synchroniser stage whose Q feeds only the D pin of a flop on the same clock is kept right ahead of
# it, so every stage but the last still feeds the next stage alone once the chain passes through it.
# Other pipelines are ordered by location alone, since a registered copy may lie across the chip.
set next [dict create]
set has_previous [dict create]
foreach flop $flops {
  if {![regexp {\.stage[0-9]+_reg} [$flop getName]]} continue
  set q_net [[$flop findITerm Q] getNet]
  set qn_net [[$flop findITerm Q_N] getNet]
  if {$q_net eq "NULL" || ($qn_net ne "NULL" && [llength [$qn_net getITerms]] > 1)} continue
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$q_net getBTerms]] > 0} continue
  set load [lindex $loads 0]
  set target [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $target]} continue
  if {[dict get $domain $target] ne [dict get $domain $flop] || $target eq $flop} continue
  if {[dict get $tree $target] ne [dict get $tree $flop]} continue
  dict set next $flop $target
  dict set has_previous $target 1
}

proc unit_from {head next} {
  set unit [list $head]
  set seen [dict create $head 1]
  while {[dict exists $next [lindex $unit end]]} {
    set following [dict get $next [lindex $unit end]]
    if {[dict exists $seen $following]} break
    dict set seen $following 1
    lappend unit $following
  }
  return $unit
}

set units [dict create]
set placed [dict create]
foreach flop $flops {
  if {[dict exists $has_previous $flop]} continue
  set unit [unit_from $flop $next]
  foreach member $unit { dict set placed $member 1 }
  dict lappend units [list {*}[dict get $domain $flop] [dict get $tree $flop]] $unit
}
foreach flop $flops {
  if {[dict exists $placed $flop]} continue
  set unit [unit_from $flop $next]
  foreach member $unit { dict set placed $member 1 }
  dict lappend units [list {*}[dict get $domain $flop] [dict get $tree $flop]] $unit
}

# ORDER WITHIN A TREE
# Each tree's units are ordered in a serpentine of bands from south to north. A band is 50 um high, or
# sqrt(3 A / n) for n flops spread over a box of area A, where the mean link of a serpentine is
# shortest. A context tree of 600 flops gets about 116 um, which took its mean link from 89 to 76 um
# on release 1.1's placement.
# The sort by x comes first and the stable sort by band second, since the reverse order put x first
# and ran every chain from south to north at each x (13.3 m of scan wire in run int_round6).
proc order_units {units} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  set count 0
  foreach unit $units {
    foreach flop $unit {
      set box [$flop getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMin])}]
      set y_max [expr {max($y_max, [$box yMin])}]
      incr count
    }
  }
  set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
  set band [expr {max(50 * $dbu, int(sqrt(3.0 * $area / $count)))}]
  set keyed {}
  foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $row $x $unit]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Slice k ends once the flops taken reach the k-th of the cumulative counts.
proc cut_units {ordered cuts} {
  set slices {}
  set slice {}
  set taken 0
  foreach unit $ordered {
    lappend slice $unit
    incr taken [llength $unit]
    if {[llength $slices] < [llength $cuts] - 1 && $taken >= [lindex $cuts [llength $slices]]} {
      lappend slices $slice
      set slice {}
    }
  }
  lappend slices $slice
  while {[llength $slices] < [llength $cuts]} { lappend slices {} }
  return $slices
}

# CHAINS BY TREE
# Every chain of a clock takes one slice of each of its trees, one tree after the other, so a scan bit
# changes tree only where a slice ends. Chained by location alone, 2,935 scan links between trees kept
# hold buffers after the tree (run clock_tree). Falling-edge trees come first, so a bit crosses
# between the two edges once, in the right direction. The largest tree comes last and fills each chain
# to its balanced length. Every other slice runs from north to south, so it starts near the end of the
# slice before it.
set chains [dict create]
foreach clock [lsort -unique $::chain_clocks] {
  set indices {}
  for {set k 0} {$k < 6} {incr k} {
    if {[lindex $::chain_clocks $k] eq $clock} { lappend indices $k }
  }
  set parts [llength $indices]

  set trees {}
  set total 0
  dict for {key tree_units} $units {
    lassign $key unit_clock inverted gate
    if {$unit_clock ne $clock} continue
    set size 0
    foreach unit $tree_units { incr size [llength $unit] }
    incr total $size
    lappend trees [list [expr {1 - $inverted}] $size $gate $tree_units]
  }
  if {$total < $parts} {
    utl::error FLW 41 "$clock has $total scan flops for $parts chains"
  }
  set trees [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $trees]]]

  # BALANCE
  set filled [lrepeat $parts 0]
  set position 0
  foreach item $trees {
    lassign $item edge size gate tree_units
    set cuts {}
    if {$position < [llength $trees] - 1} {
      for {set part 0} {$part < $parts} {incr part} {
        lappend cuts [expr {$size * ($part + 1) / $parts}]
      }
    } else {
      set cut 0
      for {set part 0} {$part < $parts} {incr part} {
        set room [expr {$total * ($part + 1) / $parts - $total * $part / $parts - [lindex $filled $part]}]
        if {$room < 0} {
          utl::error FLW 44 "$clock chain [lindex $indices $part] holds [expr {-$room}] flops over its share before its last tree"
        }
        incr cut $room
        lappend cuts $cut
      }
    }
    set part 0
    foreach slice [cut_units [order_units $tree_units] $cuts] {
      if {$position % 2} { set slice [lreverse $slice] }
      foreach unit $slice {
        dict lappend chains [lindex $indices $part] {*}$unit
        lset filled $part [expr {[lindex $filled $part] + [llength $unit]}]
      }
      incr part
    }
    incr position
  }
  puts "Scan trees of $clock: [join [lmap item $trees {format {%s %d} [lindex $item 2] [lindex $item 1]}] {, }]"
}

# STITCHING
proc output_net {flop index} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_${index}_[string map {. _ \\ {} [ _ ] _ $ _} [$flop getName]]"]
    $q connect $net
  }
  return $net
}

for {set k 0} {$k < 6} {incr k} {
  if {![dict exists $chains $k]} {
    utl::error FLW 42 "chain $k on [lindex $::chain_clocks $k] has no flops"
  }
  set members [dict get $chains $k]
  set scan_in [[$block findInst pad_tst_si_$k] findITerm p2c]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block tst_si_core_$k]
    $scan_in connect $net
  }
  foreach flop $members {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $net
    set net [output_net $flop $k]
  }

  # The RTL ties each scan output low until the chain is stitched.
  set scan_out [[$block findInst pad_tst_so_$k] findITerm c2p]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[driver_of $tie_net] getInst]
      if {[regexp {^sg13g2_tie} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $scan_out connect $net

  set last [lindex $members end]
  if {[regexp {u_sync[^.]*\.stage1} [$last getName]]} {
    utl::error FLW 43 "chain $k ends on the synchroniser stage [$last getName]"
  }
  set length 0
  set joins 0
  set previous [lindex $members 0]
  foreach flop [lrange $members 1 end] {
    lassign [$previous getLocation] x1 y1
    lassign [$flop getLocation] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {[dict get $tree $flop] ne [dict get $tree $previous]} { incr joins }
    set previous $flop
  }
  puts [format "Scan chain %d: %s, %d flops, from %s to %s, %.0f um between flops, %d links between trees" $k \
    [lindex $::chain_clocks $k] [llength $members] [[lindex $members 0] getName] [$last getName] \
    [expr {double($length) / $dbu}] $joins]
}
