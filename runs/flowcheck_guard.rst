Run flowcheck_guard: main's RTL with the edge guard to global route
====================================================================

Main's RTL with the lane's edge guard (363f422) was taken through the flow to global route at the respin's 8 threads, in a clean clone of 799310c (``make -f Makefile.flow synth floorplan place cts global-route FLOW_THREADS=8``, 19:55 to 21:27 UTC beside run r19). Only documents changed after 363f422.

============  ==================================  ==================================
stage         flowcheck_guard (363f422)           flowcheck_e275 and r19 (e275fca)
============  ==================================  ==================================
clock tree    setup 0.00 ns, hold +0.05 ns        setup -1.06 ns (TNS -3.55)
global route  setup -0.29 ns (TNS -16.00)         setup -0.35 ns (TNS -20.37)
overflow      0                                   0
============  ==================================  ==================================

The figures are the stages' ``worst slack max``, ``tns max`` and ``worst slack min`` lines and the final congestion report. The context gate's enable that stood at -1.06 ns after the tree on e275fca does not appear on this placement. The run stopped at global route, so detailed route, the ECO and sign-off were not run on this RTL.
