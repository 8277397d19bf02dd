Release 1.1
===========

Release 1.1 is release 1.0's chip with the project's own bond pad, ``girder_bondpad``, in place of the platform's. On release 1.0 the kit's extra DRC rules marked every one of the 68 bond pads with two recommended rules (Pad.kR and Pad.d1R, runs/release_1_0.rst). The new cell has no TopVia2 under its opening and 7 um of exit metal next to its I/O cell (runs/bond_pads.rst), and on release 1.1 the extra rules find no marker anywhere on the die. The core, the netlist, the constraints and every stage up to the final database are release 1.0's.

How it was made
---------------

The flow's stage ``bond-pads`` (``flow/bond_pads.tcl``) runs between ``final`` and ``gds``. It puts the new cell in place of each platform bond pad of the final database, in the same orientation and with the same edge against the I/O cell's pad pin, 7 um further out, and draws each port's TopMetal2 pin again over the new outline. ``make signoff`` now runs it, so the stages before it are those of release 1.0.

Release 1.1 was made in a clone of the branch ``s11-pad`` with a copy of release 1.0's build folder (the kept database of ``make signoff`` on 2365545). The results of synthesis to the final stage were linked unchanged, and ``6_final.odb`` and ``6_final.def`` were copied, since the stage writes them again.

=======================================================  =======  ======================================================
step                                                     time     result
=======================================================  =======  ======================================================
``make -f Makefile.flow bond-pads FLOW_VARIANT=eco``     10 s     68 swapped, 7.0 um further out, 0 failed
the same again                                           10 s     0 swapped, 68 already ``girder_bondpad``
``make -f Makefile.flow gds FLOW_VARIANT=eco``           7.5 min  GDS streamed, seal ring, fill (four threads)
``make handoff FLOW_VARIANT=eco``                        7.7 min  every view read back in each mode, run ``release_1_1``
``make pinout``, ``make -f Makefile.flow layout-image``  25 s     doc/pinout.rst, doc/layout_routed.png
=======================================================  =======  ======================================================

The commits since 2365545 change no input of the stages up to ``final`` but the bond pad's lines in ``flow/config.mk``, which add the new cell's LEF and GDS to the platform's views. A clean build would read that LEF at the floorplan as a master that nothing uses until the stage. That reasoning has since been tested. ``make signoff`` on a clean clone of 96d8775, whose flow inputs are 404296f's, rebuilt release 1.1 exactly (run s12a, section Clean build below).

What changed
------------

- Database: a dump of every instance (master, orientation, outline, status) and of every port pin's boxes differs from release 1.0's in the 68 bond pads and their 68 pins alone, and those match, outline for outline, the floorplan that ``s10-pad`` made with the new cell placed at the floorplan (runs/bond_pads.rst). The DEF differs in the same 136 places. A first version of the stage also wrote the routing obstructions of the keep-out corner into the DEF, which the flow's final report leaves out. The GDS stream ignores them, and the stage now leaves them out as well.
- GDS: ``scripts/gds_compare.py`` compares the two files cell by cell. ``bondpad_70x70`` and its via cell are gone and ``girder_bondpad`` is new. In the top cell, the 68 port pins' TopMetal2 boxes (drawing and pin, 70 um square before and 70 x 77 um now) and their 68 labels moved, and 2,423 fill instances of release 1.0 and 2,603 of release 1.1 differ around the new cells. Every difference lies within 199.6 um of the die's edge, in the 32 tiles on the edge of the extra DRC's grid of 81. On a copy of release 1.0's GDS with one square added in the core it named that square and its tile.
- Hand-off views (runs/release_1_1_handoff_manifest.txt): the GDS and the LEF abstract change, the netlists name the new bond pad cell, and the parasitics differ only in their date line. Read back in every mode and corner, the views give release 1.0's setup and hold (+0.081 ns at slow in func and mbist, +1.399 ns in shift, hold +0.050 ns at fast and +0.172 ns at slow). Each Liberty view is written in an OpenROAD session of its own with one corner loaded (``handoff.mk``), so no view carries another corner's delays. The first entry of spi_miso's rising delay from spi_sck reads 4.457 ns in the slow view, 2.673 ns in the typical one and 1.829 ns in the fast one.

The kit's extra DRC rules
-------------------------

``make extra-drc-ring`` runs ``scripts/extra_drc_windows.py`` on the edge tiles of the same grid as ``make extra-drc-die``, under their numbers in the whole grid, with the same count of markers by tile. On release 1.1 it ran from 16:08 to 16:39 UTC, three decks at a time (5,263 s of deck time, 73 to 299 s a tile):

::

   81 tiles of 395.840 x 395.840 um over the die (0,0;3562.56,3562.56)
   the 32 tiles on the die's edge run
   window 80 (3166.72,3166.72 3562.56,3562.56): 292 rules, 0 markers inside, 95 in the border left out, 80 s
   markers inside the windows, by rule: none
   EXTRA DRC PASS in every window

====================  =====================================  ==================
tiles                 release 1.0 (whole die)                release 1.1
====================  =====================================  ==================
32 on the die's edge  9,792 Pad.kR, 103 Pad.d1R, 9 unjudged  none
49 inside             none                                   unchanged, so none
====================  =====================================  ==================

The inner tiles were not run again. Their clips reach 335.8 um from the die's edge, and no difference lies deeper than 199.6 um, so their content is that of release 1.0. Over the whole die, then, no rule of the extra deck, required or recommended, marks release 1.1. As on release 1.0 the tiles do not judge density or the seal ring's long-reach rules.

Sign-off
--------

Run s11b was ``make -k -j 2 signoff-checks FLOW_WORK=... FLOW_VARIANT=eco SIGNOFF_THREADS=8`` in the same clone at 404296f, from 17:15 UTC: the sign-off command at eight threads and the strict antenna deck side by side, then the project's other checks. A first start at 17:12 was stopped after a minute, because the RTL lockstep had taken the deck's slot in ``OWN_CHECKS`` (404296f puts the deck back beside the command). Beside s11b ran three bench jobs of other branches of up to four threads each. The command ran from 17:15 to 18:35 UTC and ended:

::

   PASS  drc          3 of 3 items passed, 2810 s
   PASS  macros       15 of 15 items passed, 3183 s
   PASS  lvs          26 of 26 items passed, 3876 s
   OPEN  rtl          4 of 6 items passed, 3986 s
   OPEN  gatesim      22 of 24 items passed, 4713 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN girder (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, rtl, electrical; not applicable: frozen, rebuilt, levels, faults

Against release 1.0's run s11a (same command, same thread count), 7 of the 62 input checksums differ: the final GDS and database, and the five views of ``girder_bondpad``. Every figure is the same but the static drop (13.437 mV against 13.454 mV, 1.120% against 1.121%) and the bench's time. The differences in the groups:

- macros 15 of 15 (11 on release 1.0) with the new cell's LEF, GDS, Liberty view and model, and LVS 26 of 26 (25) with its netlist. ``bondpad_70x70`` is no longer a black box, and ``girder_bondpad`` is not one, so DRC and LVS look inside it.
- DRC no longer notes the 842 Pad.fR markers inside black boxes where a bond pad met its I/O cell, which it had left out of the count on release 1.0.
- rtl fell back as in s9b to s10b (231 RTL registers without a partner) and is open under its 'tool:' rows. s11a, on release 1.0 a few hours before, had passed it.
- electrical fails only on the spi_miso pad (10.25 pF at slow, 10.24 pF at typical and fast), as before. The bond pad's Liberty view gives its pin no capacitance.

The worst setup and hold paths of each mode are release 1.0's, path for path (runs/release_1_1_paths.txt, from scripts/worst_paths.py): setup +0.081 ns at slow in func and mbist, +1.399 ns in shift, hold +0.050 ns at fast.

The release bar's run s11c (``signoff run signoff/girder.toml --release``, eight threads, the same clone at 404296f) ran from 19:06 UTC, beside two bench jobs of other branches, and ended after 78 minutes:

::

   FAIL  bench        16 of 17 items passed, 100 s
   ERROR coverage     1 of 2 items passed, 121 s
   ERROR mutants      0 of 1 items passed, 179 s
   FAIL  electrical   19 of 28 items passed, 541 s
   FAIL  rtl          4 of 6 items passed, 3683 s
   FAIL  gatesim      22 of 24 items passed, 4621 s
   SIGNOFF FAIL girder (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rtl, electrical; not applicable: frozen, rebuilt, levels, faults

Every open item of s11b fails under ``--release``, and rtl fell back again, so release 1.1 meets the release bar no better than release 1.0 did (s10b). The other 24 groups pass, DRC and LVS among them.

Own checks
----------

The same ``make`` ran the project's own checks, the strict antenna deck beside the command and the others in turn, and every one ended with exit 0. It ended at 18:47 UTC (92 minutes in all).

=======================  ======================================================================================
check                    result
=======================  ======================================================================================
strict antenna deck      pass: 0 markers, 4,883 s (release 1.0: 0 markers, 7,539 s beside more jobs)
floorplan, outline       pass: utilization 52.58%, routing layers Metal2 to TopMetal1 for signals, TopMetal2 spacing
spares, decap            pass: 2.37% of cells, farthest row location 162.9 um from a spare; 27,490 decap cells, 5.60%
clock report             pass: core_clk insertion 2.711 to 3.239 ns at slow (spread 0.528 ns), 1.820 to 2.236 ns at typical
TM2 spacing              pass: 338 TopMetal2 polygons, no edge pair closer than 5 um over more than 50 um
scan flush               pass: six chains flushed in 5,012 shift cycles
BIST on the netlist      pass: all ten macros in 50,525 cycles (421 us)
RTL lockstep             pass: 12 runs, 8,283,780 core_clk cycles, 0 mismatches; random_collision fails its bench checks as at RTL
four-state reset         pass: 23 probes
bond pad                 pass: 70 x 77 um, opening 65.72 um square, 9.14 um from the I/O edge, no TopVia2 under it
=======================  ======================================================================================

Clean build
-----------

Run s12a was ``make signoff SIGNOFF_THREADS=8 SIGNOFF_RUN=s12a`` on a clean clone of 96d8775 with an empty build folder. The commits after 404296f change the bench and the records, not the RTL, the constraints or the flow. The run went from 20:46 to 00:33 UTC. Beside it ran bench and sweep jobs of other branches on up to nine threads, and the sign-off command and the strict antenna deck ran side by side as in s11b.

=====================================  ==============  =====================================================
stage                                  ended (UTC)     against release 1.0's and 1.1's kept results
=====================================  ==============  =====================================================
synthesis (1 min 33 s)                 20:48           netlist the same but for the clone's path in ``src``
floorplan, placement                   21:04           logs the same but for run times and macro count
clock tree                             21:07           log the same
global route                           21:19           log the same
detailed route                         21:44           log the same, 0 violations
ECO rounds, final                      22:49           ``6_final.v`` and ``6_final.def`` the same
bond pads, GDS                         22:54           GDS the same cell by cell
hand-off views                         23:01           LEF, Liberty, netlists and SDC the same, SPEF by date
sign-off and own checks                00:33           see below
=====================================  ==============  =====================================================

The logs count one macro master more (110 against 109) from the floorplan on, because a clean build reads the bond pad's LEF from the start. Nothing else in them differs. ``scripts/gds_compare.py`` found the GDS of s12a and of release 1.1 identical cell by cell (0 of 81 tiles hold a difference), and the files differ only in the time stamps of their library and cell headers. The hand-off manifest of s12a (runs/s12a_handoff_manifest.txt, written by ``make handoff``) differs from runs/release_1_1_handoff_manifest.txt in the checksums of the GDS and the three SPEF files alone, whose ``*DATE`` lines differ. The flow up to the views took 2 h 15 min, against about 3 h 40 min for release 1.0 on a more loaded machine.

The sign-off command (``-j 8``, 23:02 to 00:21 UTC) ended::

   PASS  lvs          26 of 26 items passed, 3443 s
   PASS  rtl          7 of 7 items passed, 3700 s
   PASS  drc          3 of 3 items passed, 3855 s
   OPEN  gatesim      22 of 24 items passed, 4639 s
   SIGNOFF OPEN girder (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, electrical; not applicable: frozen, rebuilt, levels, faults

Every figure is release 1.1's: setup +0.081 ns, hold +0.050 ns, power 144.79 mW, static drop 1.120% on VSS and 1.056% on VDD, and the worst paths of every mode are those of runs/release_1_1_paths.txt. rtl passed with every register paired, as in the whole runs s9a and s11a, and the command noted that nothing failed under the two 'tool:' rows. They stay, because the check fell back in six other whole runs on the same inputs. Every own check ended with exit 0: the strict antenna deck with 0 markers (4,803 s), the lockstep with 0 mismatches over 8,056,539 core_clk cycles in the twelve runs of the bench of 96d8775, scan flush in 5,012 cycles, BIST on the netlist, spares 2.37%, decap 5.60%, utilization 52.58%, the clock report (core_clk 2.711 to 3.239 ns at slow), TM2 spacing, the four-state reset check and the bond pad.

The release bar's run s12b (``signoff run --release -j 8`` on s12a's database, 00:33 to 01:53 UTC, right after s12a) gave SIGNOFF FAIL with 24 groups passing, and bench, coverage, mutants, gatesim, electrical and rtl failing, as s11c had. rtl fell back there to the reading whose 1,092 registers differ, so over ten whole runs on the same inputs it passed three times (s9a, s11a, s12a).

The bench of main after s12-benchtime (runs/bench_time.rst) was run at gate level on release 1.1's netlists in a clone of e4505a3 (``signoff run --only design,bench,gatesim -j 3``, run so_gatesim, 7,129 s): 22 of 24 items, every run passing on both netlists but random_collision, which fails its three checks as at RTL.

The command was run once more on s12a's database from the same clone of 96d8775 (``make signoff-command FLOW_WORK=.../signoff_flow FLOW_VARIANT=eco SIGNOFF_THREADS=6``, run s13r, 05:37 to 07:15 UTC), to try the 'tool:' rows again::

   OPEN  rtl          4 of 6 items passed, 4782 s
           fail registers: 1088 of 19453 registers' next states differ from the RTL
           note: 231 registers of the RTL have no partner
   OPEN  gatesim      22 of 24 items passed, 5841 s
   SIGNOFF OPEN girder (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, rtl, electrical; not applicable: frozen, rebuilt, levels, faults

rtl fell back again to the optimising reading, this time with 1,088 registers reported different, so over eleven whole runs on the same inputs it passed three times. Every other group gave s12a's result.

After the release
-----------------

The branches ``s11-mut`` (two bench checks for mutant survivors, runs/mutants.rst), ``s11-quiet`` (runs/quiet_cancellation.rst) and ``s11-probe`` (``make position-probe``, runs/position_probe.rst) were merged after s11b had started. They change the bench and the records, not the RTL or the flow. Sign-off's design and bench on the merged main (01f4a0a, run so_merged11, four threads) gave design 14 of 14 and bench 16 of 17, with random_collision failing on its pending cases as before, and the twelve runs took 66 s in all. ``s11-benchtime`` (runs/bench_time.rst) then ran the review run's lane stretches at 1,300 ns a round, which brought the twelve runs to 60 and 61 s with coverage and the mutants' figure unchanged. The gate-level runs of the new bench were not made on release 1.1's netlists.

Open
----

- The chip is not signed off. random_collision fails (cases 4 and 5 of seed 1), so bench and coverage are open, mutants stops and gatesim fails that run on both netlists, and rtl fell back in s11b and passed in s12a, under its 'tool:' rows (signoff/pending).
- The spi_miso pad at 10.25 pF against its table's 10 pF (runs/pad_load.rst).
- The release bar's runs (s11c, s12b) fail on every open item and on rtl.
