The final RTL with clock routing layers, sink diodes and the mended ECO
=======================================================================

Run ``rt10`` built the final RTL (5fd315f) in a clean clone of cc5a78e, with the clock nets kept on Metal4 and above for the global route and the antenna diodes at long-net sinks (runs/antenna.rst), neither of which a whole chip had taken before. The stages to the base route ran as ``make -f Makefile.flow synth floorplan place cts route`` at 8 threads (the number that ``make signoff`` uses), beside a second job of 6 threads. The ECO ran with the changes of d6e0860 to fa6323e, pulled into the clone before it started; they touch only the ECO's scripts, so the stages before it are those of a clean run at fa6323e.

Flow
----

=========================  ===============================================================================
stage                      result
=========================  ===============================================================================
synthesis                  2.5 minutes, as rt9
placement                  13,309 buffers in 2,864 nets from the slew and capacitance repair, 16.4 minutes
after the tree             setup +0.01 ns, hold +0.05 ns (flow's estimate, both corners); 3,630 hold buffers, as on rt9; 3.9 minutes
global route               0 overflowed gcells (Metal2 36.7%, Metal3 29.6%, Metal4 20.1% used); repair: 126 slew, 80 fanout and 15 capacitance violations, 255 buffers in 151 nets; then 16,950 sink diodes (2,199 gates without a site within 20 um), 98 gates over half the antenna limit, 152 diodes in two rounds, none left; setup -0.30 ns (TNS -5.67 ns), hold +0.01 ns at global-route RC; 15.1 minutes
detailed route             38,362 violations to 0 in six iterations, 29.1 minutes, 9.53 m of wire, 1,023,602 vias; 11 nets over the antenna rule (rt9: 95)
extracted, before the ECO  setup -0.860 ns (TNS -3.41 ns) at slow, hold -0.056 ns at fast; worst clock pin 93 ps at slow
ECO round 1                176 slew and 166 capacitance violations at the margins, 283 hold and 21 setup endpoints; 99 buffers in 215 nets, 111 resized, 267 hold buffers; 53 port registers returned with 1,504 neighbours, at most 1.0 um; 1,401 nets routed again, 6,757 violations to 0 in five iterations (7.3 minutes); setup +0.081 ns at slow, hold +0.045 ns at fast; 21 nets over the antenna rule; 19 minutes
ECO round 2                from a fresh extraction of round 1's database (the round's own files had been deleted by mistake): 44 slew and 88 capacitance violations, 7 hold endpoints; 9 resized, 2 buffers, 7 hold buffers; 5 port registers returned with 188 neighbours; 106 nets routed again, 673 violations to 0 in four iterations; then 22 gates over the antenna rule with the 10% margin, 29 diodes, their nets routed again from 1,295 violations to 0 in seven iterations (6.6 minutes); 2 nets left over the rule; setup +0.081 ns at slow, hold +0.050 ns at fast and +0.170 ns at slow; 24 minutes
final, GDS, views          12 minutes, 7 minutes for ``make handoff pinout``; every view read back in each mode (runs/rt10_handoff_manifest.txt, commit fa6323e)
=========================  ===============================================================================

The worst path before the ECO is rt9's: the live demodulator's read select ``g_read[26].select[2]`` into ``search_offset[12]``, here with a ``nand3b_1`` driving 71 fF of wire (0.88 ns). The sink diodes load the long nets by 1.1 fF each.

The fanout violations that the global route's repair found come from the diodes at the SRAM pins, which go in before it: OpenSTA counts a diode's input as one load against the kit's limit of 8, and sign-off counts fanout with antenna diodes aside. On the base route, the stock view put 1,591 nets over the limit and a copy with the diode pin's fanout load at 0 put none (the same database, read at slow in two sessions). The ECO reads that copy (flow/eco_libs.tcl); without it, its first start buffered 1,799 nets for diodes alone and was stopped.

Why rt9's ECO stalled
---------------------

rt9's first ECO round came down from 7,868 violations to 232 in four iterations of its detailed route and then by a few a pass, 92 after 15. The trial of d6e0860 on a copy of rt9's ECO input (the same round at 6 threads, with the same figures to the tenth iteration) stopped the changed nets' route at 127 after ten iterations and then routed every net again from the kept guides: that route too came down only to 229 after nine iterations. Every violation left in both lay over a window macro (win_ram2 and win_ram3 in the north band, win_ram4 in the south), on Metal4, Metal5 and TopMetal1, between a changed net and the macros' supply pins or a kept wire.

The guides were the cause. A global route started incrementally in a new session on a routed chip sees none of the kept wires: after ``global_route -end_incremental`` the router reported 0% usage on every layer. So it routes the changed nets the shortest way, which for the window ports' nets is straight up Metal4 across a macro. The base route had taken the same nets around the macros: net20543, from a buffer below win_ram2 to ``win_port0.last_write_addr[0]`` above it, has its guides up Metal4 at x = 353 to 360 um, past the macro's west edge.

Since 5b160ce, each ECO round closes Metal4 and TopMetal1 over every macro (one gcell in from its edges) to its own global route. The trial on rt9's copy then routed its 1,060 changed nets from 5,459 violations to 0 in five iterations (9 minutes), and rt10's first round its 1,401 nets in five. If a round's changed nets still leave violations after ten iterations, every net is now routed again globally, with the demand of all nets, and then in detail; neither run needed it.

The antenna passes
------------------

The second round's single pass of diodes left 2 nets over the rule; sign-off's antenna check names them: ``net24664`` at ``u_win_port5.in_data[17]`` on Metal4 (ratio 203.91 against 200) and ``u_win_port0.lane_rdata[53]`` at ``_203687_`` on Metal2 (258.32). A third round on a copy of the result, with up to three passes (4d45df6), found 3 gates with the margin in its first pass, routed their 4 diodes clean, and found 1 in its second; it was stopped then, to leave the machine's memory to sign-off, so its end is not known. make signoff now makes up to three passes in its last round. rt10 itself keeps the two nets.

Sign-off
--------

The final database of the ``eco`` variant went through ``signoff run signoff/girder.toml -D results=... --out build/so_all -j 3 --record`` in the clone, started at 19:07 UTC, beside the project's own checks, the strict antenna deck, the ECO trials below and a run of the kit's extra rules. It was stopped at 21:39 UTC, after 152 minutes, with every group ended but gatesim, goals and record: the final netlist's gate-level runs were slow beside the other jobs, and the session's time was running out. rtl had not ended either, and ran again in a run of its own with routing, clocks, sdc, constrained and exceptions (``--only ... --out build/so_rest``, 26 minutes), where each passes. The lock check reads N/A in the clone, which has no locked files beside it; CI compares them. runs/signoff.csv was renewed by ``--only bench,placement --record`` on the same database. The machine's memory peaked at 44.9 GB of 47 while the third ECO round and the extra rules ran beside it, and at 42.0 GB later with the second ECO trial (about 10 GB) and the extra rules beside it again. The strict deck took 6.5 GB at most.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  antenna      0 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    12 of 12 items passed
   OPEN  bench        16 of 17 items passed
   OPEN  coverage     1 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   19 of 28 items passed
   FAIL  slack        63 of 68 items passed
   PASS  corners      15 of 15 items passed
   PASS  grid         11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          25 of 25 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc          31 of 31 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed            (run so_rest, the same database)
   not ended: gatesim, goals, record (stopped at 21:39 UTC)

Figures: setup +0.081 ns at slow in func and mbist and +1.399 ns in shift, hold +0.050 ns at fast in every mode and +0.170 ns at slow (runs/rt10_paths.txt, scripts/worst_paths.py); power 144.78 mW at typical on the storm window (clock 56.90 mW), static drop 1.06% on VDD and 1.12% on VSS; DRC clean on every counted rule; LVS 25 of 25. slack fails only on the five pending rows that nothing failed under any more (the rows came from rt9's base route and are removed now). electrical fails only on its pending row: the spi_miso pad at 10.25 pF in every corner and ``_244719_/Y``, a ``nor2_2`` at 355.6 fF at slow against 300 fF, which the ECO's repair_design left in every round (07ed15b buffers such a driver). antenna fails on its pending row with the two nets above. bench, coverage and mutants fail on the run random_collision, as listed. gatesim had passed all 44 other runs on the synthesised netlist and failed the 4 of random_collision, and had passed all 37 runs that ended on the final netlist; the three runs of review on the final netlist were still going, and those of residual and random_collision had not started.

Own checks on the same database:

=======================  ======================================================================================
check                    result
=======================  ======================================================================================
utilization, outline     pass: 52.58% (cells 2,689,687 um², macros 1,360,259 um²); every port cell at its pin edge, chains, Metal5, routing layers, TopMetal2
spares                   pass: 3,360 of 141,689 cells, 2.37%, farthest row location 162.9 um from a spare
decap                    pass: 27,490 cells, 5.60% of the row area
clock report             pass: core_clk insertion 2.702 to 3.239 ns at slow (spread 0.537 ns; rt9 0.475 ns), 1.812 to 2.236 ns at typical; smp_clk spread 0.040 ns, spi_sck 0.018 ns
scan flush               pass: six chains in 5,012 shift cycles (4 x 4,755 to 4,756 on core_clk, 269, 57)
BIST on the netlist      pass: all ten macros, 50,525 cycles (421 us); the bench model's stuck cells reported
TM2 spacing, reset       pass; the four-state reset check on the RTL (23 probes) passes
strict antenna deck      fail: 20 markers, 12 of them over the allowance of 220, all on one cell at (1193.4, 2602.0) um with a cumulative ratio of 259.1 (the gate that sign-off's check finds at 258.3 on ``u_win_port0.lane_rdata[53]``); rt7 had 1,544 over the allowance; 88 minutes, 6.5 GB
=======================  ======================================================================================

The clock spread at slow rose from rt9's 0.475 ns to 0.537 ns. The clock report's largest tree-pin slew is 0.480 ns at slow, at ``clkbuf_leaf_1350_core_clk_p2c_regs/A``, with 101 tree pins over 0.150 ns at slow. Sign-off's clocks check passes all 27 items: clock latency 2.789 ns, skew 0.543 ns and port skew 0.116 ns at slow, and the worst clock-pin slew 60 ps.

The ECO of 07ed15b on rt10's base route
---------------------------------------

The ECO as ``make signoff`` now runs it (the capacitance step of 07ed15b and up to three antenna passes in the last round) ran on rt10's base route in a variant of its own (``eco2``, ``make -f Makefile.flow eco ECO_VARIANT=eco2``, 6 threads):

=================================  ======================  ======================
figure                             rt10's ECO (fa6323e)    ``eco2`` (07ed15b)
=================================  ======================  ======================
drivers buffered for capacitance   none                    1 (``_244719_``)
round 1: nets routed, iterations   1,401, five             1,403, five
round 1: setup at slow, hold fast  +0.081 ns, +0.045 ns    +0.059 ns, +0.046 ns
round 2: nets routed               106                     94
antenna passes                     22 found, 29 diodes     21, 28 diodes; 2, 3 diodes; 0
nets over the rule at the end      2                       0
setup at slow, hold at fast        +0.081 ns, +0.050 ns    +0.081 ns, +0.050 ns
=================================  ======================  ======================

Each antenna pass's detailed route ended with 0 violations. The third pass found no gate over the rule and still routed once more, since ``repair_antennas`` did not return 0 there. The variant then went through the final stage and the GDS (``make -f Makefile.flow final gds FLOW_VARIANT=eco2``) and ``signoff run --only antenna,electrical,slack``: antenna finds no net over the rule (it fails only because the pending row has nothing under it), slack passes every item (setup +0.081 ns at slow in func and mbist, +1.399 ns in shift, hold +0.050 ns at fast), and electrical fails only on the spi_miso pad's 10.25 pF. The strict deck, DRC, LVS and the other groups were not run on it.

Not run or not ended
--------------------

- The kit's extra DRC rules (``make extra-drc``) were started twice on rt10's GDS and stopped by a SIGTERM each time, after 26 and 13 minutes of the flat run. The first most likely came from a memory guard kept beside the sign-off run, which stopped them when free memory fell under its bound (its log was overwritten, so this is not certain); the source of the second was not found. They have no result.
- gatesim, goals and record did not end in the whole run (see above); the final netlist's runs of review, residual and random_collision have no result on rt10.
- The strict antenna deck, DRC, LVS and the logic, power and gate-level checks were not run on ``eco2``.
- ``make signoff`` from a clean checkout (the release run) was not made: its flow is that of 07ed15b, whose ECO only ``eco2`` has taken, on rt10's base route.
