Run r20: respin of ab7e25e, stopped in the ECO stage
====================================================

Run r20 is ``make signoff SIGNOFF_THREADS=6 FLOW_THREADS=8`` on a clean clone of ab7e25e with an empty build folder, started at 15:48 UTC. Its RTL is that of 8fc3f14, with the lane's unfinished-pass mend (385f4b1), the residual demodulator's rounded level step (dbf1b95) and the lane's edge guard (8fc3f14), none of which r18 has. It does not have the lane's span start read (13b6c3a), which main took later the same day. The machine carried two collision records, bench and model runs and two CI runs beside it, at a load average of 7 to 15 on 15 cores.

Flow
----

==========================  ======================================================================
stage                       figure
==========================  ======================================================================
clock tree                  setup 0.00 ns, hold +0.05 ns, at 16:45
global route                setup -0.29 ns (TNS -16.00), 0 overflow, at 17:26
detailed route              80 minutes, 0 violations, at 18:47
routed, before the ECO      setup -0.487 ns (TNS -7.53) at slow, hold -0.015 ns at fast
ECO round 1                 setup -0.298 ns (TNS -0.40) at slow, hold +0.050 ns at fast
ECO round 2                 running when the work landed
==========================  ======================================================================

The tree and global-route figures are the stages' ``worst slack max``, ``tns max`` and ``worst slack min`` lines and the final congestion report, and they equal those of run flowcheck_guard on the same RTL at the same 8 threads (runs/flowcheck_guard.rst). The ECO figures are the ECO stage's ``ECO before`` and ``ECO after`` lines.

After round 1 the worst setup path runs in lane 0 from the residual demodulator's input flop to its discriminator's product register::

  Startpoint: u_core.g_sic_lane0.u_sic_lane0.res_pair_ahead[14]$_DFF_P_
  Endpoint: u_core.g_sic_lane0.u_sic_lane0.u_res_dmd.u_disc0.product_b[14]$_DFF_P_
  -0.298   slack (VIOLATED)

Round 1 recovered 0.19 ns of setup and all of the hold, where r19's first round met both on the RTL without the edge guard. Each round took about 50 minutes on the loaded machine, so the ECO stage, the final stage, the GDS and sign-off could not end before the work landed.

Not run
-------

- ECO rounds 2 and 3, the final stage, the GDS with seal ring and fill, the hand-off views, sign-off and every own check.
- The record of excepted endpoints was not renewed, since sign-off did not run.
- Main's RTL has moved on by the lane's span start read (13b6c3a), so the next respin is of main and not of this commit.
