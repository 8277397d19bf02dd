# RUN-TIME LIBERTY FOR THE ECO
# Sign-off counts fanout with antenna diodes aside, and OpenSTA counts a diode's input as one load. On
# rt10's base route the sink diodes put 1,591 nets over the kit's fanout limit of 8 for OpenSTA and
# none for sign-off, and the ECO's repair_design buffered 1,799 nets for them. The ECO therefore reads
# a run-time copy of the standard-cell Liberty in which the diode's pin has a fanout load of 0, so that
# it counts fanout as sign-off does. Nothing else in the copy changes.
proc diode_fanout_copy {source} {
  set folder $::env(OBJECTS_DIR)/eco_lib
  file mkdir $folder
  set target $folder/[file tail $source]
  set input [open $source]
  set output [open $target w]
  set in_diode 0
  set edited 0
  while {[gets $input line] >= 0} {
    puts $output $line
    if {[string match "*cell (sg13g2_antennanp)*" $line]} { set in_diode 1 }
    if {$in_diode && [string match "*pin (A)*" $line]} {
      puts $output "      fanout_load : 0;"
      set in_diode 0
      incr edited
    }
  }
  close $input
  close $output
  if {$edited != 1} {
    utl::error FLW 74 "no pin A of sg13g2_antennanp in $source"
  }
  return $target
}

foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
  set files {}
  foreach file $::env($key) {
    if {[string match "*/sg13g2_stdcell_*.lib" $file]} {
      set file [diode_fanout_copy $file]
    }
    lappend files $file
  }
  set ::env($key) $files
}
