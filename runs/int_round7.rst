Scan chains along their bands
=============================

This run repeated run ``int_round6`` on commit ba7d48c from the floorplan database, with the stitch's sort corrected (commit d00f2d2), through placement and the tree (``make -f Makefile.flow place cts cts-timing``, 5 threads). A scratch global route of its placed database (3_place.odb, no tree, spares or decap, 15 rounds) then compared three sets of layer adjustments.

The chains now run along their 50 um bands:

::

   Scan chain 0: core_clk, 4625 flops, from u_core.u_live_dmd.ctx_store\[611\]$_DFF_P_ to u_core.u_live_dmd.r_edge_down\[11\]$_DFF_P_, 106506 um between flops
   Scan chain 4: smp_clk, 269 flops, from u_core.u_smp_rx.beat_data\[0\]$_DFF_P_ to u_core.u_smp_rx.beat_data\[9\]$_DFF_P_, 6803 um between flops
   MODE_TIMING mode=func corner=slow clocks=propagated setup_wns_ns=-0.273 setup_tns_ns=-0.27 hold_wns_ns=0.137 hold_tns_ns=0.00
   MODE_TIMING mode=func corner=fast clocks=propagated setup_wns_ns=2.591 setup_tns_ns=0.00 hold_wns_ns=0.023 hold_tns_ns=0.00
   MODE_TIMING mode=shift corner=slow clocks=propagated setup_wns_ns=0.255 setup_tns_ns=0.00 hold_wns_ns=0.137 hold_tns_ns=0.00

=============================  =================  =================  ==================
figure                         ``int_round5``     ``int_round6``     this run
=============================  =================  =================  ==================
scan wire between flops        6.75 m             13.26 m            0.44 m
func and mbist setup WNS       -3.24 ns           -0.58 ns           -0.27 ns
func setup TNS                 -82.0 ns           -1.94 ns           -0.27 ns
shift setup WNS                +0.260 ns          +0.264 ns          +0.255 ns
hold WNS, slow/fast            +0.041/+0.038 ns   +0.058/-0.004 ns   +0.137/+0.023 ns
cells after the tree           140,961            130,580            130,490
=============================  =================  =================  ==================

The one failing path is the live demodulator's context read into a tail flag (``g_read[36].select[2]`` to ``r_search_tail``, 21 levels). The setup repair had ended at +0.004 ns, and the hold repair (5,268 buffers) then buffered the read mux's outputs, which also carry this path. Every mode is within the trial netlist's -0.42 ns, and ``signoff run --early`` on the placed database (3_3_place_gp.odb) passes sdc and constrained.

Global route of the placed database:

======================================  ===========  ==========  =========
adjustment Metal2/Metal3/Metal4/Metal5  overflow     wire        runtime
======================================  ===========  ==========  =========
0.3 / 0.3 / 0 / 0                       0            11.24 m     3 min
0.5 / 0.4 / 0.1 / 0.1                   0            11.43 m     3 min
0.65 / 0.5 / 0.15 / 0.15                0            11.52 m     3.5 min
======================================  ===========  ==========  =========

Against 632 overflowed gcells and 25.9 m of wire in run ``route_gap``, the chip routes globally with no overflow at any of the three, so the route stage takes the last, which leaves Metal2 the most room for detailed routing.
