Legal placement between repairs, lower density and scan chains on the final placement
=====================================================================================

Run ``int_round5`` ended at -3.24 ns on the live CORDIC, a path that the setup repair had not shown failing. We compared its placed database (3_place.odb) with the database after the tree (4_cts.odb) of the same run, instance by instance, and took the tree database through the flow's global router (run ``rt1``, 10 threads, commit 521430e's netlist).

What the comparison showed
--------------------------

The detailed placement after the hold repair moved 1,404 cells by 50 um or more, all of them in a strip of about 600 by 200 um above the southern window band (x 1,400 to 2,000 um, y 900 to 1,000 um). The CORDIC's cells were among them (one nand2 moved 115 um). The repair had sized and buffered on a placement that was not legal, with the centre packed to the target density of 0.60 and no room for the growth that repair and the tree bring.

::

   moved     0-5 um   5-20 um   20-50 um   50-100 um   100 um and more
   cells    116,069     8,633      1,106       1,112               292

The global route of the tree database overflowed 5,123 gcells, against 632 on the placed database of run ``route_gap``:

::

   Metal2         1517835        752475           49.58%             1 /  4 / 506
   Metal3         1859246        879487           47.30%             3 /  1 / 1655
   Metal4         2291844        992023           43.28%             1 /  7 / 1020
   Metal5         2753418        675248           24.52%             4 /  1 / 1719
   TopMetal1       515582        135731           26.33%             1 /  3 / 223
   Total          8937925       3434964           38.43%            10 / 16 / 5123
   [INFO GRT-0018] Total wirelength: 29154268 um

Two thirds of the overflowed gcells had no capacity at all. They lay west of the core, between the ring and the pads, on nets that joined a window port's scan flop in the southern band to a buffer 1,760 um north. The scan links (from each scan flop's SCD pin back through buffers to the flop before it) came to 6.75 m of the 29.2 m of wire, with 4,110 links of 500 um and more. The rest of the overflow lay in the crowded strip above (1,500 gcells, vertical) and at the band ends (x about 2,000 um).

Three causes were found in the stitch script. It ordered the chains after the placement without IOs, and the flow's global placement then started again from the centre. It kept every flop whose output fed one D pin ahead of that flop, which strings registered copies across the chip together. And its sort put x ahead of the band, so each chain ran from south to north at every x.

Fixes
-----

- The placement is legalised after each setup repair, and setup is repaired once more on the legal placement before the hold repair (flow/post_cts.tcl).
- The target density is 0.50 in place of 0.60.
- The chains are stitched after the final global placement (flow/post_global_place.tcl), only synchroniser stages are kept together, and the order is by band and then by x (commit d00f2d2; the first run below still had the reversed sort).

Result on ba7d48c
-----------------

This run took commit ba7d48c with the first two fixes and the stitch on the final placement (before the sort was corrected) from synthesis through the tree (``make -f Makefile.flow synth floorplan place cts cts-timing``, 5 threads).

::

   [INFO RSZ-0094] Found 1774 endpoints with setup violations.
       final |       1 |     255 |       83 |      0 |    38 |    +0.1% |    0.002 |        0.0 |        0.0 |      0 | u_core.g_sic_lane0.u_sic_lane0.u_res_dmd.u_ted.b_product\[25\]$_DFF_P_/D
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 3035 hold buffers.
   MODE_TIMING mode=func corner=slow clocks=propagated setup_wns_ns=-0.583 setup_tns_ns=-1.94 hold_wns_ns=0.058 hold_tns_ns=0.00
   MODE_TIMING mode=func corner=fast clocks=propagated setup_wns_ns=2.584 setup_tns_ns=0.00 hold_wns_ns=-0.004 hold_tns_ns=-0.00
   MODE_TIMING mode=shift corner=slow clocks=propagated setup_wns_ns=0.264 setup_tns_ns=0.00 hold_wns_ns=0.198 hold_tns_ns=0.00

=========================  ==================  ==================
figure                     ``int_round5``      this run
=========================  ==================  ==================
func and mbist setup WNS   -3.24 ns            -0.58 ns
func setup TNS             -82.0 ns            -1.94 ns
shift setup WNS            +0.260 ns           +0.264 ns
hold WNS, slow/fast        +0.041/+0.038 ns    +0.058/-0.004 ns
cells moved 50 um or more  1,404               123
hold buffers               5,150               3,035
cells after the tree       140,961             130,580
placement to tree          about 75 min        about 25 min
scan wire between flops    6.75 m              13.26 m
=========================  ==================  ==================

Only one pair of units still fails: the residual demodulator's late chip decision (``ted_value``) into its timing detector's product (``u_ted.b_product[25]``), 38 levels. The hold repair put a 0.65 ns delay cell on the decision flop's output, because the product's low bits are a short path from it, and the cell delays the long path to the high bits too. Commit 66325a2 gives the decision four kept copies, each selecting a quarter of the operand. The fast corner misses hold by 4 ps.

The scan wire doubled because the stitch's sort was still reversed, and the tree database of this run is therefore not routed. Not run: routing and every check after the tree.
