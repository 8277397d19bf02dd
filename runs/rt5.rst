Repair margins and the route's antenna repair
=============================================

Run ``rt5`` took the frozen RTL (88ec4ac) from synthesis through the clock tree and global routing with the flow changes of 08b564a and 24cc932, on the frozen outline (core 2,776.32 x 2,774.52 um). It was judged at the clock tree and at global routing, and was not detail-routed: run ``rt6`` followed it with the synthesis changes for the rtl check.

Cause
-----

The routed chip of run ``rt4`` missed setup by 2.06 ns on the crossbar's long nets, while the same database timed at -0.30 ns with placement estimates (run ``rt4``, runs/rt4.rst). Timing the routed database of ``rt4`` again in the flow, with placement estimates and then with sign-off's extracted slow corner, showed where the difference lies:

::

   placement estimates     setup -0.298 ns   (lane_rdata[47] to lane_rsp_data[47])
   sign-off's SPEF         setup -2.060 ns   TNS -19.77 ns (response_select[0] to lane_rsp_data[57])

   net driven by      estimate   extracted   pins
   fanout23436/X      0.268 pF   0.463 pF    8 loads over 845 x 362 um
   _199916_/Y         0.052 pF   0.166 pF    1 load, 302 um away
   _199918_/Y         0.141 pF   0.174 pF    1 load, 800 um away

Over a sample of 19,010 signal nets the extracted wire capacitance at slow (the rules' nominal value times 1.12) was 6% above the estimate for nets under 50 fF and 28 to 30% above it for larger nets, which are the long and branched ones. On such nets the repairs had left weak drivers: a nand3_1 with a 2.0 ns slew under the estimate, within the Liberty limit of 2.51 ns, so neither the slew repair nor the setup repair (at -0.30 ns) touched it. The routed wires then took these slews to 5.4 ns.

The same timing showed a second fault: tst_so[3] at -12.1 ns. The post-tree repair reads the SDC in shift mode and then in the functional mode with the scan controls free. The shift read leaves its 10 ns output budgets on the scan outputs, which the functional read only adds hold delays to, so the flow timed the scan outputs against the 8.333 ns period and spent its repairs on buf_16 chains to tst_so.

Fix
---

- Slew and capacitance are repaired to 50% and 75% of the Liberty limits (SLEW_MARGIN 50, CAP_MARGIN 25), at placement and again at global routing.
- Repair at global routing is on (SKIP_INCREMENTAL_REPAIR 0).
- In the flow's timing (scan controls free), setup to and from the scan ports is cut; sign-off's modes do not take that branch.
- The antenna repair at global routing is on, three rounds, and may end with congestion.
- A routed ECO stage (flow/eco.tcl, runs/eco_test.rst) repairs on extracted parasitics.

Results
-------

=============================  ===================================  ===================================
                               rt4 (88ec4ac, old settings)          rt5 (88ec4ac)
=============================  ===================================  ===================================
placement slew repair          n/a                                  13,360 buffers in 2,926 nets, +4.7% area, 18 minutes
setup repair after the tree    to -0.300 ns                         542 endpoints to +0.004 ns
hold buffers after the tree    n/a                                  6,186
utilization after the tree     n/a                                  51.70%
=============================  ===================================  ===================================

Timing after the tree, placement parasitics (``make -f Makefile.flow cts-timing``):

======  =====================  ==================
mode    setup WNS slow, fast   hold WNS slow, fast
======  =====================  ==================
func    +0.007, +2.832 ns      +0.087, +0.050 ns
shift   +0.889, +2.832 ns      +0.087, +0.050 ns
mbist   +0.007, +2.832 ns      +0.087, +0.050 ns
======  =====================  ==================

Global routing, first attempt: the antenna repair put in jumpers (738 violations to 318) and then diodes, eight of which found no legal site:

::

   [INFO GRT-0012] Found 738 antenna violations.
   [INFO GRT-0302] Inserted 673 jumpers for 483 nets.
   [INFO GRT-0012] Found 318 antenna violations.
   [INFO DPL-0035]  ANTENNA_15
   ...
   [ERROR DPL-0036] Detailed placement failed.

The port fences (exclusive regions along the window macros' pin edges) hold the cells whose gates need the diodes, and the decap cells had filled the free sites. The fences are now dissolved before global routing, once the port cells are placed, and decap goes in after the antenna repair (24cc932). Second attempt:

::

   Total          6653067       1345993           20.23%             0 /  0 /  0
   [INFO GRT-0012] Found 653 antenna violations.
   [INFO GRT-0302] Inserted 702 jumpers for 495 nets.
   [INFO GRT-0015] Inserted 714 diodes.
   [INFO GRT-0012] Found 53 antenna violations.
   ...
   [INFO GRT-0012] Found 2 antenna violations.
   worst slack max -0.02
   worst slack min -0.19

No overflow, two antenna violations left after three rounds (752 diodes), and setup at -0.02 ns on global-route parasitics with the scan controls free. Not run on this database: detailed routing, the final stage and sign-off.
