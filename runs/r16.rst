Run r16: the respin of the live demodulator, estimator and lane mends
======================================================================

``make signoff SIGNOFF_THREADS=4`` on a clean clone of a8b545a, with the flow at its pinned 8 threads, from 15:45 UTC. a8b545a carries every RTL mend since release 1.1: the estimator's waiting jobs and five-bit block index (runs/block_end_queue.rst), the window port's slot after a sample write (runs/pass_stall_slot.rst), the search loop's phase retry on the seventh alike chip and its rate rule, neither acting on the chip at which the sync matches (runs/search_retry.rst, runs/search_rate.rst, runs/sync_chip.rst), and the ECO's capacitance buffer at the driving pin (da3ea1f). The flow reached the finished GDS and its views at about 19:05. The lock comparison was not applicable in this clone, because it has no lock beside it.

Flow
----

=====================================  ===========================================
figure                                 r16
=====================================  ===========================================
synthesized cells                      222,795 (5,174,270 um² with the macros)
after the tree and repair              setup +0.01 ns, hold +0.05 ns; utilization 52.68% (check_floorplan on 4_1_cts.odb, pass)
global route                           0 overflow; -0.44 ns (TNS -38.11) after repair, diodes and their legalisation
detailed route                         0 violations
setup at slow before the ECO           -0.657 ns (TNS -3.10), hold -0.050 ns at fast
after ECO round 1                      -0.098 ns (TNS -0.19), hold +0.157 slow, +0.050 fast
after ECO round 2 and antenna passes   -0.084 ns (TNS -0.16), hold +0.157 slow, +0.050 fast
=====================================  ===========================================

The capacitance step now puts its buffer at the driving pin. Round 1 gave two drivers a buf_8 each, at (1695.1, 2564.8) and (1697.5, 2564.8), and round 2 found none left. The SRAM data outputs that r14 lost to a buffer at the macro's corner are not among the violators. ``make check-capacitance`` on the final database finds no core pin over its limit at slow, typical or fast, the ``spi_miso`` pad exempt at 10.25 pF (run capchk_r16).

The floorplan check on the final database (run cfp_r16) fails on two lines: utilization 55.34% against 52% +- 1 (cells 2,902,349 um² with the diodes, decap excluded, and the ECO's cells), and one of u_win_port3's 684 cells away from its macro's pin edge. After the tree it passed at 52.68%. The one cell was not traced.

Setup is not closed. The two violating endpoints are products of the residual demodulator's discriminator in lane 0 (``u_res_dmd.u_disc0.product_a[15]`` and ``[14]``), 7.6 ns of small cells from ``res_pair_ahead`` that end in a ``nor4_1`` at a slew of 0.49 ns, so the flop's setup time is 0.476 ns::

   Startpoint: u_core.g_sic_lane0.u_sic_lane0.res_pair_ahead[2]$_DFF_P_
   Endpoint: u_core.g_sic_lane0.u_sic_lane0.u_res_dmd.u_disc0.product_a[15]$_DFF_P_
        3    0.039    0.536    0.616    7.471 ^ _201686_/X (sg13g2_xor2_1)
        ...
        1    0.016    0.492    0.426   10.549 ^ _215187_/Y (sg13g2_nor4_1)
                           -0.476   10.467   library setup time
                                    -0.084   slack (VIOLATED)

Round 2's repair estimated +0.044 ns on this path before its nets were routed again, and repair could not buffer the ``xor2_1`` (``makeBufferedNet failed for driver _201686_/X``).

A third round with sizing and pin swaps only, at a setup margin of 0.2 ns, was tried on r16's routed database outside the flow (run r16_eco3: ``flow/eco.tcl`` with buffering and cloning skipped, ``ECO_INPUT=5_4_eco``). Its repair estimated +0.206 ns after 11 resized cells and 13 pin swaps, and after the route of the 64 changed nets, the antenna passes and extraction it read -0.070 ns (TNS -0.13) on ``product_a[14]``, whose path is 27 cells from ``res_pair_ahead[0]``. A first attempt with buffering stopped in repair (``RSZ-0074 Failed to build tree from global routes``). The gap between the repair's estimate and the extraction on these nets is about 0.27 ns, so more rounds of the same kind are unlikely to close it. The discriminator's product in one cycle is the cause, and the next step is a register inside it or its operands registered nearer the multiplier. That round is not in the flow.

Sign-off
--------

The command's groups as read from the run's log at about 21:20 UTC, while gatesim, the remaining groups and the own checks were still running:

::

   PASS  design       14 of 14 items passed, 4 s
   OPEN  size         1 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 451 s
   PASS  crossings    12 of 12 items passed, 485 s
   OPEN  coverage     1 of 2 items passed, 497 s
   PASS  placement    3 of 3 items passed, 647 s
   PASS  antenna      1 of 1 items passed, 1267 s
   OPEN  bench        15 of 17 items passed, 4438 s
   PASS  power        5 of 5 items passed, 4958 s
   PASS  grid         11 of 11 items passed, 5179 s
   PASS  drc          3 of 3 items passed, 5254 s
   OPEN  mutants      0 of 1 items passed, 5526 s
   PASS  lvs          26 of 26 items passed, 5856 s
   FAIL  electrical   16 of 28 items passed, 5995 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst sink_diode_13816/A 2.939 ns (at most 2.507),
                u_core.u_win_port1.generation[0]$_DFFE_PN0P_/D 2.939 ns (at most 2.507)
           (the same in shift and mbist; capacitance fails on the spi_miso pad alone, under its 'tool:' row)
   FAIL  slack        61 of 63 items passed, 6002 s
           fail setup/func/slow_1p08V_125C: -0.084404 ns (at least 0)
           fail setup/mbist/slow_1p08V_125C: -0.084404 ns (at least 0)
   PASS  corners      15 of 15 items passed, 6002 s
   PASS  exceptions   3 of 3 items passed, 6550 s
   PASS  constrained  26 of 26 items passed, 6551 s
   PASS  clocks       27 of 27 items passed, 6551 s
   PASS  sdc          31 of 31 items passed, 6551 s

The slew miss is new: one net of the window port 1 with a sink diode, over the limit at slow in every mode. It was found after the run's ECO and was not traced. bench failed only on residual and random_collision, as their pending rows give. The timing reports of every mode and corner were written, and scripts/worst_paths.py gives runs/r16_paths.txt from them: setup -0.0844 ns at slow in func and mbist on the path above, +1.2594 ns in shift, and hold +0.0504 ns at fast in every mode. No verdict of the whole run is recorded here, because the session's work was landed before the run ended.
