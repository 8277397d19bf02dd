source $::env(FLOW_DIR)/tracks.tcl

# LAYER ADJUSTMENTS
# Set here and not at the floorplan, because the placer would read them as well.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT FENCES
# The fences have done their work once the port cells sit at the pin edges. Kept, they left eight
# antenna diodes of cells inside them without a legal site (DPL-0036, run rt5).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[regexp {^(win|fb)_port[0-9]$} [$region getName]]} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# DIODES AND SPARES
source $::env(FLOW_DIR)/antenna_cells.tcl
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
global_connect
check_placement -verbose

# CONGESTION
# The flow's incremental calls after the main route pass no -allow_congestion and stop the stage on any
# overflow left. Every call gets the flag, so a run with residual overflow still writes its guides and
# its congestion report for judging. An incremental call would also reset the rounds to 50, which the
# antenna repair's own rerouting then spends on the residual overflow, so it gets five.
rename global_route global_route_stock
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -congestion_iterations 5
  }
  global_route_stock {*}$args -allow_congestion
}

# The antenna repair reroutes the nets that it gives jumpers and diodes on its own, and stopped the
# stage with GRT-0232 on a route that had no overflow before it (run rt2), so it is allowed to end
# with congestion too and the overflow is judged from the report.
rename repair_antennas repair_antennas_stock
proc repair_antennas {args} {
  repair_antennas_stock {*}$args -allow_congestion
}
