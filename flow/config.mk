export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = girder
export DESIGN_NICKNAME = girder
export PLATFORM = ihp-sg13g2

# DESIGN
DESIGN_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(if $(DESIGN_FILES),$(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES)),$(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/*.v))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/girder.sdc
export GIRDER_SDC = $(SDC_FILE)

# The flow times the functional mode with tst_mode and tst_se free, so that shift paths get hold repair.
export SIGNOFF_MODE = func
export SCAN_CONTROL_FREE = 1

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The project's bond pad has no TopVia2 under its opening (Pad.kR), and 7 um of exit metal between dfpad
# and its I/O cell (Pad.fR), which keeps the opening 15.1 um from the I/O cell's Activ (Pad.d1R). Its
# views are written whenever the flow reads this file, and a view that has not changed keeps its time.
# The floorplan places the platform's bond pad, and the stage bond-pads puts this one in its place on the
# final database (flow/bond_pads.tcl).
export BOND_PAD_DIR = $(or $(WORK_HOME),$(PROJECT_DIR)/build/flow)/bond_pad
BOND_PAD_VIEWS := $(shell $(PYTHON_EXE) $(FLOW_DIR)/bond_pad.py $(BOND_PAD_DIR) && echo written)
$(if $(BOND_PAD_VIEWS),,$(error flow/bond_pad.py wrote no views to $(BOND_PAD_DIR)))
export BOND_PAD_NAME = girder_bondpad
ADDITIONAL_LEFS += $(BOND_PAD_DIR)/girder_bondpad.lef
ADDITIONAL_GDS += $(BOND_PAD_DIR)/girder_bondpad.gds
export CORNERS = slow fast
# Pads and SRAMs are black boxes to the synthesis front end.
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Pads would otherwise serve ABC as buffers. The resizer's fanout trees of sg13g2_buf_1 took 0.6 to
# 0.7 ns a stage at the slow corner, and without it placement TNS halved (run repair_setup).
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_buf_1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl

# FLOORPLAN
export TARGET_UTILIZATION = 52
# Cell area after the clock tree and repair over the synthesized area as core_size.tcl counts it, 1.163
# in run b14 (2,532,692 over 2,177,953 um2), with the chains stitched tree by tree.
export CELL_GROWTH = 1.163
# The core side is fixed at RTL freeze: 52% of the routed chip of run rt4 (cells 2,647,522 um2 with
# spares and antenna cells, macros 1,360,259 um2).
export CORE_SIDE_UM ?= 2776.19
export CORE_MARGIN_UM = 73.12
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/core_size.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_channels.tcl
export DONT_BUFFER_PORTS = 1
export MACRO_PLACE_HALO = 20 2

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# The centre holds the live demodulator, the allocator and the crossbar. At 0.60 it had no room left
# for the growth from repair and the tree, and legalising the hold buffers moved cells there up to
# 115 um (run int_round5).
export PLACE_DENSITY = 0.50
# Placement is driven by wire length. Timing-driven placement took the placed chip's setup TNS at slow
# from -109.6 ns to -15.6 ns on the same netlist, for 3.5% more wire, but after the tree and its
# repairs that chip stood at -2.01 ns (TNS -23.7 ns) on the residual demodulator's level path, where a
# cell was legalised 355 um away and the setup repair strung 17 buffers, against +0.01 ns from the
# wire-length placement (run rt8).
export GPL_TIMING_DRIVEN = 0
# The placement optimizer after legalisation moves cells across the port fences (DPL-0008).
export ENABLE_DPO = 0

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too. Port budgets follow the built tree, so timing repair
# runs after the SDC is read again in the post-tree hook.
export CTS_CLUSTER_SIZE = 8
# Branch buffers stand 200 um apart. At 100 um the register tree was 20 to 21 buffers deep, and on
# rt7's placement 200 um took its mean insertion at slow from 4.16 to 3.64 ns with 435 fewer buffers.
# At 400 um the tree was 7 to 8 deep against 14 to 15 and 0.40 ns shorter at slow, but the free
# registers' own spread doubled, and setup after the global route came out 0.10 ns worse than at
# 200 um with the same pad drivers. At 300 um repair left the lane 0.41 ns short of setup after the
# tree (run clock_trunk).
export CTS_BUF_DISTANCE = 200
# Leaves span up to 100 um, since the gated context registers of u_live_dmd lie spread over the
# centre and gave clusters of under two flops at the default diameter.
export CTS_CLUSTER_DIAMETER = 100
# The tree builder takes the largest buffer of the list for the root, the branches and the leaves
# alike unless it is told otherwise. A leaf drives at most 8 registers within 100 um, so a buf_8 serves.
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUFFER = sg13g2_buf_16
export CTS_SINK_BUFFER = sg13g2_buf_8
# The stock script has no setting for the root and leaf buffers, and CTS_ARGS replaces all of its
# settings, so each one is repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) -sink_clustering_buffer $(CTS_SINK_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# REPAIR
# Slew and capacitance are repaired to half and three quarters of the Liberty limits. At the limits the
# crossbar's long nets kept drivers with 2 ns slews, which the routed wires took to 5.4 ns (run rt4).
export SLEW_MARGIN = 50
export CAP_MARGIN = 25
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# Setup repair covers every failing endpoint. On the worst path alone it left 9,132 endpoints failing,
# most of them behind fanout trees and long wires that sizing closes (run repair_setup).
export TNS_END_PERCENT = 100
# The stock reports take minutes a stage at this size, and place-timing reports each mode instead.
export SKIP_REPORT_METRICS ?= 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Slew, capacitance, setup and hold are repaired again on global-route parasitics. Repaired on placement
# estimates alone, the routed chip missed setup by 2.06 ns on long crossbar wires (run rt4).
export SKIP_INCREMENTAL_REPAIR ?= 0
# Crowding Metal2 slows detailed routing most, so the lower layers give up part of their tracks. With
# the scan chains along their bands, the placed chip of run int_round6 routed with no overflow at
# these settings, 11.5 m of wire, as it did at 0.3 on Metal2 and Metal3 alone.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
# Antennas are repaired on the global route with diodes alone, in three rounds, against half of each
# ratio limit (flow/antenna_cells.tcl).
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export ANTENNA_RATIO_MARGIN = 50
# Decap share of the row area, the keep-out rows included
export DECAP_SHARE_PCT = 5.6
# Spare groups, share of the logic instances and reach
export SPARE_SHARE_PCT = 2
export SPARE_PITCH_UM = 220
export SPARE_REACH_UM = 195

# DETAILED ROUTE
# No antenna repair in routing for now. After a clean detailed route (0 violations in 6 iterations),
# the repair's 668 diodes and the legalisation around them left 2,279 violations after eight more
# iterations (run rt3), so the antennas stay open and are counted at sign-off.
export MAX_REPAIR_ANTENNAS_ITER_DRT =
# Decap cells as fill break the kit's Metal1 spacing (M1.b), so the rows are filled with fill cells only.
# The wider fill cells carry more Activ and GatPoly, which the 800 um window over the process monitor's
# keep-out needs for the kit's Activ rule (AFil.g2 at 21.65% with the narrow ones, run rt4).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ROUTED ECO
# Repair on extracted parasitics aims below the limits, since rerouted nets change again. At 20% the
# detailed route of run rt6 took 10 pins over the slew limit (3.27 ns against 2.51 ns) and 12 over the
# capacitance limit, and setup repaired to +0.009 ns on the global route ended at -0.075 ns routed.
export ECO_SLEW_MARGIN = 40
export ECO_CAP_MARGIN = 35
export ECO_SETUP_MARGIN = 0.08
# Iterations of the detailed route of a round's changed nets before the whole chip is routed again from
# the kept global route (flow/eco_procs.tcl): rt7's rounds converged in three and five.
export ECO_DRT_ITERATIONS ?= 10
# Diodes in an ECO round, after its detailed route: the Makefile asks for them in the second and third
# rounds, with a margin on each ratio against the stricter deck.
export ECO_FIX_ANTENNAS ?= 0
export ECO_ANTENNA_MARGIN ?= 10
export ECO_ANTENNA_PASSES ?= 3
# Sizing by the extraction and buffers for the slew left, asked for by the third round only
export ECO_UPSIZE_MARGIN ?= 0
export ECO_UPSIZE_STAGE_NS ?= 0.25
export ECO_SLEW_LEFT ?= 0
