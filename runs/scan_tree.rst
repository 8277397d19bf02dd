Scan chains within one clock tree
=================================

Run ``scan_tree`` built the chip from synthesis to the clock tree in a work folder of its own, on 4 threads (``make -f Makefile.flow synth floorplan place cts cts-timing``). Synthesis and the floorplan ran on 151a9c2 and gave release 1.1's databases (the same hashes in the stage logs as the clean build ``s12a``). Placement and the tree ran on c12d0ae, which stitches the chains tree by tree (placement 18 min, tree 4 min 38 s). The release's own databases from ``s12a`` (``3_3_place_gp.odb`` and ``4_cts.odb``) were read as the baseline and not rebuilt.

Both trees were measured with the same scripts on placement parasitics: ``scripts/hold_report.tcl`` for the hold buffers and the pins that they serve, ``scripts/clock_tree_report.tcl`` at the slow and the fast corner, ``flow/mode_timing.tcl`` in every mode (``cts-timing``) and ``scripts/check_floorplan.tcl``.

Cause
-----

The stitch ordered each clock's flops by location alone. ``core_clk`` has ten clock trees: the free one (9,839 flops), the lane's behind its clock gate (4,384) and the eight context trees of ``u_live_dmd`` (600 each), whose flops are spread over the same 2.3 x 1.2 mm of the centre. A serpentine through that region steps from tree to tree on about half of its links. Each link is a bare wire from Q to the next flop's SCD, so wherever the capturing tree arrives later than the launching one at the fast corner, hold repair puts delay cells on the link. On the release's tree:

::

   hold buffers: 3630, 59276 um2
   hold buffers serving scan input:   2069
   hold buffers serving SRAM input:   1353
   scan links with hold buffers, context and context:     988
   scan links with hold buffers, context and free:        763
   scan links with hold buffers, free and lane:           315
   scan links with hold buffers, within free:              64

The floorplan check, given its new rule, finds the release's chains changing tree 333 to 2,835 times each:

::

   FAIL chain 0 on core_clk changes clock tree 2421 times: u_core.u_live_dmd.ctx_store\[2525\]$_DFF_P_ comes back to the tree of u_core.u_live_dmd.g_context\[4\].u_gate.u_cell
   FAIL chain 3 on core_clk changes clock tree 333 times: u_core.g_sic_lane0.u_sic_lane0.rq_valid$_DFF_PN0_ comes back to the tree of u_core.g_sic_lane0.u_sic_lane0.u_clock_gate.u_cell

Fix
---

- ``flow/clock_trace.tcl`` gives each flop its tree, the clock gate on its clock path or ``free``.
- ``flow/scan_stitch.tcl`` orders each tree on its own and gives every chain of a clock one slice of each tree in turn. The slices are cut so that the four ``core_clk`` chains come out equal, and the largest tree comes last to fill them. A chain therefore changes tree nine times, once at the end of each slice.
- A tree's bands are 50 um high, or sqrt(3A/n) where that is larger. The context trees get about 116 um, which on the release's placement took their mean link from 89 to 76 um.
- Every other slice runs north to south, so a slice starts near the end of the one before it.
- A synchroniser pair stays together only when both stages are on one tree. Every pair of this RTL is.
- ``flow/post_global_place.tcl`` stitches after the port fences, which move the window-port cells along their pin edges. The first pass (``scan_tree_first``, 6d92c6d) stitched before them, and its chain 3 failed the floorplan check at 53 um a flop. Stitched on the fenced positions of the same placement, chain 3 came to 44 um.
- ``scripts/check_floorplan.tcl`` fails a chain that comes back to a tree it has left. It failed on the release's chains as above and passes on this run's.

Results
-------

The hold buffers after the tree, by the pin that each chain of them serves:

================================================  ==================  ==================
figure                                            ``s12a``            ``scan_tree``
================================================  ==================  ==================
hold buffers (``RSZ-0032``, both passes)          3,630               1,589
hold buffer area                                  59,276 um²          25,948 um²
buffers on scan links                             2,069               60
buffers on SRAM inputs                            1,353               1,374
buffers on register D pins                        67                  86
buffers shared by several kinds of pin            133                 66
buffers on other gate inputs                      28                  21
scan links with hold buffers                      2,145               77
links between two context trees                   988                 0
links between a context tree and the free tree    763                 0
links between the free tree and the lane's        315                 0
links between a context tree and the lane's       4                   0
links within one tree                             64                  69
links from a ``tst_si`` pad                       11                  8
================================================  ==================  ==================

No link between two trees kept a hold buffer. The 69 links within one tree are 58 in the free tree and 11 in context trees. The SRAM inputs keep theirs, since the macros ask for up to 1.05 ns of input hold at slow.

The chains and their wire, measured by the floorplan check's walk on the global placement after the fences and on the tree:

===========================  ==============================  ==============================
chain                        ``s12a``                        ``scan_tree``
===========================  ==============================  ==============================
0, ``core_clk``              4,755 flops, 133 mm (28.1 um)   4,755 flops, 207 mm (43.6 um)
1, ``core_clk``              4,756 flops, 121 mm (25.4 um)   4,756 flops, 183 mm (38.5 um)
2, ``core_clk``              4,756 flops, 155 mm (32.6 um)   4,757 flops, 180 mm (37.9 um)
3, ``core_clk``              4,756 flops, 167 mm (35.1 um)   4,755 flops, 208 mm (43.8 um)
4, ``smp_clk``               269 flops, 7.3 mm               269 flops, 7.4 mm
5, ``spi_sck``               57 flops, 1.1 mm                57 flops, 1.1 mm
all chains, placed           0.585 m                         0.787 m
all chains, after the tree   0.595 m                         0.795 m
===========================  ==============================  ==============================

On ``s12a`` the check stops each ``core_clk`` chain at its tree rule, so those four were walked the same way in a scratch session. The stitch log of ``s12a`` gave 103 to 116 mm a chain, measured before the fences moved the port cells.

Timing after the tree (``cts-timing``, placement parasitics, slacks in ns):

=================================  ==========  ===============
mode and figure                    ``s12a``    ``scan_tree``
=================================  ==========  ===============
func, setup at slow (TNS)          +0.009      -0.013 (-0.01)
func, hold at slow                 +0.122      +0.053
func, hold at fast                 +0.050      +0.050
shift, setup at slow               +1.017      +1.017
shift, hold at slow                +0.135      +0.053
shift, hold at fast                +0.050      +0.050
every mode, setup at fast          +2.811      +2.811
=================================  ==========  ===============

The mbist mode reads as func in both.

The clock tree itself is unchanged. ``core_clk`` reads 3.511 to 3.863 ns at slow on ``s12a`` and 3.522 to 3.861 ns here, 1.910 to 2.216 and 1.921 to 2.213 ns at fast, and each gated tree's mean stays within 0.01 ns of the release's against the free registers.

Checks
------

``check_floorplan`` passes every item on this run's global placement, the database that CI checks:

::

   pass chain 0 on core_clk, 4755 flops, 207211 um between flops, 10 clock trees, ends on u_core.u_win_port7.ram_din\[63\]$_DFF_P_
   pass chain 3 on core_clk, 4755 flops, 208120 um between flops, 10 clock trees, ends on u_core.u_smp_rx.u_fifo.empty_select\[1\]$_DFF_PN1_

``signoff run --early`` on that placement passed lock, sdc, constrained and exceptions in every mode (SIGNOFF PARTIAL, 3 min 41 s, as CI runs it).

The stitch printed the same figures when its script ran alone on the first pass's global placement, so the order does not depend on the session.

``make scan-flush`` on a netlist of the tree of run ``clock_trunk`` (this placement and these chains, with the pad drivers of that run) passed. The netlist was written from its ``4_cts.odb`` in a scratch session with ``write_verilog``, physical-only cells left out as the final stage does for ``6_final.v``. The netlist of ``trunk_400_pads`` passed the same way.

::

   chain 2: 4757 flops, the stream leaves after exactly 4757 shift cycles
   SCAN PASS 6 chains flushed in 5013 shift cycles

Open and not checked
--------------------

- The func setup at slow is -0.013 ns after the tree, on one path of the lane's residual demodulator (``u_res_dmd.edge_held[1]`` to ``fix_period[18]``, 42 levels), where the release read +0.009 ns. The logic is the release's, and we did not trace how the new scan nets moved this path. The repair at global routing and the ECO rounds, which closed the release at +0.081 ns, were not run.
- The scan wire grew by 0.2 m, most of it in the context trees in the crowded centre. The global route of this run's tree (``make -f Makefile.flow global-route``, 19 min 48 s) had no overflow and 12.31 m of wire against the release's 12.24 m, with usage up by 0.3 points at most on any layer. Its detailed route is not known.
- Setup after that global-route stage is -0.36 ns (TNS -9.22 ns) against the release's -0.30 ns (TNS -5.67 ns) at the same stage. Its repair ended at -0.040 ns on ``fix_period[18]``, the path above, and the stage's later steps took it further down, as they did on the release. The ECO rounds that closed the release were not run.
- The utilization after the tree reads 49.96% and fails ``check_floorplan`` (52% +- 1.0), as the release's tree does at 50.40%. The routed release was at 52.58%, so the 33,300 um² of hold buffers saved would leave the routed chip near 52.1%.
- The chain lengths now differ by up to two flops (4,755 to 4,757), since a synchroniser pair is not split between slices.
- The flow was not run twice from synthesis, so its repeatability rests on the stitch's own run and on the tree stage of run ``trunk_400_pads``, which gave the same database twice.
- Not run: the detailed route, the ECO rounds, sign-off, the clock report on a route and the gate-level simulation of the bench.
