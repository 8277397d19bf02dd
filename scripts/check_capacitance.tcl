set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SDC CHECK_SPEF_OUT CHECK_EXEMPT} {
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

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(CHECK_SDC) { source $sdc }

# PARASITICS
# The timer sees an extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(CHECK_SPEF_OUT)
read_spef $::env(CHECK_SPEF_OUT)

# CAPACITANCE LIMITS
# Sign-off's capacitance items are per mode and corner, so its pending row for the spi_miso pad would
# also hide any other pin. Every core pin over its Liberty limit fails here. A pad's board-facing pin
# (pad) carries the SDC's board load and is held to its tables' range by sign-off alone.
set report_file $::env(CHECK_SPEF_OUT).violators
sta::redirect_file_begin $report_file
report_check_types -max_capacitance -violators
sta::redirect_file_end
set channel [open $report_file]
set report [read $channel]
close $channel
set over 0
set exempt_seen 0
foreach line [split $report "\n"] {
  if {![regexp {VIOLATED} $line]} { continue }
  if {![regexp {^\s*(\S+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\(VIOLATED\)} $line -> pin limit load slack]} {
    fail "unparsed line: $line"
    continue
  }
  incr over
  if {$pin eq $::env(CHECK_EXEMPT)} {
    set exempt_seen 1
    puts "exempt $pin: load $load against $limit"
  } elseif {[regexp {^pad_[^/]*/pad$} $pin]} {
    puts "board pin $pin: load $load, left to sign-off's table range"
  } else {
    fail "$pin at $corner: load $load against $limit"
  }
}
puts "capacitance at $corner ($cell_corner), mode func: $over pins over their limit, exempt pin [expr {$exempt_seen ? {among them} : {not among them}}]"
exit [expr {$failures > 0}]
