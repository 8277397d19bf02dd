set block [ord::get_db_block]
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# LEAF BUFFERS FOR SINGLE REGISTERS
# The tree builder gives a cluster of one register no leaf buffer and hangs it on the branch net above,
# one stage early and at the end of a branch-long wire. On the routed chip of rt7's fix round such a
# clock pin (u_win_port0.skid_addr[1], 400 um from its buf_16) read 299.6 ps at typical. Every
# register on a net that also feeds tree buffers gets a leaf buffer of its own beside it.
set sink_buffer [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
set singles 0
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {![string match clkbuf_* $driver_name] || [string match clkbuf_leaf* $driver_name]} continue
  set registers {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {lgcp} $master]} { lappend registers $iterm }
    if {[regexp {^sg13g2_(buf|inv)} $master] && ![string match clkload* [$inst getName]]} { incr branches }
  }
  if {$branches == 0} continue
  foreach iterm $registers {
    set leaf [odb::dbInst_create $block $sink_buffer "clkbuf_single_$singles"]
    $leaf setLocation {*}[[$iterm getInst] getLocation]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block "clknet_single_$singles"]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    $iterm connect $leaf_net
    incr singles
  }
}
puts "Single registers: $singles given a leaf buffer of their own"

# SRAM CLOCK PINS
# Each macro's A_CLK and A_BIST_CLK join a copy of the leaf buffer of its A_DOUT capture registers,
# driven from the same net, so the read data leaves the macro on the edge that captures it. A buffer
# of its own keeps the leaf within the kit's fanout of 8. The copy stands at A_CLK, because the
# capture leaf can lie 350 to 980 um along the pin edge from it, and that wire behind a buf_8 left
# A_CLK up to 82 ps after its capture registers at slow on rt7's global route.
foreach {name pins} $::sram_clocks {
  set macro [$block findInst $name]
  set leaves [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set clock_net [[[$load getInst] findITerm CLK] getNet]
      if {$clock_net ne "NULL"} { dict incr leaves [$clock_net getName] }
    }
  }
  if {[dict size $leaves] == 0} {
    utl::error FLW 61 "no register captures A_DOUT of $name"
  }
  set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
  set driver [driver_iterm $leaf]
  set buffer [$driver getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    utl::error FLW 62 "the capture registers of $name are clocked by [$buffer getName], not a buffer"
  }
  set input [$buffer findITerm A]
  set clone [odb::dbInst_create $block [$buffer getMaster] "clkbuf_sram_[regsub -all {\W} $name _]"]
  set clock_pin [[$macro findITerm A_CLK] getBBox]
  $clone setLocation [$clock_pin xCenter] [$clock_pin yCenter]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [$input getNet]
  set net [odb::dbNet_create $block "clknet_sram_[regsub -all {\W} $name _]"]
  $net setSigType CLOCK
  [$clone findITerm X] connect $net
  foreach {pin old_net} $pins {
    [$macro findITerm $pin] connect $net
  }
  puts "SRAM clock: $name on a copy of [$buffer getName] beside [dict get $leaves [$leaf getName]] capture registers"
}

# CLOCK FANOUT
# On a small clock the tree builder can leave a net above the kit's fanout of 8 (the root of
# spi_sck drove 16 buffers). The sinks of such a net are split in x order under copies of its
# driver, so every sink of that net gains the same one stage.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks [list $iterm [lindex [[$iterm getInst] getLocation] 0]] }
  }
  if {[llength $sinks] <= 8} continue
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  if {$groups > 8} {
    utl::error FLW 63 "clock net [$net getName] has [llength $sinks] sinks, too many for one more stage"
  }
  set sinks [lsort -integer -index 1 $sinks]
  set buffer [$driver getInst]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set split [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$group"]
    set x 0
    set y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] member_x member_y
      set x [expr {$x + $member_x / [llength $members]}]
      set y [expr {$y + $member_y / [llength $members]}]
    }
    $split setLocation [expr {round($x)}] [expr {round($y)}]
    $split setPlacementStatus PLACED
    set split_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $split_net setSigType CLOCK
    [$split findITerm A] connect $net
    [$split findITerm X] connect $split_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $split_net
    }
  }
  puts "Clock fanout: [$net getName] had [llength $sinks] sinks, now $groups buffers"
}

# CLOCK PAD DRIVERS
# The pad's core-side pin drove the first 1.3 mm of the core_clk trunk alone. The tree builder's
# repeater at its end saw 0.72 ns of slew at slow, and the trunk took 0.60 ns from the pin to the
# repeater's output. Each clock pad gets a root-sized buffer at the core edge beside its pin, which
# took 0.10 ns off core_clk at slow (run clock_trunk). The buffer is common to every sink of its
# clock, so the balance of the tree does not change.
set root_buffer [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set core [$block getCoreArea]
foreach pad_name {pad_core_clk pad_smp_clk pad_spi_sck} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL" || [[$pad findITerm p2c] getNet] eq "NULL"} {
    utl::error FLW 65 "$pad_name is missing or drives no clock net"
  }
  set pin [$pad findITerm p2c]
  set net [$pin getNet]
  set box [$pin getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$root_buffer getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$root_buffer getHeight])}]
  set driver [odb::dbInst_create $block $root_buffer "clkbuf_pad_[regsub {^pad_} $pad_name {}]"]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block "[$net getName]_pad"]
  $pad_net setSigType CLOCK
  $pin disconnect
  $pin connect $pad_net
  [$driver findITerm A] connect $pad_net
  [$driver findITerm X] connect $net
  puts "Clock pad driver: [$driver getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um drives [$net getName]"
}
global_connect

# CLOCK ROUTING LAYERS
# Clock nets route on Metal4 and above. On Metal2 and Metal3 the global router took the branches into
# the outer port channels around the inner window rows, and on rt8's placement 364 registers of
# win_port0, 1, 6 and 7 ended 0.2 to 0.5 ns late (core_clk spread 0.66 ns at slow on that route,
# 0.36 ns with these layers). The database keeps the setting for the global route.
set top_layer [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -clock Metal4-$top_layer

# CLOCKED CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(GIRDER_SDC)
estimate_parasitics -placement

# TIMING REPAIR
# The repair sizes and buffers on an unlegalised placement. Legalising after the hold buffers moved
# 1,404 cells of the crowded centre 50 um and more, which took the live CORDIC from above -0.44 ns to
# -3.24 ns unseen (run int_round5), so the placement is legalised after each repair and setup is
# repaired once more on the legal placement.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement

# SCAN SHIFT REPAIR
# Scan shift runs spi_sck at 40 ns against the functional 50 ns with the same SPI pin budgets, so the
# path from spi_csn into the SPI slave's reset missed recovery in that mode alone (run int_round1). Its
# setup and recovery paths are repaired with the shift constraints, and the functional ones are read
# again for the hold repair.
set ::env(SIGNOFF_MODE) shift
set ::env(SCAN_CONTROL_FREE) 0
read_sdc $::env(GIRDER_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
unset_case_analysis [get_ports {tst_mode tst_se}]
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_CONTROL_FREE) 1
read_sdc $::env(GIRDER_SDC)
estimate_parasitics -placement

# Hold is repaired at both corners with its margin, even where setup fails.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
estimate_parasitics -placement

# A hold buffer can sit on a net that also carries a long path, such as the live demodulator's
# context read into its level offsets (run int_round7), so setup is repaired once more with every
# buffer kept, and hold after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
check_placement -verbose
