Run r18: main's RTL from an empty build folder
==============================================

Run r18 is ``make signoff SIGNOFF_THREADS=6 FLOW_THREADS=8`` on a clean clone of d5d3927 with the lock beside it and an empty build folder, from 14:22 to about 19:50 UTC. It lays out the RTL with the handover mend (a preempted telegram's earlier block is handed over only if it failed its CRC), which r17 did not have, and it is the first full rebuild since a8b545a, with the ECO stage's third round of 287413f.

Flow
----

==========================  =============================================
stage                       figure
==========================  =============================================
global route                setup -0.25 ns (TNS -21.4) at the end of the stage, after its repair
detailed route              31 minutes, 0 violations
routed, before the ECO      setup -0.405 ns at slow, hold -0.058 ns at fast
ECO round 1                 setup -0.170 ns, hold +0.049 ns
ECO round 2                 setup -0.007 ns, hold +0.050 ns
ECO round 3                 setup +0.122 ns, hold +0.051 ns (4 endpoints, 27 cells upsized)
==========================  =============================================

The figures are the ECO stage's own lines (``ECO after corner=...``) in the eco logs.

Sign-off
--------

The command gave SIGNOFF FAIL, with 23 groups passing::

   PASS  lock, design, structure, equiv, crossings, placement, antenna, grid, parasitics, slack (63 of 63),
         corners, power, constrained, exceptions, clocks, sdc, drc (3 of 3), macros, ir (2 of 2), routing,
         rtl (7 of 7), lvs (26 of 26), goals
   OPEN  size, bench (15 of 17), coverage, mutants, gatesim (20 of 24), electrical (19 of 28, the spi_miso pad)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 7338, recorded as 7250 (within 0.02)

- Setup +0.1217 ns at slow and hold +0.0507 ns at fast (figures setup_slack_ns and hold_slack_ns).
- The rtl group passed in this whole run, with command 1.6d. Its 'tool:' rows stay, since it fell back in r17 and r17_whole on the same command.
- record fails on the count of endpoints under timing exceptions, 7,338 against the 7,250 recorded from r17. The cause was not traced before landing, and the record was not renewed.

Own checks
----------

Every own check exits 0 but the routed floorplan check:

- strict antenna deck: 0 markers, largest ratio 0.0 against 220, in 6,293 s (r17 had 10 markers, largest 201.7). The zero was not checked against the deck's report by hand;
- lockstep: 0 mismatches in 12 runs;
- scan flush: 6 chains in 5,418 shift cycles;
- BIST on the final netlist: pass, 51,222 cycles;
- spares within 162.2 um of every row location, decap 5.60% of the rows;
- clock report, TM2, bond pad, spi_miso SPICE, capacitance, xcheck: pass;
- check_routed fails on utilization, 55.06% against 52% +- 1, and on one of u_win_port5's 684 cells away from its macro's pin edge.

Not run
-------

- The kit's extra DRC rules on r18's GDS.
- The cause of the excepted-endpoint count and of the u_win_port5 cell.
- The layout picture doc/layout_routed.png is r18's final database, drawn by the layout-image target after the run.
