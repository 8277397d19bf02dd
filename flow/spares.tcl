# SPARE GROUPS
# Groups stand on a square grid over the core. A node that falls on a macro or the keep-out moves to
# the nearest row, and groups are added where a row location is still farther than the reach from
# every group. Each group's size then brings the spares to their share of the instances.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]

# Row segments outside the hard placement blockages (the keep-out)
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set segments [list [list [$box xMin] [$box xMax]]]
  foreach cut $blocked {
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} continue
    set kept {}
    foreach segment $segments {
      lassign $segment x1 x2
      if {[$cut xMin] > $x1} { lappend kept [list $x1 [expr {min($x2, [$cut xMin])}]] }
      if {[$cut xMax] < $x2} { lappend kept [list [expr {max($x1, [$cut xMax])}] $x2] }
    }
    set segments $kept
  }
  foreach segment $segments {
    lassign $segment x1 x2
    if {$x2 - $x1 > 40 * $dbu} { lappend rows [list $x1 [$box yMin] $x2 [$box yMax]] }
  }
}

proc nearest_row_point {rows x y} {
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    set px [expr {min(max($x, $x1), $x2 - 20000)}]
    set py [expr {($y1 + $y2) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Grid nodes
set groups {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend groups [nearest_row_point $rows $x $y]
  }
}
set groups [lsort -unique $groups]
set grid_groups [llength $groups]

# Reach, sampled along every fifth row every 10 um
# With add set, a group is added at the first sample found beyond the reach, and the pass goes on.
proc farthest_sample {rows groups_name step reach add} {
  upvar $groups_name groups
  set worst {0 0 0}
  for {set index 0} {$index < [llength $rows]} {incr index 5} {
    lassign [lindex $rows $index] x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    for {set x $x1} {$x <= $x2} {incr x $step} {
      set nearest inf
      foreach group $groups {
        lassign $group gx gy
        set distance [expr {hypot($gx - $x, $gy - $y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$add && $nearest > $reach} {
        lappend groups [nearest_row_point $rows $x $y]
        set nearest 0
      }
      if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
    }
  }
  return $worst
}
farthest_sample $rows groups [expr {10 * $dbu}] $reach 1
lassign [farthest_sample $rows groups [expr {10 * $dbu}] $reach 0] distance x y
puts [format "Spare groups: %d on the grid, %d added, farthest sampled row location %.1f um at (%.1f, %.1f)" \
  $grid_groups [expr {[llength $groups] - $grid_groups}] [expr {$distance / $dbu}] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Group contents
set logic 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr logic }
}
set gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1}
set flop sg13g2_sdfrbp_1
set target [expr {$logic * $::env(SPARE_SHARE_PCT) / 100.0}]
set per_group [expr {$target / [llength $groups]}]
set sets [expr {max(1, int(($per_group - 1) / [llength $gates]))}]
set flops [expr {max(1, round($per_group - $sets * [llength $gates]))}]
set members [concat [lrepeat $sets {*}$gates] [lrepeat $flops $flop]]

# Placement and ties
# Each input is tied low, eight inputs to a tie cell at most, because the kit's fanout limit is 8.
set tie [[ord::get_db] findMaster sg13g2_tielo]
set spares 0
set index 0
set held {}
foreach group $groups {
  lassign $group x y
  set loads {}
  foreach name $members {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] "spare_${index}_$spares"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$name ne $flop} { lappend held $inst }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    incr spares
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set tie_inst [odb::dbInst_create $block $tie "spare_${index}_tie$first"]
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    lappend held $tie_inst
    set net [odb::dbNet_create $block "spare_${index}_low$first"]
    [$tie_inst findITerm L_LO] connect $net
    foreach iterm [lrange $loads $first [expr {$first + 7}]] {
      $iterm connect $net
    }
  }
  incr index
}
# Flops stay free, since a dont_touch flop stops the clock tree builder in a later rebuild. The held
# cells' supply pins are joined first, because global_connect leaves dont_touch instances alone (6,384
# spare supply pins were on no net in run rt4).
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach inst $held {
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $vdd }
      GROUND { $iterm connect $vss }
    }
  }
  $inst setDoNotTouch 1
}
puts [format "Spare cells: %d in %d groups of %d (%.2f%% of %d logic instances)" \
  $spares [llength $groups] [llength $members] [expr {100.0 * $spares / $logic}] $logic]
