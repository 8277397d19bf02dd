The core_clk trunk
==================

A free register of ``core_clk`` is reached through 18 buffers after the pad, on release 1.1's tree and on the tree of run ``scan_tree`` alike. They are a repeater, one delay buffer of the balancer, two register-tree roots, 13 H-tree buffers and the leaf. All but the buf_8 leaf are buf_16, and on the release's tree 6 of the 13 H-tree buffers on this path drive a single load. We traced one such register (``u_win_port0.ram_din[12]``) from the pad at slow with placement parasitics, in a scratch timing session that read the arrival at each pin of the path (the script is not kept in the repository), and grouped its stages:

=========================================================  =========  =========
stages from the pad to ``u_win_port0.ram_din[12]/CLK``     slow (ns)  share
=========================================================  =========  =========
pad (its input at the SDC's 1 ns transition)               0.290
1.3 mm from the pad's core-side pin to the first repeater  0.261
repeater ``wire31126``, input slew 0.72 ns                 0.336
subtotal, the pad's drive                                  0.887      24%
the repeater's 1.1 mm net and the balancer's delay buffer  0.445      12%
register-tree roots ``clkbuf_regs_0`` and ``clkbuf_0``     0.380      10%
H-tree, 13 buf_16 at 200 um spacing                        1.761      47%
leaf buf_8 and its wire                                    0.290      8%
total                                                      3.763
=========================================================  =========  =========

The parts come from these settings and steps:

- The pad's core-side pin drives the first 1.3 mm alone. The tree builder's long-wire repair then puts one repeater in the 2.4 mm from the pad to the roots (``[INFO RSZ-0047] Found 2 long wires.``, ``[INFO RSZ-0048] Inserted 2 buffers in 2 nets.``), whose input sees 0.72 ns of slew at slow.
- ``CTS_BUF_DISTANCE`` of 200 um in flow/config.mk puts a repeater in every H-tree segment longer than that. The register tree of 9,839 sinks has 8 levels of branching, and with the repeaters a path through it counts 13 buffers. The tool reports ``[INFO CTS-0012] Minimum number of buffers in the clock path: 14.`` and ``Maximum ... 15.`` for the register tree, against 8 to 10 for each context tree below its gate and 10 to 11 for the lane's.
- The gated trees reach their registers through the gates' own tree of 9 sinks and the gate, so they come out shorter than the register tree. The balancer adds delay buffers to whichever side is early (``[INFO CTS-0036]  inserted 8 delay buffers``). On the release's tree seven of them stand ahead of the context gates and one ahead of the register tree.

Trials
------

Each trial built the tree again on the placement of ``scan_tree`` (its ``3_place.odb``), with ``make -f Makefile.flow cts cts-timing FLOW_VARIANT=... FLOW_ARGS="CTS_BUF_DISTANCE=N"`` on 4 threads (4 min 5 s to 4 min 54 s each). Runs ``clock_trunk`` and ``trunk_400_pads`` also had the pad drivers of flow/post_cts.tcl, a buf_16 at the core edge beside each clock pad's core-side pin. The flow of 49a25c9, which held 400 um and the pad drivers in its own settings, built the tree of ``trunk_400_pads`` again on the same placement without ``FLOW_ARGS`` and wrote the same database (``4_1_cts ... 5bacfd6655e191b2c55b`` in both logs) with the same slacks. A first trial at 400 um on the placement of ``scan_tree_first`` gave the same shape as ``trunk_400`` (insertion 3.101 to 3.451 ns at slow, 1,804 hold buffers).

Figures are from ``scripts/clock_tree_report.tcl`` and ``scripts/hold_report.tcl`` on placement parasitics, and from ``flow/mode_timing.tcl``. Insertion is least to most over the registers, with the spread in parentheses. A gated tree is given by its mean against the mean of the ungated registers, port registers included. The free band is the 5th to 95th percentile of the ungated registers' arrivals, which the clock tree report prints on its ``ungated`` line.

=======================================  ======================  ======================  ======================  ======================  ======================
figure                                   ``scan_tree``           ``clock_trunk``         ``trunk_300``           ``trunk_400``           ``trunk_400_pads``
=======================================  ======================  ======================  ======================  ======================  ======================
buffer spacing, pad drivers              200 um, no              200 um, yes             300 um, no              400 um, no              400 um, yes
register tree depth (``CTS-0012/13``)    14 to 15                14 to 15                10 to 11                7 to 8                  7 to 8
context trees below the gate             8 to 10                 8 to 10                 6 to 7                  5 to 6                  5 to 6
delay buffers of the balancer            8                       8                       7                       9                       9
buf_16 in the ``core_clk`` tree          1,231                   1,232                   1,050                   968                     969
``core_clk`` at slow                     3.522 to 3.861 (0.338)  3.426 to 3.764 (0.339)  3.201 to 3.529 (0.328)  3.090 to 3.464 (0.374)  2.992 to 3.365 (0.374)
mean at slow                             3.678                   3.581                   3.351                   3.275                   3.178
``core_clk`` at fast                     1.921 to 2.213 (0.292)  1.893 to 2.185 (0.292)  1.778 to 2.100 (0.322)  1.723 to 2.084 (0.360)  1.695 to 2.056 (0.361)
mean at fast                             2.054                   2.026                   1.930                   1.890                   1.863
free band, slow and fast                 0.132, 0.120            0.132, 0.120            0.158, 0.155            0.276, 0.254            0.276, 0.254
gated trees against free, slow           -0.111 to +0.012        -0.111 to +0.012        +0.027 to +0.060        +0.012 to +0.060        +0.013 to +0.061
gated trees against free, fast           -0.105 to +0.013        -0.105 to +0.013        -0.072 to +0.011        -0.058 to +0.064        -0.058 to +0.064
``smp_clk`` at slow                      1.047 to 1.131 (0.085)  1.008 to 1.092 (0.085)  1.060 to 1.182 (0.122)  1.067 to 1.214 (0.147)  1.031 to 1.178 (0.148)
``spi_sck`` at slow                      1.241 to 1.251          1.188 to 1.198          1.241 to 1.251          1.241 to 1.251          1.188 to 1.198
hold buffers                             1,589                   1,588                   1,613                   1,757                   1,754
hold buffer area                         25,948 um²              25,931 um²              26,340 um²              28,691 um²              28,642 um²
scan links with hold buffers, free tree  58                      58                      79                      191                     191
func setup at slow (TNS)                 -0.013 (-0.01)          -0.013 (-0.01)          -0.407 (-9.67)          +0.009                  +0.009
func hold at slow, fast                  +0.053, +0.050          +0.086, +0.050          +0.118, +0.050          +0.081, +0.050          +0.081, +0.050
shift setup at slow                      +1.017                  +0.967                  +1.017                  +1.017                  +0.967
shift hold at slow, fast                 +0.053, +0.050          +0.086, +0.050          +0.144, +0.050          +0.081, +0.050          +0.081, +0.050
=======================================  ======================  ======================  ======================  ======================  ======================

The mbist mode reads as func in every run, and setup at fast is +2.80 ns or more. ``check_floorplan`` counts 2,488,466 um² of cells after the tree of ``clock_trunk`` and 2,480,356 um² after that of ``trunk_400_pads``.

- The pad drivers take 0.10 ns off ``core_clk`` at slow and 0.03 ns at fast, 0.04 ns off ``smp_clk`` and 0.05 ns off ``spi_sck``, and change no figure of balance, since each is common to every sink of its clock. The shift mode's worst setup, from the ``spi_csn`` input into the SPI slave, falls by 0.05 ns because its capture clock arrives earlier.
- At 300 um repair left 28 endpoints failing setup, the worst -0.407 ns from ``u_sic_lane0.engine_setup`` into the engine's ``factor_*`` registers (15 levels). The same paths read +0.021 ns at 400 um and are not among the 20 worst at 200 um. We did not trace why the repair left them at 300 um.

On the global route
-------------------

The flow's global-route stage then ran on the trees of ``scan_tree``, ``clock_trunk`` and ``trunk_400_pads`` (``make -f Makefile.flow global-route``, 4 threads, 15 to 20 min each), against the stage log of ``s12a`` (8 threads). All three carry the chains of run ``scan_tree``. The route of ``trunk_400_pads`` ended:

::

   [INFO GRT-0018] Total wirelength: 12280500 um
   [INFO RSZ-0094] Found 303 endpoints with setup violations.
       final |       0 |     131 |       75 |      0 |    69 |    +0.0% |   -0.039 |       -0.1 |       -0.0 |      1 | u_core.g_sic_lane0.u_sic_lane0.u_res_dmd.fix_period\[18\]$_DFFE_PN0P_/D
   worst slack max -0.53
   tns max -11.59
   worst slack min 0.06

============================================  ========================  ========================  ========================  ========================
figure                                        ``s12a``                  ``scan_tree``             ``clock_trunk``           ``trunk_400_pads``
============================================  ========================  ========================  ========================  ========================
overflow                                      0                         0                         0                         0
wire length                                   12.24 m                   12.31 m                   12.29 m                   12.28 m
usage of Metal2, Metal3, Metal5               36.69, 29.56, 10.60%      36.73, 29.85, 10.80%      36.76, 29.80, 10.75%      36.87, 29.74, 10.86%
setup before repair                           -1.031 ns, 197 endpoints  -1.148 ns, 284 endpoints  -1.148 ns, 286 endpoints  -0.996 ns, 303 endpoints
setup at the end of the repair                -0.001 ns                 -0.040 ns                 -0.040 ns                 -0.039 ns
hold endpoints before repair, buffers added   26, 24                    6, 6                      5, 3                      9, 6
diodes inserted                               152                       202                       181                       152
setup (TNS) and hold after the stage          -0.30 (-5.67), +0.01 ns   -0.36 (-9.22), +0.03 ns   -0.43 (-10.62), +0.02 ns  -0.53 (-11.59), +0.06 ns
============================================  ========================  ========================  ========================  ========================

In every run the repair ends within 0.04 ns of zero on the residual demodulator's ``fix_period[18]``, and the stage's later steps (power recovery, incremental route, diodes and decap) take it down by 0.30 to 0.49 ns. The three runs on one placement differ by up to 0.17 ns there, so this figure is a weak guide to the tree. The release's ECO rounds closed its -0.30 ns to +0.081 ns.

Decision
--------

We took the pad drivers and kept 200 um. The pad drivers shorten the trunk without touching the balance. The 400 um tree brings every gated tree within 0.064 ns of the free registers at both corners, where the 200 um tree leaves two context trees 0.11 ns early at both, and it is 0.40 ns shorter at slow. It does not hold the balance of the free registers themselves, though. Their band doubled at both corners, the whole spread at fast grew from 0.292 to 0.360 ns, 168 more hold buffers came, and the spread of ``smp_clk`` nearly doubled, since the setting holds for every clock. Its setup after the global route was 0.10 ns worse than the 200 um tree's with the same pad drivers, which is within the spread of that figure. At 300 um repair failed setup after the tree.

Open and not checked
--------------------

- The taken flow (200 um with the pad drivers) was routed globally only. Its tree was judged on placement parasitics, and neither the clock nets on Metal4 and above nor sign-off's ``clocks`` group (clock-pin slew at typical, port skew) has seen it.
- Two context trees still arrive 0.11 ns before the free registers at both corners, as on the release.
- Setup after the global route of ``clock_trunk`` is -0.43 ns (TNS -10.62 ns) against the release's -0.30 ns (TNS -5.67 ns), and whether the ECO rounds close it is not known. Which paths hold that figure was not looked at.
- The causes of the wider free band at 400 um and of the 300 um setup miss were not traced, and no spacing between 200 and 300 um or between 300 and 400 um was tried.
