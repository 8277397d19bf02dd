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
foreach flop $flops {
  set clock [clock_of $flop]
  if {$clock eq ""} {
    utl::error FLW 40 "the clock of scan flop [$flop getName] reaches no clock pad"
  }
  dict set domain $flop $clock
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
  dict lappend units [dict get $domain $flop] $unit
}
foreach flop $flops {
  if {[dict exists $placed $flop]} continue
  set unit [unit_from $flop $next]
  foreach member $unit { dict set placed $member 1 }
  dict lappend units [dict get $domain $flop] $unit
}

# ORDER BY LOCATION
# Units are ordered in a serpentine of 50 um bands from south to north. Falling-edge flops come first in
# a chain, so a bit crosses between the two edges once, in the right direction. The sort by x comes
# first and the stable sort by band second, since the reverse order put x first and ran every chain
# from south to north at each x (13.3 m of scan wire in run int_round6).
set band [expr {50 * $dbu}]
proc order_units {keyed} {
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

set chains [dict create]
foreach clock [lsort -unique $::chain_clocks] {
  set keyed {}
  foreach inverted {1 0} {
    if {![dict exists $units [list $clock $inverted]]} continue
    foreach unit [dict get $units [list $clock $inverted]] {
      set box [[lindex $unit 0] getBBox]
      set row [expr {[$box yMin] / $band}]
      set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
      lappend keyed [list [expr {(1 - $inverted) * 1000000 + $row}] $x $unit]
    }
  }
  set ordered [order_units $keyed]
  set total 0
  foreach unit $ordered { incr total [llength $unit] }

  # BALANCE
  set indices {}
  for {set k 0} {$k < 6} {incr k} {
    if {[lindex $::chain_clocks $k] eq $clock} { lappend indices $k }
  }
  if {$total < [llength $indices]} {
    utl::error FLW 41 "$clock has $total scan flops for [llength $indices] chains"
  }
  set count 0
  set part 0
  foreach unit $ordered {
    set k [lindex $indices $part]
    dict lappend chains $k {*}$unit
    incr count [llength $unit]
    if {$part < [llength $indices] - 1 && $count >= $total * ($part + 1) / [llength $indices]} {
      incr part
    }
  }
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
  set previous [lindex $members 0]
  foreach flop [lrange $members 1 end] {
    lassign [$previous getLocation] x1 y1
    lassign [$flop getLocation] x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set previous $flop
  }
  puts [format "Scan chain %d: %s, %d flops, from %s to %s, %.0f um between flops" $k [lindex $::chain_clocks $k] \
    [llength $members] [[lindex $members 0] getName] [$last getName] [expr {double($length) / $dbu}]]
}
