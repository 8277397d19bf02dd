# SCAN CHAINS
# The chains are stitched on the final global placement, since the placement after them starts again
# from the centre and would scatter an order taken earlier.
source $::env(FLOW_DIR)/scan_stitch.tcl

source $::env(FLOW_DIR)/place_clamp.tcl
