Main's RTL through global route
===============================

Main's RTL at e275fca carries the lane's unfinished-pass mend and the residual demodulator's rounded level step, and has no layout. Before the respin we took it through the flow to global route at the respin's 8 threads, in a clean clone (run flowcheck_e275, ``make -f Makefile.flow synth floorplan place cts global-route FLOW_THREADS=8``, about 65 minutes, folder /var/cache/girder/s20/t-e275-build). The same stages of r18's RTL at 8 threads are run ee_r18b (runs/excepted_endpoints.rst).

========================  =====================  =====================
figure                    ee_r18b (d5d3927)      flowcheck_e275
========================  =====================  =====================
after the tree's repair   0.00 ns                -1.059 ns (TNS -3.55)
global route overflow     1                      0
end of global route       -0.25 ns (TNS -21.42)  -0.35 ns (TNS -20.37)
hold at the stage's end   +0.05 ns               0.00 ns
excepted endpoints        7,338                  7,400
========================  =====================  =====================

After the tree one clock-gating check fails, on the enable of the live demodulator's context gate 5. Its last stage is a ``nor3_1`` driving 0.22 pF at a slew of 4.2 ns into ``g_context[5].u_gate.u_cell/GATE``, where the tree's repair only swaps pins::

  -1.059  levels 6  from u_core.u_live_dmd.s_channel[0]  to u_core.u_live_dmd.g_context[5].u_gate.u_cell  (clock gating check)

The live demodulator's RTL is the same as r18's, so the net comes from this run's placement of the gate. Global route's repair takes it away, and the stage ends on lane paths (worst ``u_res_dmd.fix_period[18]`` at -0.011 ns by the repair's estimate). The end of global route is 0.10 ns worse than r18's, which the routed ECO rounds closed from -0.405 ns in r18. Detailed route, the ECO and sign-off were not run. The excepted-endpoint count is the RTL's 6,432 plus twice 484 diode pins, as the record named above finds for every layout.
