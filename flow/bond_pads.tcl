# BOND PADS
# The floorplan places the platform's bond pad (IO_BONDPAD_NAME) against each I/O cell's pad pin. This
# stage puts the project's bond pad (BOND_PAD_NAME, flow/bond_pad.py) in its place on the final database,
# in the same orientation and with the same edge against the I/O cell, so that the extra height of its
# exit metal reaches further towards the seal ring. Each chip port's pin, a TopMetal2 box over its bond
# pad, is drawn again over the new outline. Nothing else in the database changes: the bond pads lie
# outside the core, their nets join the port to the I/O cell by abutment, and no wire reaches them.
# The stage writes 6_final.odb and 6_final.def again. A database that already holds the project's bond
# pads, and none of the platform's, passes through unchanged, and any other state fails the stage.
read_db $::env(RESULTS_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set old_name $::env(IO_BONDPAD_NAME)
set new_name $::env(BOND_PAD_NAME)
if {[$db findMaster $new_name] eq "NULL"} {
  read_lef $::env(BOND_PAD_DIR)/$new_name.lef
}
set new [$db findMaster $new_name]
if {$new eq "NULL"} {
  puts "BOND PADS FAIL no master $new_name"
  exit 1
}
set old [$db findMaster $old_name]
set die [$block getDieArea]
set extra [expr {[$new getHeight] - ($old eq "NULL" ? [$new getHeight] : [$old getHeight])}]
if {$old ne "NULL" && ([$new getWidth] != [$old getWidth] || $extra <= 0)} {
  puts "BOND PADS FAIL $new_name is not as wide as $old_name and taller"
  exit 1
}

set swapped 0
set kept 0
set failed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $new_name} {
    incr kept
    continue
  }
  if {$master_name ne $old_name} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  # The side of the die is the nearest die edge; the bond pad grows towards it and keeps its inner edge.
  set gaps [list [expr {$y0 - [$die yMin]}] south [expr {[$die yMax] - $y1}] north \
    [expr {$x0 - [$die xMin]}] west [expr {[$die xMax] - $x1}] east]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    south { set y0 [expr {$y0 - $extra}] }
    north { set y1 [expr {$y1 + $extra}] }
    west { set x0 [expr {$x0 - $extra}] }
    east { set x1 [expr {$x1 + $extra}] }
  }
  set iterm [$inst findITerm pad]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set orient [$inst getOrient]
  $inst setPlacementStatus PLACED
  if {![$inst swapMaster $new]} {
    puts "BOND PADS FAIL swap [$inst getName]"
    incr failed
    continue
  }
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x0 || [$box yMin] != $y0 || [$box xMax] != $x1 || [$box yMax] != $y1} {
    puts "BOND PADS FAIL [$inst getName] lies at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not $x0 $y0 $x1 $y1"
    incr failed
    continue
  }
  # The port's pin lay over the old outline; it is drawn again over the new one, on the same layer.
  set moved 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {[llength $boxes] != 1} continue
        set pin [lindex $boxes 0]
        if {[$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax] || [$pin yMin] < [$box yMin] || [$pin yMax] > [$box yMax]} continue
        set layer [$pin getTechLayer]
        $bpin setPlacementStatus NONE
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr moved
      }
    }
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0 && $moved != 1} {
    puts "BOND PADS FAIL [$inst getName]: $moved port pins over it, not one"
    incr failed
  }
  incr swapped
}
puts "bond pads: $swapped swapped to $new_name ([expr {$extra / double([$block getDbUnitsPerMicron])}] um further out), $kept already $new_name, $failed failed"
if {$failed > 0 || $swapped + $kept == 0 || ($swapped > 0 && $kept > 0)} {
  puts "BOND PADS FAIL"
  exit 1
}
# The final DEF leaves out the routing obstructions, as the flow's final report writes it.
if {$swapped > 0} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
}
exit 0
