source $::env(FLOW_DIR)/place_clamp.tcl

# SCAN CHAINS
# The chains are stitched on the final global placement, since the placement after them starts again
# from the centre and would scatter an order taken earlier. They follow the port fences, which spread
# the port cells along their macros' pin edges. Ordered before the fences, a chain through the north
# port channels came out at 53 um a flop against 44 um after them (run scan_tree).
source $::env(FLOW_DIR)/scan_stitch.tcl
