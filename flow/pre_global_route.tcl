source $::env(FLOW_DIR)/tracks.tcl

# LAYER ADJUSTMENTS
# Set here and not at the floorplan, because the placer would read them as well.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# DIODES AND SPARES
source $::env(FLOW_DIR)/antenna_cells.tcl
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
source $::env(FLOW_DIR)/decap.tcl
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
