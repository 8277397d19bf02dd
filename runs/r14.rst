Run r14: main with this round's mends through the flow
======================================================

``make signoff SIGNOFF_THREADS=4`` on a clean clone of df0b0fb, with the flow at its pinned 8 threads, from 22:44 UTC. df0b0fb carries the estimator's waiting jobs and the five-bit block index (runs/block_end_queue.rst), the search loop's phase retry and rate rule (runs/search_retry.rst, runs/search_rate.rst), and the measured ``CELL_GROWTH``. It does not carry the window port's mend for pass_stall (runs/pass_stall_slot.rst), which came after it. The flow reached the finished GDS and its views at about 01:40, and the sign-off command and own checks were still running when the session's work was landed, so no verdict is recorded.

Flow
----

=====================================  ===========================================
figure                                 r14
=====================================  ===========================================
synthesized cell area                  2,318,123 um² (floorplan check: 52.66% expected after the tree)
utilization after the tree and repair  52.51% (check_floorplan on 4_1_cts.odb, pass)
utilization of the final database      55.00% (cells 2,876,749 um²)
detailed route                         0 violations
setup at slow before the ECO           -0.467 ns (TNS -2.30)
after ECO round 1                      -0.381 ns (TNS -0.63), hold +0.172 slow, +0.046 fast
after ECO round 2 and antenna passes   -1.193 ns (TNS -2.08), hold +0.172 slow, +0.050 fast
=====================================  ===========================================

Setup is not closed. Round 2 read -0.381 ns before its antenna passes and -1.193 ns after them. An OpenSTA session on the final database at slow, with the flow's extraction rules and the func SDC, finds two violating endpoints, both behind SRAM data outputs that also break their capacitance limit (0.16 and 0.13 pF against 0.064 pF, ``make check-capacitance``)::

   Startpoint: u_core.win_ram5.u_sram
   Endpoint: u_core.u_win_port5.lane_rdata[48]$_DFF_P_
        1    0.163    0.444    7.030   10.035 ^ u_core.win_ram5.u_sram/A_DOUT[48]
        1    0.114    0.121    0.386   10.422 ^ cap_5_4_eco_036455/X (sg13g2_buf_8)
        ...  five more buffers on the wire ...
                                    -1.084   slack (VIOLATED)
   Endpoint: u_core.u_win_port7.lane_rdata[55]$_DFF_P_
                                    -0.803   slack (VIOLATED)

The read path itself is 7.03 ns of the SRAM's access time into 0.163 pF, so the first buffer sits far from the pin, and the ECO's buffer was not placed at the pin. The next step is to put that buffer beside the pin on each of the two nets, and to find why these two nets run long after the antenna passes.

The routed utilization is 2.4 points over the target of 52%. The waiting jobs of the estimator add about 1,160 flops, and the die is at the locked limit of 12,692,000 um², so the outline cannot grow.

Sign-off
--------

The command's first groups, read from its log before landing:

::

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 16 runs (at most 12)
   OPEN  size         1 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 182 s
   PASS  placement    3 of 3 items passed, 296 s
   PASS  crossings    12 of 12 items passed, 382 s
   FAIL  bench        18 of 21 items passed, 512 s
   PASS  antenna      1 of 1 items passed, 597 s

Sign-off's bench holds at most twelve runs, so the four new runs moved to ``make bench-faults`` on main. bench failed on pass_stall, which has no pending row at df0b0fb, and on residual and random_collision as listed. The bench's runs took 80 s in all.
