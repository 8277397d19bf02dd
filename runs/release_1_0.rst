Release 1.0
===========

Release 1.0 is the chip that ``make signoff`` builds from commit 2365545 (RTL 5fd315f): a clean clone of that commit with an empty ``build/``, a link to a new folder under /var/cache. ``make signoff SIGNOFF_THREADS=4`` ran the flow from synthesis to the finished GDS and the hand-off views, then the sign-off command and the project's own checks, two at a time. The chip is not signed off. The sign-off run of ``make signoff`` did not end inside its session, and four later whole runs of the command on the same database (s9a to s10a below) each passed every group but the items that signoff/pending lists and one group more: record in s9a, whose figures file lacked ten figures, and rtl in s9b, s9c and s10a, which fell back to a reading of the RTL whose registers do not pair. The release bar's run (s10b) gave SIGNOFF FAIL on the open items and on rtl. The rtl check alone (s10c, s10d) passed 7 of 7 on the same inputs in under eight minutes.

How it was run
--------------

- ``make signoff SIGNOFF_THREADS=4`` from 22:49 UTC, at 8 flow threads; the flow ended at 01:54 and the sign-off run and the strict antenna deck started then. Beside it ran a run of the kit's extra DRC rules on the ``eco2`` trial's GDS and a gate-level trial of that netlist (both below), and an RTL experiment of 3 threads on a branch of its own.
- Two earlier starts from 7bbbcbb were stopped: one in synthesis, to raise the sign-off jobs from 3 to 4, and one in the detailed route, once the gate-level trial on ``eco2`` had shown that the ECO's capacitance buffer was named ``5_4_eco_round1_cap_0...``, which is no Verilog identifier, so that sign-off's export of the final netlist could not be read back (``final.v:138247: syntax error``). 2365545 starts the name with a letter; the stages before the ECO are unchanged.
- ``signoff run signoff/girder.toml --release`` was started on the same database when the flow had ended (01:54 UTC), beside the sign-off run of ``make signoff``. After 28 minutes the two runs' main processes held 16.4 and 15.5 GB beside the DRC decks, and the kernel's memory guard stopped the release run's (its other processes were then stopped by hand). Its groups that had ended, up to grid, agreed with those of ``make signoff``, with ``--release`` turning bench's open item into a fail and coverage's into an error. It has not been run again.
- The sign-off run of ``make signoff`` had not ended gatesim, rtl, levels, goals, faults and record when the session's time ran out. The next session kept the database and ran the command on it three times (below).

The base route is the same as rt10's: the detailed route went from 38,362 violations to 0 in the same six iterations, and the ECO's figures are those of the ``eco2`` trial (runs/rt10.rst). The GDS differs from ``eco2``'s only in the name of the capacitance buffer (``strmcmp`` lists that one instance and nothing else).

Flow
----

=========================  ===============================================================================
stage                      result
=========================  ===============================================================================
synthesis                  1.9 minutes
placement                  17.2 minutes of repair after global placement (1.9 minutes)
clock tree                 5.0 minutes; setup +0.01 ns, hold +0.05 ns (flow's estimate)
global route               20.2 minutes; 0 overflowed gcells
detailed route             38,362 violations to 0 in six iterations, 34.2 minutes; 1,023,602 vias
extracted, before the ECO  setup -0.860 ns (TNS -3.41 ns) at slow, hold -0.056 ns at fast
ECO round 1                one driver (``_244719_/Y``) given a buf_8 for its capacitance; 53 port registers returned with 1,504 neighbours; 1,403 nets routed again, 0 violations; setup +0.059 ns at slow, hold +0.046 ns at fast
ECO round 2                94 nets routed again, 649 violations to 0; antenna passes: 21 nets over the rule, then 2, then 0, each routed to 0 violations; setup +0.081 ns at slow, hold +0.050 ns at fast and +0.172 ns at slow
final, GDS, views          final report 10.0 minutes; GDS at 01:44 UTC; every view read back in each mode at 01:54 UTC (runs/release_1_0_handoff_manifest.txt)
=========================  ===============================================================================

The flow took 3 hours 5 minutes from the start to the manifest (rt10 about 2.5 hours, with fewer jobs beside it). The ECO's two rounds took 70 minutes, the last antenna pass routing once more though it found no gate over the rule.

Sign-off
--------

The sign-off run that ``make signoff`` had started did not end inside its session. The next two sessions ran the command five times more on the kept database (the clone of 2365545 and its ``build/``), one whole run at a time, and the rtl check alone twice. The clone was first brought to 6c63e83 and later to 42abbdf, whose commits after 2365545 change only records, signoff/pending, the sign-off patience and scripts outside the flow, so that the runs read this record's pending list. A folder of the locked limits beside the clone let the lock check compare. Every run's report.json lists the same 57 input checksums.

Each ran ``signoff run signoff/girder.toml -D results=build/signoff_flow/results/ihp-sg13g2/girder/eco --out build/signoff`` with the options below.

=====  ====================  ===========  ==========================================
run    options               time         verdict
=====  ====================  ===========  ==========================================
s9a    ``-j 8``              2 h 7 min    SIGNOFF FAIL, on record alone
s9b    ``-j 10 --record``    1 h 31 min   SIGNOFF FAIL, on rtl alone
s9c    ``-j 10``             1 h 28 min   SIGNOFF FAIL, on rtl alone
s10a   ``-j 8``, patience 8  1 h 55 min   SIGNOFF FAIL, on rtl alone
s10b   ``-j 8 --release``    1 h 41 min   SIGNOFF FAIL, on rtl and every open item
s10c   ``--only rtl -j 1``   8 min        SIGNOFF PARTIAL, rtl 7 of 7
s10d   ``--only rtl -j 8``   6 min        SIGNOFF PARTIAL, rtl 7 of 7
s11a   ``-j 8``, patience 8  1 h 20 min   SIGNOFF OPEN, rtl 7 of 7
=====  ====================  ===========  ==========================================

The thread count (four in ``make signoff``) sets how many checks run side by side, not what they compute. Beside s9a and s9b ran two RTL experiments of two and three threads on branches of their own and the extra DRC run below. Beside s9c ran the extra DRC runs on windows, three and then four at a time. Beside s10a ran the whole-die extra DRC run (six decks at a time) and a bond pad trial of two threads. s10b ran alone for its first hour, and later beside the lockstep trial (runs/rtl_lockstep.rst) and s10c. s10c ran from the project's working checkout, with the release's results given by their absolute path.

- s9a failed the record check alone: runs/signoff.csv held only the figures of bench and placement. It had last been renewed by ``signoff run --only bench,placement --record`` on rt10, and a run with ``--only`` writes only its own checks' figures, so the timing, power and wire figures had dropped out. Every other group passed or was open only on pending items.
- s9b renewed runs/signoff.csv (17 figures, commit 2aeab0d) and failed rtl alone: 1,092 of 19,453 registers and 83 of 2,584 macro inputs were reported different, with 231 registers of the RTL left without a partner. s9a had passed the same check on the same database and RTL (7 of 7 items, every register paired). In s9b the check's folder shows its first reading of the RTL at 07:20 UTC and nothing more until 08:25, when the command read the RTL a second time through an optimising path (``synth -run coarse:fine`` and ``rename -enumerate``, whose names do not pair) and ran its proof with a conflict limit of 100 in place of 3,000. We read this as the first proof running out of its time; the command printed no note on it. Every other group passed or was open only on pending items.
- s9c failed rtl alone in the same way as s9b (1,089 registers and 83 macro inputs reported, the same 231 RTL registers without a partner; the fallback reading began at 10:05 UTC, 62 minutes after the first). Every other group passed or was open only on pending items. signoff/girder_setup.toml now sets patience to 8 in place of 4, so that the first proof would have twice the time.
- s10a, at patience 8, failed rtl alone in the same way (1,092 registers and 83 macro inputs, the same 231 RTL registers without a partner). The fallback reading began at 11:57 UTC, 70 minutes after the first, so patience did not change it. Every other group passed or was open only on pending items, with every figure equal to s9c's.
- s10b was the release bar's run. bench, gatesim and electrical fail on their open items, coverage and mutants stop with an error on random_collision, and rtl fails as in s10a. Every other group passes. A copy of the rtl folder taken every 15 s shows the same course as in s10a: the first reading's proofs ran in rounds at a conflict limit of 100 (the last on a 283 kB AIG, ending at 14:02 UTC), and the optimising reading began at once after that round. In s9a, the run that passed, the first reading's last proof ran at a conflict limit of 3,000, and no optimising reading was made. A machine with nothing else running for the first hour did not change the course.
- s10c ran the rtl check alone on one thread, on the same database and RTL. It passed 7 of 7 in 458 s, with every register paired and 10 of 61,307 compare points resting on the random runs, as in s9a (the same ten registers of the lane's engine). Its last proof ran at a conflict limit of 3,000. s10d, the same at eight threads, passed 7 of 7 in 353 s.

The snapshots of s10b and s10c show where the two courses part. Both ran the same first four proof rounds (AIGs of 16 to 21 kB). Before the fifth, s10c spent 30 s and handed ABC 54 kB, then 51 kB at a conflict limit of 3,000, and passed. s10b spent 10 minutes on the same step and handed ABC 1.57 MB, then 283 kB, and fell back after that round. So in a whole run, the step between the fourth and fifth rounds runs about twenty times slower than alone and leaves about thirty times as many points open. We did not find out what that step is, since the command logs nothing between the rounds.

The check's outcome thus depends on how it is run, not on its inputs. In a whole run it took 59 to 70 minutes before it fell back in four of five runs, and alone it passed in under eight minutes. We take this as a fault of the command (rows ``girder:rtl:registers`` and ``girder:rtl:macros`` of signoff/pending, whose reasons begin with 'tool:'), and the project's lockstep simulation of the final netlist against the RTL stands in (runs/rtl_lockstep.rst). The rows were added after s10b, so every whole run above counts rtl as failed.

s11a was the first whole run with the rows in place, from 15:48 UTC in the next session, from a clone brought to 0defcbf, with the same 57 input checksums. It gave SIGNOFF OPEN: 25 groups passed, rtl among them (7 of 7, every register paired, the same ten compare points on random runs, at 3,976 s), and bench, coverage, mutants, gatesim and electrical were open on their pending rows only. Its last proof handed ABC a 51 kB AIG at 16:51 UTC, as the lone runs did, and no optimising reading was made. Beside it ran the bond pad stage, GDS and views of release 1.1 (runs/release_1_1.rst), 32 extra DRC decks three at a time, and bench runs of up to nine threads, so a loaded machine does not explain the fallback either. The command noted that nothing failed under the two rows. They stay, since two of six whole runs on the same inputs passed the check and four did not. Every figure but one equals s10a's. The bench's runs took 67 s in all (``rtl_simulation_s``), against 117 s in s10a.

Run s9c, with the seconds from its start (s10a differs only in the order and times):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 88 s
   OPEN  bench        16 of 17 items passed, 119 s
   OPEN  coverage     1 of 2 items passed, 170 s
   PASS  placement    3 of 3 items passed, 253 s
   OPEN  mutants      0 of 1 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 288 s
   PASS  crossings    12 of 12 items passed, 344 s
   PASS  antenna      1 of 1 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 996 s
   PASS  grid         11 of 11 items passed, 1209 s
   OPEN  electrical   19 of 28 items passed, 1209 s
   PASS  slack        63 of 63 items passed, 1254 s
   PASS  corners      15 of 15 items passed, 1290 s
   PASS  constrained  26 of 26 items passed, 1585 s
   PASS  exceptions   3 of 3 items passed, 1586 s
   PASS  clocks       27 of 27 items passed, 1586 s
   PASS  sdc          31 of 31 items passed, 1586 s
   PASS  power        5 of 5 items passed, 1674 s
   PASS  macros       11 of 11 items passed, 2754 s
   PASS  ir           2 of 2 items passed, 2808 s
   PASS  routing      5 of 5 items passed, 3819 s
   FAIL  rtl          4 of 6 items passed, 4079 s
   PASS  lvs          25 of 25 items passed, 4723 s
   OPEN  gatesim      22 of 24 items passed, 4727 s
   PASS  drc          3 of 3 items passed, 5263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL girder (not signed off): 24 passed; failed: rtl; open: bench, coverage, mutants, gatesim, electrical; not applicable: frozen, rebuilt, levels, faults

Figures, from the runs' report.json and reports (build/signoff/timing, build/signoff/ir); s9a to s10b agree on every one of them:

- setup +0.081 ns at slow in func and mbist (``u_core.u_live_dmd.s_kill`` to ``fbw_data[12]``), +1.399 ns in shift; hold +0.050 ns at fast in every mode and +0.172 ns at slow (runs/release_1_0_paths.txt, from scripts/worst_paths.py); 128,098 timed endpoints, 22 exceptions over 7,116 endpoints
- slew and fanout: every item passes; capacitance fails only on the spi_miso pad, 10.25 pF at slow and 10.24 pF at typical and fast against its table's 10 pF, in every mode (pending)
- antenna: no net over the rule, and no pending row
- power 144.79 mW at typical on the storm window (internal 111.45 mW, switching 33.28 mW, leakage 0.06 mW; the clock 56.90 mW, the macros 3.96 mW, the pads 1.64 mW); static drop 1.12% (13.5 mV) with the supply pads as sources
- DRC passes every counted rule (the kit's extra rules left out, as at a release above 10,000 cells; 842 markers inside black boxes, where a bond pad meets its I/O cell, not counted); LVS 25 of 25
- routing passes its five items (9.55 m of wire, 1,025,860 vias, 0 router violations); clocks 27 of 27 (core_clk latency 2.79 ns at slow, skew 0.534 ns, port skew 0.113 ns)
- equiv, structure, crossings and size pass (205,666 synthesised cells, 96,999 logic cells, 19,353 registers); rtl as above
- bench: 16 of 17 items, the run random_collision failing (pending); its runs took 94 to 117 s in all in s9c to s10b (104 s in s9a), where sign-off advises 40 s for gate-level runs and mutants
- gatesim: 22 of 24 items; every run passes on both netlists from all four starting states but random_collision, which fails on both as at RTL (pending)
- coverage and mutants stop on random_collision (pending)

The release bar's run s10b ended:

::

   FAIL  bench        16 of 17 items passed, 167 s
   ERROR coverage     1 of 2 items passed, 172 s
   ERROR mutants      0 of 1 items passed, 447 s
   FAIL  electrical   19 of 28 items passed, 1251 s
   FAIL  rtl          4 of 6 items passed, 5069 s
   PASS  drc          3 of 3 items passed, 5522 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  gatesim      22 of 24 items passed, 6066 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL girder (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rtl, electrical; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

``make signoff`` runs the project's own checks in its second slot, the strict antenna deck first. The deck took 126 minutes (rt10's 88), so the other checks also ran beside it from 03:52 UTC in the same clone, on the same database, with their logs in ``build/own_checks_s8`` (``make -k -j 3 check-routed check-spares check-decap clock-report check-tm2 scan-flush bist-netlist xcheck-reset FLOW_WORK=... FLOW_VARIANT=eco CHECKS_OUT=build/own_checks_s8``). Their results, and the deck's:

=======================  ======================================================================================
check                    result
=======================  ======================================================================================
utilization, outline     pass: 52.58% (cells 2,689,730 um², macros 1,360,259 um², core 2,776.32 x 2,774.52 um); every other floorplan check passes
spares                   pass: 3,360 of 141,691 cells, 2.37%; farthest row location 162.9 um from a spare
decap                    pass: 27,490 cells, 5.60% of the row area
clock report             pass: core_clk insertion 2.711 to 3.239 ns at slow (spread 0.528 ns; rt10 0.537), 1.820 to 2.236 ns at typical; smp_clk spread 0.040 ns, spi_sck 0.018 ns; largest tree-pin slew 0.480 ns at slow
scan flush               pass: six chains flushed in 5,012 shift cycles
BIST on the netlist      pass: all ten macros in 50,525 cycles (421 us), and every fault step (runs/bist_netlist.rst)
RTL lockstep             pass: 12 runs, 8,283,780 core_clk cycles, 0 mismatches; random_collision fails its bench checks as at RTL (run later on the same netlist, outside make signoff's run, runs/rtl_lockstep.rst)
TM2 spacing, reset       pass; the four-state reset check on the RTL passes 23 probes
strict antenna deck      pass: 0 markers (rt10 had 12 over the allowance of 220, on one gate); 7,539 s
=======================  ======================================================================================

After the deck, ``make signoff``'s own slot ran the same checks on the same database into ``build/own_checks``, and every one of them passed there as well (the floorplan check and the eight others each ended with exit 0).

The kit's extra DRC rules
-------------------------

The kit's extra rules are its maximal deck (sg13g2_maximal.drc), which the command leaves out at a release above 10,000 cells. They have no result on the whole chip.

- ``make extra-drc`` ran them through the command on the GDS of rt10's ECO trial ``eco2`` from 22:05 UTC in the release's session, since the release's GDS did not exist yet. ``strmcmp`` on the two files later listed one difference, the capacitance buffer's instance (the same cell at the same place, under its new name). The deck ran flat on one thread, had printed nothing after 3 hours 47 minutes at 16.4 GB, and was stopped to leave memory to the release's sign-off runs.
- ``scripts/extra_drc.sh`` (``make extra-drc-deep``) ran the same deck on the released GDS in deep mode with four threads from 04:49 UTC in the next session. It used one core throughout, had written no rule's count by 09:12 UTC (4 hours 23 minutes, 12.1 GB), and was stopped.
- A 300 x 300 um clip of the core's centre, run alone with its output timed, took 518 s, half of it in the latch-up group (LU.a grows every tie's region by 20 um in steps of 0.1 um, 131 s alone). At that rate the whole die would take the deck about a day on one thread, which explains both stops.
- ``scripts/extra_drc_windows.py`` (``make extra-drc-windows``) cuts windows out of the released GDS with a border of 60 um, runs the deck on each flat (four at a time) and counts only the markers that lie wholly inside the window, since shapes cut at the clip's edge give false markers there. A first run in deep mode gave markers inside cells in those cells' own coordinates (fill cells cut at the clip's edge showed up at the origin, 2.4 x 0.89 um), so the script now runs the deck flat and fails on a marker that lies in any cell but the window's top. On the bad input (one Metal1 square of 0.04 um², rule M1.d) a window around the square fails with one marker, and a window beside it passes with the marker left out in its border. Its run on seven windows of the release:

======================================  ==============================  =======  ================================================
window (um)                             contents                        time     markers inside
======================================  ==============================  =======  ================================================
1400,1400 to 1700,1700                  core's centre                   304 s    0
1600,2600 to 1900,2900                  window macro's lower edge       830 s    0
2850,1650 to 3150,1950                  frame-buffer pair               822 s    0
0,0 to 450,450                          south-west corner, seal ring    281 s    288 Pad.kR, 4 Pad.d1R
1630,0 to 1930,400                      south output pad                364 s    384 Pad.kR, 1 Pad.d1R
3150,2320 to 3562.56,2620               east three-state pad            122 s    192 Pad.kR, 1 Pad.d1R
300,1400 to 600,1700                    core's west edge                107 s    0
======================================  ==============================  =======  ================================================

Every rule that the deck holds as required passes in every window. The markers are those of two recommended rules at the bond pads:

- Pad.kR (no TopVia2 under a pad opening): 144 TopVia2 cuts of 0.9 um (12 x 12 at a 5.34 um pitch) under each bond pad's opening, drawn inside the platform's ``bondpad_70x70`` cell. The windows' counts are two whole pads (288), and one whole pad with parts of its neighbours (144 + 2 x 120, 144 + 2 x 24). An earlier version of this record gave 96 cuts a pad, which was wrong.
- Pad.d1R (11.2 um from a pad opening to Activ inside the chip): each I/O cell's Activ lies 8.14 um from the opening of the bond pad that abuts it (for example 137.86 to 146.0 um on the south side).

The whole die
~~~~~~~~~~~~~

``make extra-drc-die`` runs the same script with ``tile=400``: the die is cut into 81 equal tiles of 395.84 um, each clipped with the 60 um border and run flat, six at a time. Tiles share their edges, so a marker counts in the tile that holds its centre, and a marker centred in a tile that reaches more than 30 um past it fails as unjudged, since it cannot be told from the clip's own edge markers. On a bad input of three 0.04 um² Metal1 squares over 800 um, one on the corner of four tiles, it counted M1.d 3, once each, and failed.

It ran on the released GDS from 10:47 to 13:04 UTC, beside the sign-off run s10a (below), in 13.1 core-hours (78 to 1,987 s a tile, the core's tiles the longest):

::

   81 tiles of 395.840 x 395.840 um over the die (0,0;3562.56,3562.56)
   window 40 (1583.36,1583.36 1979.2,1979.2): 292 rules, 0 markers inside, 4195 in the border left out, 541 s
   window 72: EXTRA DRC FAIL a Pad.d1R marker (137.86,3136;146,3216.553) reaches past the tile's margin and is not judged
   window 72 (0,3166.72 395.84,3562.56): 292 rules, 96 markers inside, 383 in the border left out, 148 s
     Pad.kR               96
   markers inside the windows, by rule: Pad.d1R 103, Pad.kR 9792
   EXTRA DRC FAIL

=========  ======================  =========================================================================
rule       markers                 where
=========  ======================  =========================================================================
Pad.kR     9,792                   144 under each of the 68 bond pad openings
Pad.d1R    103, and 9 unjudged     every bond pad beside its I/O cell; the 9 are the same rule's 80 um edges of pads that cross a tile's edge
others     0                       no marker of any other rule, required or recommended, lies inside a tile
=========  ======================  =========================================================================

Every rule that the deck holds as required passes over the whole die, and so does every recommended rule but the two at the bond pads. The tiles leave two things out: density, which the deck judges on each clip rather than on the die (the command's own density check covers it), and the seal ring's and LBE's rules, which reach farther than the border and are judged only inside a tile.

Neither bond pad rule is fixed in release 1.0. Both are recommendations for wire bonding, and all 68 bond pads are the same cell, placed against their I/O cells in the same way. The branch ``s10-pad`` holds a fix that a later release can take (its runs/bond_pads.rst): a bond pad of the project's own, written by a script at build time, with 7 um of exit metal next to the I/O cell, every via in that strip and none under the opening, which moves the opening 7 um outward (15.14 um from the I/O cell's Activ, 28.74 um from the seal ring, where Pad.dR asks 25). On a copy of the released GDS with its bond pads swapped, four pad windows gave no marker, against 288/384/192/144 Pad.kR and 4/1/1/1 Pad.d1R on the release. No chip has been built with it.

Open
----

- The chip is not signed off: random_collision fails (cases 4 and 5 of seed 1), so bench and coverage are open, mutants stops and gatesim fails that run on both netlists (signoff/pending). runs/random_collision_cause.rst records the causes and the attempts on the branches ``s8-rtl`` and ``s9-rtl``, none merged.
- The spi_miso pad at 10.25 pF against its table's 10 pF (signoff/pending, runs/pad_load.rst).
- The release bar's run (s10b) fails on the open items and on rtl.
- The kit's extra DRC rules: over the whole die only the two recommended bond pad rules are marked (above); their fix is on the branch ``s10-pad`` and not in the release.
- The rtl check passes alone (s10c) and passed in s9a, and fell back and failed in s9b, s9c, s10a and s10b on the same inputs; patience 8 did not change it. It stands as a 'tool:' row in signoff/pending, and no whole run has been made with that row in place.
