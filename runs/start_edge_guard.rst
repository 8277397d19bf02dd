Start edge guard on the second sample of a pair
===============================================

The lane sets a sample within 1/8 sample of a telegram's estimated first edge to zero in the cleaned window (runs/lane_edge_guard.rst). In ``sic_nco`` the flag ``guard_start_b`` does this for the second sample of a pair. With its assignment removed, every test in CI passed. We ran all 22 bench runs (the 12 of sign-off, the 7 fault runs and the 3 collision runs, ``+seed=1``) on main's RTL (3c74ba3) and on a copy with the line removed, once plain and once with ``+verbose`` (runs guard_cmp and guard_cmp_verbose). The logs differ only in their Verilator time lines, so every record that the host read, header, timestamp and level, came out the same.

Cause
-----

A scratch copy of the RTL that prints each pair in which either start guard acts (probe bench, not committed) shows that the flag is set in mode_t, collision, collision_sync_block1, resets, random_collision and bist. We did not trace each of those runs. The lane model's comparison on the faulty RTL stops at the first differing cleaned word, and in mode_t and collision that word holds a small residue, (4, 1) and (-1, 1), where the guard writes zero:

::

    MISMATCH clean at cycle 109683 word 150: model fe02010000ff00, trace fe02010401ff00
    MISMATCH clean at cycle 621208 word 316: model ff01, trace ff01ff01

A residue of that size is what the sample gets when the estimated edge falls before it, since it is then regenerated in part. The stronger telegram is left there at full level only when its first edge is estimated after the sample, and that costs a weaker block only where the sample lies inside the weaker telegram's data. So the stronger telegram must come second, with its first edge on a whole sample at an odd index.

Scans
-----

The bench run collision_start_edge places the weaker-first case of the collision run's channel 1. A mode-C telegram of L = 10 comes first, and a mode-T telegram of L = 10 at full level preempts it, with its leading edge 300 samples later on a whole sample. A draw, as seed and number with random_collision's generator, sets the channel, both carrier phases and the noise seed, and ``+position`` puts the edge on a chosen index mod 4. Every scan ran single draws from power-on (``+first=N +draws=1``) on main's RTL and with the line removed. The weaker telegram has two blocks.

==========  =====  ========  ======  ===============  ============  ===================  ===============
scan        level  index     draws   RTL reads both   fault reads   full reads lost      records differ
==========  =====  ========  ======  ===============  ============  ===================  ===============
start_b     9 dB   1 mod 4   40      29               29            0                    2
start_b     9 dB   3 mod 4   40      39               39            0                    2
start_b     12 dB  1 mod 4   40      27               27            0                    1
start_b     12 dB  3 mod 4   40      40               38            2                    2
start_c     12 dB  1 mod 4   160     94               94            0                    4
start_c     12 dB  3 mod 4   160     142              130           12                   17
==========  =====  ========  ======  ===============  ============  ===================  ===============

Scan start_b took seeds 11 to 20 and scan start_c seeds 21 to 60, draws 0 to 7 of each. Where the records differ and the fault loses no block, it raised the residual block 0 level by one step. In one draw at index 1 mod 4 (seed 54, draw 4) the fault lost the block 0 of a weaker telegram whose block 1 main's RTL had also lost. Where a full read is lost, the residual block 0 fails its CRC and block 1 gives no record:

::

    DRAW 3 seed 15 ch 5 phases 4.04 0.87 noise 706865, stronger at 323 (3 mod 4): stronger 2/2, weaker 2/2, model 2/2 2/2, residual records 0xd9702810 at 278 0xb9708410 at 663
    DRAW 3 seed 15 ch 5 phases 4.04 0.87 noise 706865, stronger at 323 (3 mod 4): stronger 2/2, weaker 0/2, model 2/2 2/2, residual records 0xd9602810 at 278

The weaker telegram starts at sample 20.6 with a chip period of 4.004 samples, so an edge at index 323 lies 2.1 samples after a weaker chip edge, near mid-chip, and one at index 321 lies 0.1 sample after one. At 9 dB the fault lost no block in 80 draws. Before these scans, 48 draws of seeds 1 to 4 on one run each, at 9 dB and all four positions in turn (scan start_a), gave one changed outcome, a draw that the fault read and main's RTL did not.

Tests added
-----------

- collision_start_edge runs at 12 dB with the edge on index 3 mod 4. ``make bench-start-edge`` runs it from power-on on each draw of ``START_EDGE_DRAWS``, and each draw must give both telegrams in full. The six draws are those of start_b and start_c that main's RTL and the reference model read in full and the fault loses. The draws that the fault loses but the model does not read were left out. The draws were chosen by that scan, so the run catches this fault by construction, and it is not a measure of the collision figure.
- ``make lane-model-ci`` runs the lane model comparison (``scripts/lane_model_check.sh``) on the traces of mode_t, collision and resets. mode_t and collision hold the second-sample guard, and resets holds both start guards. Any change of a cleaned sample in those runs fails it.

Both are in ``make ci``. The scans ran on an earlier form of the task with the same placement. The committed form was run again on all six draws (run start_final, bench build of c9a8687 with each RTL):

=====================  ==============  ===========================  ============================
draw (seed:number)     main's RTL      guard_start_b removed        guard_start_a removed
=====================  ==============  ===========================  ============================
15:3                   pass            fail, weaker 0/2             pass
28:5                   pass            fail, weaker 0/2             pass
40:3                   pass            fail, weaker 0/2             pass
43:5                   pass            fail, weaker 0/2             pass
48:3                   pass            fail, weaker 0/2             pass
49:1                   pass            fail, weaker 0/2             pass
=====================  ==============  ===========================  ============================

Each draw takes 2.6 to 2.9 s of simulation. The lane model comparison gave:

=================  ==========  =================================  =================================
run                main's RTL  guard_start_b removed (lmc_mut)    guard_start_a removed (lmc_muta)
=================  ==========  =================================  =================================
mode_t             PASS        FAIL                               PASS
collision          PASS        FAIL                               PASS
resets             PASS        not run                            FAIL
sample_port        PASS        not run                            FAIL
handover_passed    PASS        not run                            FAIL
=================  ==========  =================================  =================================

Main's RTL was compared in runs lmc_base (mode_t, collision) and lmc_base2 (the other three).

Open
----

- The removal of ``guard_start_a``, the first sample's guard, also passed every earlier CI test. collision_start_edge does not catch it, because its edge lies on the second sample. Only lane-model-ci catches it, on the resets trace. No port-level run holds it.
- With the edge on index 1 mod 4, main's RTL read the weaker telegram in full in 94 of 160 draws of start_c, where the reference model read 126. At index 3 mod 4 it read 142 and the model 141. This loss is part of the weaker-first shortfall of the collision figure, and it was not traced.
- collision_start_edge runs only in ``make ci``, not in sign-off's bench, which holds its twelve runs.
