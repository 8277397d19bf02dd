set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {VIEWS_DIR VIEWS_CHECK VIEWS_LEFS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The views must stand alone, so nothing of the flow's or sign-off's environment is left to them.
foreach name {SIGNOFF_MODE SCAN_CONTROL_FREE SIGNOFF_CORNER} {
  unset -nocomplain ::env($name)
}

# Corner name, the pad library's corner, the SRAM's corner and the RC corner
set corners [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C max} \
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C nom} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C min}]
set modes [dict create func {0 0 0} shift {1 1 0} mbist {0 0 1}]

# Each view is read under a tee, and any warning that reading it gives fails the check, but for those
# that match one of the accepted patterns.
proc read_view {file command {accepted {}}} {
  if {![file exists $file]} {
    fail "no view $file"
    return
  }
  utl::teeStringBegin
  set status [catch {uplevel #0 $command} message]
  set output [utl::teeStringEnd]
  if {$status} {
    fail "[file tail $file] does not load: $message"
  }
  foreach line [split $output \n] {
    if {![regexp {^\[?(WARNING|ERROR)|^Warning:|^Error:} $line]} continue
    set known 0
    foreach pattern $accepted {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      fail "[file tail $file]: $line"
    }
  }
}

# Standard cells come from the flow's platform, which the chip was built and signed off with. The kit's
# own copy is a later revision.
proc read_kit_libraries {corners} {
  foreach corner $corners {
    lassign [dict get $::corners $corner] cell_corner pad_corner sram_corner
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty {*}$option $::libs/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
      read_liberty {*}$option $::libs/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
  }
}

# The views are read without a Liberty view of the bond pads, as they have no timing.
set bond_pads {{ORD-2011\] LEF master (bondpad_70x70|girder_bondpad) has no liberty cell}}

# KIT VIEWS
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

if {[dict exists $modes $check]} {
  set mode $check

  # STAND-ALONE SDC
  set sdc $views/girder_$mode.sdc
  if {[file exists $sdc]} {
    set input [open $sdc]
    set text [read $input]
    close $input
    foreach line [split $text \n] {
      if {[regexp {^\s*(source|read_sdc|include)\s|env\(|\$::} $line]} {
        fail "girder_$mode.sdc does not stand alone: $line"
      }
    }
    lassign [dict get $modes $mode] tst_mode tst_se tst_bist
    foreach port {tst_mode tst_se tst_bist} value [list $tst_mode $tst_se $tst_bist] {
      if {![regexp -line "^set_case_analysis $value \\\[get_ports \\{$port\\}\\\]\$" $text]} {
        fail "girder_$mode.sdc does not fix $port at $value"
      }
    }
  }

  # NETLIST, PARASITICS, CONSTRAINTS
  define_corners {*}[dict keys $corners]
  read_kit_libraries [dict keys $corners]
  read_view $views/girder.v [list read_verilog $views/girder.v]
  read_view $views/girder.v {link_design girder} $bond_pads
  dict for {corner names} $corners {
    set spef $views/girder_[lindex $names 3].spef
    read_view $spef [list read_spef -corner $corner $spef]
  }
  read_view $sdc [list read_sdc $sdc]
  if {$failures} {
    puts "FAIL the $mode views do not load"
    exit 1
  }

  # PARASITIC ANNOTATION
  # Every loaded net must carry parasitics, but for the nets from a pad to its port, which the bond pad
  # joins outside the routing.
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] 1
  }
  set unannotated 0
  set pad_nets 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string first / $name] < 0 || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin in {NULL {}}} {
      fail "unannotated driver $name is not in the netlist"
      continue
    }
    set net [$pin net]
    if {$net in {NULL {}}} continue
    if {[dict exists $ports [get_full_name $net]]} {
      incr pad_nets
      continue
    }
    if {[llength [sta::net_load_pins $net]] > 0} {
      incr unannotated
      if {$unannotated <= 10} {
        fail "net [get_full_name $net] has loads and no parasitics"
      }
    }
  }
  puts "VIEWS $mode: $unannotated loaded nets without parasitics, $pad_nets pad nets left out"

  # TIMING
  dict for {corner names} $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 5
    report_checks -corner $corner -path_delay min -format end -group_path_count 5
    puts [format "VIEWS %s %s setup_ns %.3f hold_ns %.3f" $mode $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3
  report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 3

  # CONSTRAINT COVERAGE
  # The spare flops' clock pins are tied off until an ECO takes them, so they are the only unclocked
  # register pins allowed.
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set unchecked [utl::teeStringEnd]
  set spare_clocks 0
  foreach line [split $unchecked \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} continue
    if {[regexp {^spare_\w+/CLK$} $line]} {
      incr spare_clocks
      continue
    }
    fail "check_setup in $mode: $line"
  }
  puts "VIEWS $mode: check_setup clean but for $spare_clocks spare flops' clock pins"

} elseif {$check eq "abstract"} {

  # POWER-AWARE NETLIST
  # The timer takes no supply pins, so the netlist is linked with STA-0201 (port not found) held back,
  # and every pin is then matched against its master's LEF: a signal pin, or a supply pin on its rail.
  # The SRAMs' VDDARRAY! is tied to VDD.
  read_kit_libraries slow
  suppress_message STA 201
  read_view $views/girder_pg.v [list read_verilog $views/girder_pg.v]
  read_view $views/girder_pg.v {link_design girder} $bond_pads
  unsuppress_message STA 201
  if {[$db getChip] eq "NULL"} {
    puts "FAIL girder_pg.v does not link"
    exit 1
  }
  set block [ord::get_db_block]
  set rails [dict create VDD VDD VDDARRAY VDD VSS VSS IOVDD IOVDD IOVSS IOVSS]
  set input [open $views/girder_pg.v]
  set supplies {}
  set signals {}
  set instances 0
  set supply_pins 0
  set supply_pads 0
  set master NULL
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      if {$direction eq "inout"} {
        lappend supplies $port
      } else {
        lappend signals $port
      }
      continue
    }
    if {[regexp {^\s*(module|wire|assign|endmodule)\M} $line]} continue
    if {[regexp {^\s*(\S+)\s+(\\\S+ |[^\s(]+)\s*\(} $line -> master_name inst_name]} {
      set master [$db findMaster $master_name]
      set inst_name [string trim $inst_name]
      set connected 0
      incr instances
      if {$master eq "NULL"} {
        fail "girder_pg.v: instance $inst_name of $master_name, which no LEF holds"
      } elseif {[$master getType] eq "PAD_POWER"} {
        incr supply_pads
      }
    }
    if {$master eq "NULL"} continue
    foreach {match pin net} [regexp -all -inline {\.(\\\S+ |\w+)\s*\(([^()]*)\)} $line] {
      set pin [string trim $pin]
      set net [string trim $net]
      set term [$master findMTerm [string trimleft $pin \\]]
      if {$term eq "NULL"} {
        fail "girder_pg.v: $inst_name has no pin $pin"
      } elseif {[$term getSigType] in {POWER GROUND}} {
        incr connected
        set rail [string toupper [string trimright [string trimleft $pin \\] !]]
        if {![dict exists $rails $rail] || [dict get $rails $rail] ne $net} {
          fail "girder_pg.v: supply pin $inst_name/$pin on $net"
        }
      }
    }
    if {[regexp {\);\s*$} $line]} {
      set needed [llength [lmap term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set term
      }]]
      if {$connected != $needed} {
        fail "girder_pg.v: $inst_name has $connected of its $needed supply pins connected"
      }
      incr supply_pins $connected
      set master NULL
    }
  }
  close $input
  set linked [llength [$block getInsts]]
  puts "VIEWS girder_pg.v: supply ports [lsort $supplies], $instances instances ($linked linked), $supply_pads supply pads, $supply_pins supply pins on their rails"
  if {[lsort $supplies] ne {IOVDD IOVSS VDD VSS}} {
    fail "girder_pg.v has the supply ports [lsort $supplies], not IOVDD IOVSS VDD VSS"
  }
  if {$supply_pads != 20} {
    fail "girder_pg.v has $supply_pads supply pads, not 20"
  }
  if {$instances != $linked} {
    fail "girder_pg.v: $instances instances read, $linked linked"
  }

  # LEF ABSTRACT
  read_view $views/girder.lef [list read_lef $views/girder.lef]
  set master [$db findMaster girder]
  if {$master eq "NULL"} {
    fail "girder.lef holds no macro girder"
  } else {
    set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]
    set pins [lmap pin [$master getMTerms] {
      if {[$pin getSigType] in {POWER GROUND}} continue
      $pin getName
    }]
    puts [format "VIEWS girder.lef: %.2f x %.2f um, %d signal pins" \
      [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [llength $pins]]
    set bits [llength [lmap port [$block getBTerms] {
      if {[$port getName] in $supplies} continue
      set port
    }]]
    if {[llength $pins] != $bits} {
      fail "girder.lef has [llength $pins] signal pins, and girder_pg.v $bits signal ports"
    }
  }

  # LIBERTY MODELS
  # A model written with several corners loaded takes the slow corner's clock-to-output, so each
  # corner's first clock-to-output table must differ and fall from slow to fast.
  set delays {}
  foreach corner [dict keys $corners] {
    set lib $views/girder_$corner.lib
    read_view $lib [list read_liberty $lib]
    set cell [get_lib_cells -quiet girder_$corner/girder]
    if {$cell eq ""} {
      fail "girder_$corner.lib holds no cell girder"
      continue
    }
    set ports [lmap port [get_lib_pins girder_$corner/girder/*] {get_full_name $port}]
    set ports [lsort [lmap port $ports {lindex [split $port /] end}]]
    set input [open $lib]
    set text [read $input]
    close $input
    if {![regexp {timing_type : rising_edge;.*?cell_rise\(\w+\) \{.*?values\("([0-9.]+)[,"]} $text -> delay]} {
      fail "girder_$corner.lib has no clock-to-output table"
      continue
    }
    lappend delays $delay
    puts "VIEWS girder_$corner.lib: [llength $ports] pins, first clock-to-output $delay ns"
  }
  if {[llength $delays] == 3 && !([lindex $delays 0] > [lindex $delays 1] && [lindex $delays 1] > [lindex $delays 2])} {
    fail "clock-to-output does not fall from slow to fast: $delays"
  }

} else {
  puts "FAIL VIEWS_CHECK is $check, not func, shift, mbist or abstract"
  exit 1
}

if {$failures} {
  puts "FAIL $failures problems in the $check views"
  exit 1
}
puts "VIEWS $check views read back"
