Main through the flow after release 1.1 (run r13)
=================================================

Main now differs from release 1.1 in its RTL (the rate estimate of runs/live_faults.rst and the landing index of runs/land_index.rst) and in its flow (scan chains stitched tree by tree and a buf_16 beside each clock pad, runs/scan_tree.rst and runs/clock_trunk.rst). Neither change had been taken through the whole flow together. We ran main at 93b9204 on a clean clone, stage by stage, to see where the next freeze stands before any route, as the freeze asks. The run is exploratory: it used six threads, where ``make signoff`` uses eight, so its databases are not the release's.

How it was run
--------------

``make -f Makefile.flow synth floorplan place place-timing cts cts-timing route eco FLOW_WORK=.../r13build/flow FLOW_THREADS=6``, one stage after the other (folder /var/cache/girder/s13/r13build). Synthesis started at 05:45 UTC, the clock tree ended at 06:08 and the detailed route began at about 06:10.

Placed timing
-------------

The freeze needs placed timing at slow in every mode within 5% of the period, 0.417 ns. Main misses it:

=====  =================  =================  ================
mode   setup at slow      hold at slow       setup at fast
=====  =================  =================  ================
func   -1.194 ns (-55.95) -0.712 ns          +2.266 ns
shift  -0.025 ns (-0.19)  -0.493 ns          +2.266 ns
mbist  -1.194 ns (-55.95) -0.712 ns          +2.266 ns
=====  =================  =================  ================

Release 1.1's placement read -3.306 ns (TNS -296.78) in func (runs/land_index.rst), so main is better by 2.1 ns but still 0.78 ns outside the bound. The worst paths, from ``mode_timing.tcl``::

  slack   -1.194  delay   8.877  levels  24  from u_res_dmd.loop[149]  to u_res_dmd.decide_sum[10]
  slack   -0.844  delay   8.429  levels  29  from u_live_dmd.r_d_tau[1]  to u_live_dmd.ctx_store[1401]
  slack   -0.812  delay   8.488  levels  27  from u_live_dmd.u_estimate.queued  to u_estimate.u_cordic.angle_negative

The first is the residual demodulator's decision sum, 24 levels but 8.9 ns, so wire and fan-out rather than depth. The second and third were already listed among the deep paths of runs/land_index.rst. They are the paths to pipeline or place before the next freeze. The hold figures are before the tree and are not a finding.

After the clock tree
--------------------

=====  =================  =================  ================
mode   setup at slow      hold at slow       hold at fast
=====  =================  =================  ================
func   +0.010 ns          +0.078 ns          +0.050 ns
shift  +0.926 ns          +0.078 ns          +0.050 ns
mbist  +0.010 ns          +0.078 ns          +0.050 ns
=====  =================  =================  ================

The tree's hold repair inserted 1,606 hold buffers (RSZ-0032) against 3,630 in release 1.1, close to the 1,589 of run scan_tree on the released RTL.

Global route
------------

No overflow on any layer (20.40% of the resource used) and 12.65 m of wire against s12a's 12.24 m. After the route's repair, setup is -0.45 ns (TNS -14.46) and hold +0.05 ns, against -0.30 ns (TNS -5.67) for s12a at the same point. Release 1.1 closed from its route figure by its two ECO rounds (runs/rt10.rst).

Detailed route and extraction
-----------------------------

The detailed route ended at 06:55 with 0 violations (DRT-0199, from 161 after the first repair iterations). The ECO stage's extraction of the routed chip reads, against s12a's at the same point::

  r13   ECO 5_3_routed corner=slow setup_wns_ns=-0.257 setup_tns_ns=-1.32 hold_wns_ns=-0.092 hold_tns_ns=-0.09
  r13   ECO 5_3_routed corner=fast setup_wns_ns=3.091 setup_tns_ns=0.00 hold_wns_ns=-0.093 hold_tns_ns=-0.10
  s12a  ECO 5_3_routed corner=slow setup_wns_ns=-0.860 setup_tns_ns=-3.41 hold_wns_ns=0.062 hold_tns_ns=0.00
  s12a  ECO 5_3_routed corner=fast setup_wns_ns=3.036 setup_tns_ns=0.00 hold_wns_ns=-0.056 hold_tns_ns=-0.34

Setup before the ECO is 0.6 ns better than the release's. Hold is 0.15 ns worse at slow, which the fewer hold buffers of the tree explain in part, and it is the ECO rounds' work to close it. The lane's ``setup_kind[0]`` drives 11 loads against a fanout limit of 8 there.

ECO
---

The first ECO round closed setup and hold on the extracted chip::

  ECO after corner=slow setup_wns_ns=0.054 setup_tns_ns=0.00 hold_wns_ns=0.167 hold_tns_ns=0.00
  ECO after corner=fast setup_wns_ns=3.091 setup_tns_ns=0.00 hold_wns_ns=0.049 hold_tns_ns=0.00

Hold at fast is 1 ps short of the 0.050 ns that release 1.1 ends at, which is the second round's work. The second round had rerouted 50 nets and was still running when this record was written.

Not run
-------

The second ECO round, the final stage, the GDS and the views were not reached. Sign-off, the gate-level and lockstep runs, the scan flush on this netlist and the own checks were not run on it.
