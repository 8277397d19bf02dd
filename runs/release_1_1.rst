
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

After the release
-----------------

The branches ``s11-mut`` (two bench checks for mutant survivors, runs/mutants.rst), ``s11-quiet`` (runs/quiet_cancellation.rst) and ``s11-probe`` (``make position-probe``, runs/position_probe.rst) were merged after s11b had started. They change the bench and the records, not the RTL or the flow. Sign-off's design and bench on the merged main (01f4a0a, run so_merged11, four threads) gave design 14 of 14 and bench 16 of 17, with random_collision failing on its pending cases as before, and the twelve runs took 66 s in all.

Open
----

- The chip is not signed off. random_collision fails (cases 4 and 5 of seed 1), so bench and coverage are open, mutants stops and gatesim fails that run on both netlists, and rtl fell back in s11b under its 'tool:' rows (signoff/pending).
- The spi_miso pad at 10.25 pF against its table's 10 pF (runs/pad_load.rst).
- ``make signoff`` from a clean clone of 404296f has not been run; the release rests on release 1.0's database and the stages after ``final``.
- The release bar's run (``--release``) has not been run on release 1.1.
