# DECAP
# Decap goes in after the antenna repair, so the repair's diodes find free sites beside their gates.
source $::env(FLOW_DIR)/decap.tcl
global_connect
check_placement -verbose

# TIMING AT GLOBAL ROUTE
report_worst_slack -max
report_tns
report_worst_slack -min

# CONGESTION MAP
# The routing congestion heat map is written as a table and drawn as a picture beside the reports.
set congestion $::env(REPORTS_DIR)/congestion_map
if {[catch {gui::dump_heatmap Routing $congestion.csv} message]} {
  puts "Congestion map not written: $message"
} else {
  if {[catch {exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/heatmap_image.py $congestion.csv $congestion.png} message]} {
    puts "Congestion picture not drawn: $message"
  }
}
