Run r19: respin of 75ea6f0, stopped in the ECO stage
====================================================

Run r19 is ``make signoff SIGNOFF_THREADS=6 FLOW_THREADS=8`` on a clean clone of 75ea6f0 with the lock beside it and an empty build folder, started at 15:50 UTC. Its RTL carries the lane's unfinished-pass mend (385f4b1) and the residual demodulator's rounded level step (dbf1b95), which r18 lacks, and not the lane's edge guard (8fc3f14), which came later the same day. The run was still in the ECO stage when the work landed, so it has no final database, no GDS and no sign-off.

Flow
----

==========================  ======================================================================
stage                       figure
==========================  ======================================================================
clock tree                  setup -1.06 ns (TNS -3.55) at 16:54, hold +0.05 ns
global route                setup -0.35 ns (TNS -20.37), 0 overflow, at 17:41
detailed route              61 minutes, 0 violations, at 18:54
routed, before the ECO      setup -1.066 ns at slow, hold -0.088 ns at fast
ECO round 1                 setup +0.035 ns at slow, hold +0.011 ns at fast and +0.191 ns at slow
ECO round 2                 the same timing; 18 antenna violations mended with 26 diodes, 0 left
ECO round 3                 running when the work landed
==========================  ======================================================================

The tree and global-route figures are the stages' own ``worst slack max`` and ``tns max`` lines, and they equal those of flowcheck_e275 on the same RTL at the same 8 threads (runs/flowcheck_e275.rst), so the flow repeats here as well. The ECO figures are the ECO stage's ``ECO before`` and ``ECO after`` lines. Before the ECO, setup was 0.66 ns worse than r18's -0.405 ns, and one round recovered it, against three rounds in r18.

Detailed route took 61 minutes against r18's 31. The machine carried two or three collision sweeps and a CI run beside it, at a load average of 9 to 12 on 15 cores.

Not run
-------

- ECO round 3, the final stage, the GDS with seal ring and fill, the hand-off views, sign-off and every own check.
- The record was not renewed, since sign-off did not run. The RTL on main has moved on by the edge guard, so the next respin is of main and not of this commit.
