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
