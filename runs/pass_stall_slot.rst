Whole-window pass after an early stall
======================================

A sample write into the lane's window early in a pass, while the lane's first words still leave every other port cycle free, made the whole pass slow. The specification's limit for a whole-window pass is 1,040 cycles. The bench's pass_stall run on main's RTL (run ``slot_pass_main``) read::

  FIGURE sic_window_cycles_stalled 1085
  CHECK FAIL 1754411.0 ns: pass stall: whole-window pass of 1085 cycles with sample writes in it, over the limit of 1,040

Cause
-----

The displaced access waited one cycle in the port's skid register, and the skid register emptied at the next free port cycle. Only that one access was granted late, so its word landed one cycle late on a read slot. The lane still left its free read slot when the stall reached it. From then on word starts shared their cycle with landings, the loop from generation to landing took 13 cycles, and six credits gave 11 cycles per 5 words to the end of the pass. Under a full port the same stall delays every access by one cycle, so the interleave survives and the pass is one cycle longer.

Fix
---

The window port now keeps every lane access a cycle late through the skid register after a stall, and ends the delay at the first cycle without a lane access from six cycles after the stall on. That is the lane's free slot, two cycles for the stall to reach the lane, one to leave the slot and three for the request to reach the port. The whole in-flight stream then moves by one cycle, as it does under a full port. The lane and its credits are unchanged, and the delay is never set without a stall, so passes without one write back the same words at the same cycles. The model's stream timing follows the port.

Before a change to the RTL, candidate rules ran on a scratch cycle model of the model's stream timing, with one stall at every cycle of a pass (run ``slot_model``). A delay that ends anywhere from four to eight cycles after the stall keeps every position within two cycles, and six keeps it within one.

=================  ==================  ==================
pass               before, worst       after, worst
=================  ==================  ==================
511 words          +103 (cycle 6)      +1
149 words          +30 (cycle 6)       +1
65 words, acquire  +1                  +1
40 words           +9 (cycle 6)        +1
=================  ==================  ==================

Runs
----

- ``slot_probe_main`` and ``slot_probe`` are the storm run with a forced sample write at each of 92 pass cycles (0 to 80, then 101 to 1021), on main's RTL and on the fix, with a throw-away probe bound into each lane that prints the length of every pass. Cycles 43 to 55 are left out, because the forced write lands on the storm's own traffic there and the run fails on main as well.
- ``slot_bench`` is every run of design.json with the runs block_ends, pass_stall, rate_offset and last_block of the bench branch merged into a scratch copy, one process per run, three at a time, on Verilator.
- ``slot_lmc`` is ``make lane-model-check``.

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
pass_stall, whole-window pass          1,085 (fails)       1,030 (passes)
probe, 511-word pass, worst            1,044 (cycle 6)     1,036
probe, 149-word pass, worst            342 (cycle 10)      311
probe, forced write at cycles 0 to 5   1,035 and 310       1,035 and 310
residual, mode-T quiet, blocks 0, 1    1.434, 0.999        1.434, 0.999
=====================================  ==================  ==================

In ``slot_bench`` the runs of main's list pass except residual (the mode-T quiet figure above) and random_collision (cases 4 and 5, three failed checks), as in the pending list. Of the merged runs pass_stall passes, and block_ends, rate_offset and last_block fail on faults that this change does not touch. The pass_stall run reports at most 7 cycles from a read to its write-back, 8 with a sample write between. In ``slot_lmc`` the traced and predicted schedules match the trace in all four runs, and the nominal schedule's mismatch counts (2,005, 2,898, 0 and 11,934) are those of main.

Not run: sign-off, the mutants and coverage checks, the flow and timing of the changed port, and a probe of 40-word passes, which the storm run does not make.
