BIST duration from a rising tst_bist
====================================

The integration notes and the README gave 50,525 cycles for a memory BIST run, taken from the first BIST of the bench run ``+test=bist``. March C- on 512 words makes ten accesses per word, and with two backgrounds and five groups of two macros that is at least 51,200 cycles, so the figure was short of the run itself.

Cause
-----

``test_bist`` raises ``tst_bist``, waits 2 us and then makes three SPI reads (``STATUS``, ``ID`` and ``RECORD_WORDS``) before it calls ``wait_bist_done``, and that task started its timer when it was called. The figure therefore left out the 2 us and the three frames.

Fix
---

``wait_bist_done`` takes the start time as an optional argument, and ``test_bist`` passes the time at which it raised ``tst_bist``. Every other call still counts from the call, as before. The printed line keeps its form (``BIST done after N ns``), so ``scripts/bist_netlist.sh`` reads it unchanged.

Runs
----

Both runs were built with ``scripts/bench_build.sh OUT 2`` and run as ``OUT/obj/bench +test=bist`` at 8.333 ns. ``d14_bist_before`` is main at 47d7e25, and ``d14_bist`` is the same bench with the new timer.

::

   d14_bist_before:  STEP 1331.0 ns: started by tst_bist, the mbist mode
                     BIST done after 421022 ns
   d14_bist:         STEP 1331.0 ns: started by tst_bist, the mbist mode
                     BIST done after 426832 ns
                     SUMMARY bist: 3709 checks, ... 0 failures, 3687027.3 ns
                     BENCH PASS

================  ==========  ==============  =============================================
run               first run   cycles          timer starts
================  ==========  ==============  =============================================
d14_bist_before   421,022 ns  not counted     after 2 us and three SPI reads
d14_bist          426,832 ns  51,216          at the rising ``tst_bist``
================  ==========  ==============  =============================================

The cycles are rising ``core_clk`` edges, counted from the rising ``tst_bist`` to the rising ``sts[4]`` by a counter added to a scratch copy of the bench (run s16_bist_edges on a8b545a, ``EDGES 51216 at 428163.4 ns``). The bench toggles ``core_clk`` every ``period_ns / 2.0`` under a 1 ps precision, so its period is 8.334 ns, not 8.333 ns, and 426,832 ns is 51,215.7 periods. The BIST sequence has fixed waits, so traffic does not move the count, but the synchroniser on ``tst_bist`` adds one cycle of spread with the pin's phase against the clock.

The 51,216 cycles run from the pin to ``sts[4]`` at the pin, so they include the two-flop synchroniser on ``tst_bist``, the start sequence with its idle cycles around ``A_BIST_EN`` and the status register. The runs started over SPI in the same bench take 426,751 to 426,754 ns from the start of the write frame. Both runs pass every check, and the bench's run time is unchanged (3,687 us simulated).

Not run: the gate-level BIST (``make bist-netlist``), which needs a final netlist. The RTL lockstep of s12a found no mismatch between that netlist and the RTL, so we expect the same count there.
