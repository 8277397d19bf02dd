Release 1.0
===========

Release 1.0 is the chip that ``make signoff`` builds from commit 2365545 (RTL 5fd315f): a clean clone of that commit with an empty ``build/``, a link to a new folder under /var/cache. ``make signoff SIGNOFF_THREADS=4`` ran the flow from synthesis to the finished GDS and the hand-off views, then the sign-off command and the project's own checks, two at a time. The chip is not signed off. Every sign-off group that ended passes, or is open only on items that signoff/pending lists, but antenna, which fails because its pending row had nothing left under it (the row is removed now). The run had not ended when the session's time ran out, so the command gave no verdict line (see below).

How it was run
--------------

- ``make signoff SIGNOFF_THREADS=4`` from 22:49 UTC, at 8 flow threads; the flow ended at 01:54 and the sign-off run and the strict antenna deck started then. Beside it ran a run of the kit's extra DRC rules on the ``eco2`` trial's GDS and a gate-level trial of that netlist (both below), and an RTL experiment of 3 threads on a branch of its own.
- Two earlier starts from 7bbbcbb were stopped: one in synthesis, to raise the sign-off jobs from 3 to 4, and one in the detailed route, once the gate-level trial on ``eco2`` had shown that the ECO's capacitance buffer was named ``5_4_eco_round1_cap_0...``, which is no Verilog identifier, so that sign-off's export of the final netlist could not be read back (``final.v:138247: syntax error``). 2365545 starts the name with a letter; the stages before the ECO are unchanged.
- ``signoff run signoff/girder.toml --release`` was started on the same database when the flow had ended (01:54 UTC), beside the sign-off run of ``make signoff``. After 28 minutes the two runs' main processes held 16.4 and 15.5 GB beside the DRC decks, and the kernel's memory guard stopped the release run's (its other processes were then stopped by hand). Its groups that had ended agree with those of ``make signoff`` (lines below). It was not started again, since a second run of about two and a half hours would not end inside this session; it is the first step of the next.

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

The sign-off command ran as ``make signoff`` starts it (``signoff run signoff/girder.toml -D results=build/signoff_flow/results/ihp-sg13g2/girder/eco --out build/signoff -j 4``), beside the strict antenna deck. Its groups, in the order in which they ended, with the seconds from the run's start:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  placement    3 of 3 items passed, 170 s
   FAIL  antenna      1 of 2 items passed, 261 s
   OPEN  coverage     1 of 2 items passed, 266 s
   PASS  crossings    12 of 12 items passed, 298 s
   OPEN  bench        16 of 17 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  grid         11 of 11 items passed, 696 s
   PASS  parasitics   3 of 3 items passed, 2564 s
   OPEN  electrical   19 of 28 items passed, 2566 s
   PASS  slack        63 of 63 items passed, 2571 s
   PASS  corners      15 of 15 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 5377 s
   PASS  macros       11 of 11 items passed, 5580 s
   OPEN  mutants      0 of 1 items passed, 5928 s
   PASS  exceptions   3 of 3 items passed, 5990 s
   PASS  constrained  26 of 26 items passed, 5991 s
   PASS  clocks       27 of 27 items passed, 5992 s
   PASS  sdc          31 of 31 items passed, 5992 s
   PASS  power        5 of 5 items passed, 6039 s
   PASS  ir           2 of 2 items passed, 7046 s
   PASS  lvs          25 of 25 items passed, 7191 s
   PASS  routing      5 of 5 items passed, 8059 s
   not ended at 04:25 UTC: gatesim, rtl, levels, goals, faults, record

The lock check (left out above) reads N/A in the clone, which has no locked files beside it; CI compares them. The release bar's run had ended the same groups as these, up to grid, with the same results (``--release`` turns bench's open item into a fail and coverage's into an error) before it was stopped.

Figures, read from the run's own reports (build/signoff/timing, build/signoff/ir), all as on rt10's ECO trial ``eco2``:

- setup +0.081 ns at slow in func and mbist (``u_core.u_live_dmd.s_kill`` to ``fbw_data[12]``), +1.399 ns in shift; hold +0.050 ns at fast in every mode and +0.172 ns at slow (runs/release_1_0_paths.txt, from scripts/worst_paths.py)
- slew and fanout: every item passes; capacitance fails only on the spi_miso pad, 10.25 pF at slow and 10.24 pF at typical and fast against its table's 10 pF, in every mode (pending)
- antenna: no net over the rule; the group fails only because its pending row had nothing under it, and the row is removed
- static drop 1.06% on VDD and 1.12% on VSS with the supply pads as sources; power passes its five items (the total is printed in report.json, which the stopped run did not write; rt10 read 144.78 mW at typical on the storm window)
- DRC passes every counted rule (the kit's extra rules left out, as at a release above 10,000 cells; 842 markers inside black boxes, where a bond pad meets its I/O cell, not counted); LVS 25 of 25
- routing passes its five items; clocks 27 of 27; sdc, constrained and exceptions pass; equiv and the structure, crossings and size checks pass
- bench: 16 of 17 items, the run random_collision failing (pending); the runs took 78 s in all, where sign-off advises 40 s for gate-level runs and mutants
- coverage and mutants stop on that run (pending)

gatesim had started 48 of the synthesised netlist's 48 runs and 40 of the final netlist's 48 when the session's time ran out; 44 and 36 of them had passed, 4 runs of random_collision on the synthesised netlist and 0 on the final one failed, as at RTL, and the rest were still running. A trial of the same check on ``eco2``'s database, with the capacitance buffer renamed as 2365545 names it (``--only equiv,rtl,gatesim``, 8,604 s at three jobs), passed equiv and rtl (7 of 7, every register paired) and gatesim on both netlists but for the four runs of random_collision on each (22 of 24 items).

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
TM2 spacing, reset       pass; the four-state reset check on the RTL passes 23 probes
strict antenna deck      pass: 0 markers (rt10 had 12 over the allowance of 220, on one gate); 7,539 s
=======================  ======================================================================================

After the deck, ``make signoff``'s own slot ran the same checks on the same database into ``build/own_checks``, and every one of them passed there as well (the floorplan check and the eight others each ended with exit 0).

The kit's extra DRC rules
-------------------------

``make extra-drc`` ran on the GDS of rt10's ECO trial ``eco2`` from 22:05 UTC, since the release's GDS did not exist yet and its layout was expected to be the same. ``strmcmp`` on the two files later listed one difference, the capacitance buffer's instance (the same cell at the same place, under its new name), and nothing else. The density, wells, front-end and back-end decks ended. The kit's extra deck (sg13g2_maximal.drc, flat on one thread) had printed nothing after its start and held 16.4 GB after 3 hours 47 minutes, when the release's two sign-off runs left the machine with under 4 GB free; it was stopped then, so the extra rules have no result on the release. A run needs the machine to itself, or at least 20 GB beside other work, and likely more than four hours.

Open
----

- The sign-off run of ``make signoff`` had not ended gatesim, rtl, levels, goals, faults, record when the session's time ran out, and so has no verdict line; the release bar's run (``--release``) was stopped by the kernel's memory guard after 28 minutes. Both must run again on this database, one at a time, each with about two and a half hours and the machine to itself.
- The run random_collision fails (cases 4 and 5 of seed 1), so bench and coverage are open and mutants stops (signoff/pending). runs/random_collision_cause.rst records the cause of case 5 and a fix on the branch ``s8-rtl`` that is not merged, since it loses two blocks elsewhere in the bench.
- The spi_miso pad at 10.25 pF against its table's 10 pF (signoff/pending, runs/pad_load.rst).
- The kit's extra DRC rules have no result (above).
