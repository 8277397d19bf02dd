Run r17: a third ECO round on the respin
========================================

Run r16 laid out the RTL of a8b545a and ended its ECO at -0.084 ns of setup at slow, with one window-port net over the slew limit (runs/r16.rst). Commit 287413f adds a third round to the ECO stage, and r17 is r16 with that round.

What was run
------------

- The third round (``flow/eco.tcl`` with ``ECO_UPSIZE_MARGIN=0.1 ECO_SLEW_LEFT=1 ECO_FIX_ANTENNAS=1``, as ``make -f Makefile.flow eco`` now calls it) ran on r16's round-2 database, copied into a build folder of a clean clone of 287413f, from 21:45 to 22:04 UTC at 8 threads.
- ``make -f Makefile.flow final bond-pads gds`` and ``make handoff HANDOFF_RUN=r17`` followed in the same clone (22:04 to 22:30).
- ``make -k -j 2 signoff-checks SIGNOFF_THREADS=8`` ran from a second clean clone of 287413f that has the lock beside it, on the same build folder, from 22:30.

287413f changes nothing that the stages up to round 2 read, so r16's databases up to round 2 are what ``make signoff`` on 287413f builds at its pinned 8 threads. That full rebuild was not run.

Cause and fix
-------------

Repair's estimate of a net that it has changed is not the extraction. In round 2 of r16, pin swaps raised the estimate on the discriminator products to +0.044 ns, and the extraction read -0.084 ns. The new round therefore sizes by the extraction, before any other repair. On the worst path of each endpoint within 0.1 ns at slow, every combinational stage over 0.25 ns gets the next larger drive of its function. Ten endpoints gave 45 cells::

   ECO upsized: fanout24707 sg13g2_buf_2 -> sg13g2_buf_4 (stage 0.402 ns, path slack -0.084 ns)
   ECO upsized: _201678_ sg13g2_nand2_1 -> sg13g2_nand2_2 (stage 0.413 ns, path slack -0.084 ns)
   ECO upsized: _215187_ sg13g2_nor4_1 -> sg13g2_nor4_2 (stage 0.426 ns, path slack -0.084 ns)
   ...
   ECO upsized on 10 endpoints within 0.1 ns: 45 cells

The cells were 16 buf_2, 4 buf_4, 2 buf_8, 8 a21oi_1, 4 a21o_1, 5 nand2_1, 2 nor2b_1, 2 inv_1, one nor2_1 and one nor4_1, each sized one step up. Legalisation moved 46 cells by 26.5 um at most, and 102 nets were routed again.

The slew miss was a net that repair_design left in both of r16's rounds. An ``xor2_1`` (_400059_) drives 344 um of wire and a sink diode to the port register ``u_win_port1.generation[0]``, which stands at its macro's pin edge. A driver whose net is still over the limit at slow after repair now gets a buf_8 at its pin::

   ECO slew left: _400059_/X given a buf_8 for 2 loads at (1631.9, 2557.2)

The changed nets routed with 0 violations in one detailed route, and global routing found no antenna violation after it, so no diode pass was needed.

============================  =====================  =====================
figure                        r16 (after round 2)    r17 (after round 3)
============================  =====================  =====================
setup at slow, ECO's own      -0.084 ns (TNS -0.16)  +0.130 ns
hold at fast, ECO's own       +0.050 ns              +0.051 ns
core pins over slew at slow   3 (one net)            0
detailed route violations     0                      0
setup at slow, sign-off       -0.0844 ns             +0.1299 ns
hold at fast, sign-off        +0.0504 ns             +0.0513 ns
============================  =====================  =====================

Sign-off's worst setup path is now in the live demodulator (``r_s_loop[133]`` to ``ctx_store[1950]``), and every mode's worst paths are in runs/r17_paths.txt (``scripts/worst_paths.py`` on the run's timing reports).

Sign-off
--------

The command (``signoff run`` at 8 threads, with the lock) ended at 00:20 UTC::

   PASS  lock, design, structure, equiv, crossings, placement, antenna, grid, parasitics,
         exceptions, clocks, constrained, sdc, corners, macros, routing, power, drc (3 of 3),
         ir (2 of 2), lvs (26 of 26), goals
   OPEN  size         1 of 2 items passed (104,870 cells against 48,000)
   OPEN  bench        15 of 17 items passed (residual and random_collision)
   OPEN  coverage, mutants (stop on those two runs)
   OPEN  gatesim      20 of 24 items passed (the same two runs on both netlists)
   OPEN  rtl          4 of 6 items passed (the fallback under its 'tool:' rows, 1,787 registers)
   FAIL  electrical   19 of 31 items passed
           fail pending/slew/{func,shift,mbist}/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  slack        63 of 65 items passed
           fail pending/setup/{func,mbist}/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  record       13 of 19 items passed (cell area, endpoints, power, cells and wire length of release 1.1)
   SIGNOFF FAIL girder (not signed off)

Electrical and slack failed only on the pending rows of r16's misses, which r17 no longer has. The rows were removed (4a20391). The capacitance items fail on the spi_miso pad alone, under its 'tool:' row. Record compared r17 with release 1.1's figures, and ``signoff run --record --only design,size,placement,routing,power,exceptions,constrained,slack,bench`` on r17's database (run r17_record) renewed runs/signoff.csv: cell area 2,902,630 um², power 153.875 mW, 222,765 synthesised cells, 138,099 timed endpoints and 10,485,100 um of wire.

The project's own checks on r17's final database, from the same make:

=========================  =========================================================================
check                      r17
=========================  =========================================================================
strict antenna deck        pass, 10 markers, largest ratio 201.7 against 220
RTL lockstep               pass, 0 mismatches in 12 runs (residual and random_collision fail their bench checks, as at RTL)
scan flush                 pass, 6 chains in 5,418 shift cycles
BIST on the final netlist  pass, 51,222 cycles in its first run
four-state reset           pass, 23 probes
spares                     pass, 2.65%, farthest 164.2 um from a spare
decap                      pass, 5.60% of the row area
capacitance                pass, no core pin over its limit at slow, typical or fast
clock report               pass, core_clk insertion 2.780 to 3.492 ns at slow
TM2 spacing, bond pad      pass
spi_miso pad (SPICE)       pass, 6.193 ns, 18.557 ns to spare
floorplan (check-routed)   fail, utilization 55.34% against 52% +- 1, and one u_win_port3 cell off its macro's pin edge
=========================  =========================================================================

The one window-port cell is the tie cell of ``u_win_port3.in_data[7]``'s reset pin, at x = 1,376.64 um, 0.96 um west of win_ram3's west edge. Its register lies within the edge's span.

Not run
-------

- ``make signoff`` on 287413f from an empty build folder. r17 took r16's databases up to ECO round 2.
- The whole command on the commit with the pending rows removed and the record renewed, until run r17_whole (below). The groups that those files change were first run again alone (run r17_confirm).
- The extra DRC decks, until run r17_drc_die (below).

Groups run again
----------------

``signoff run --only design,size,placement,routing,power,exceptions,constrained,slack,electrical,bench,record -j 8`` on r17's database from a clean clone of 1a8fe00, which has the pending rows removed and the record renewed (run r17_confirm, 00:59 to 01:20 UTC)::

   PASS  slack        63 of 63 items passed
   OPEN  electrical   19 of 28 items passed (the spi_miso pad's capacitance, under its 'tool:' row)
   PASS  record       18 of 18 items passed
   PASS  design, placement, constrained, exceptions, power, routing
   OPEN  bench, size
   SIGNOFF PARTIAL girder (not signed off)

With these groups in place of the whole run's, r17 passes every group but bench, coverage, mutants, gatesim, size, rtl and electrical, which are open on their pending rows. That is not one whole run, and the chip is not signed off.

Whole run
---------

``make signoff-command SIGNOFF_THREADS=6 FLOW_VARIANT=eco`` ran the whole command on r17's database from the clone of the first run, brought to 4212af1, with the lock beside it (run r17_whole, 02:11 to 03:54 UTC). The lane model's record, span traces and sweeps, of up to ten threads in all, ran beside it::

   PASS  lock, design, structure, equiv, crossings, placement, antenna, parasitics, slack (63 of 63),
         corners, power, grid, constrained, exceptions, clocks, sdc, ir, macros, drc (3 of 3),
         routing, lvs (26 of 26), goals, record (19 of 19)
   OPEN  size         1 of 2 items passed (104,870 cells against 48,000)
   OPEN  bench        15 of 17 items passed (residual and random_collision; the runs took 81 s)
   OPEN  coverage, mutants (stop on those two runs)
   OPEN  electrical   19 of 28 items passed (the spi_miso pad's capacitance, under its 'tool:' row)
   OPEN  rtl          4 of 6 items passed (the fallback again, 1,786 registers and 83 macro inputs)
   OPEN  gatesim      20 of 24 items passed (the same two runs on both netlists)
   SIGNOFF OPEN girder (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, size, rtl, electrical

Every open group is open on its pending rows alone, so r17 gives SIGNOFF OPEN in one whole run. The rtl check fell back as in r17, and its 'tool:' rows stay.

The kit's extra DRC rules
-------------------------

``make extra-drc-die FLOW_VARIANT=eco EXTRA_DRC_JOBS=6`` ran the kit's extra rules, required and recommended, on r17's final GDS in the 81 tiles of the whole die, six at a time (run r17_drc_die, 03:58 to 05:43 UTC, 37,055 s of deck time, at most 1,477 s a tile)::

   81 tiles of 395.840 x 395.840 um over the die (0,0;3562.56,3562.56)
   window 80 (3166.72,3166.72 3562.56,3562.56): 292 rules, 0 markers inside, 95 in the border left out, 98 s
   markers inside the windows, by rule: none
   EXTRA DRC PASS in every window

No rule of the extra deck marks r17. As on release 1.1, the tiles do not judge density or the seal ring's long-reach rules, which the command's own drc group covers.
