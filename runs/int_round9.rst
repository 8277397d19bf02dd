Live offsets in pieces
======================

This run took commit 88ec4ac from a clone through the flow to the tree (``make -f Makefile.flow synth floorplan place cts cts-timing``, 4 threads, 14 minutes in all). Since run ``int_round8`` the live demodulator forms its level offsets from the context read in 4-bit pieces with carry select, and its tail compares in two halves. The synthesised logic is 95,838 cells (``signoff run --only size``: at most 96,000).

::

   [INFO RSZ-0094] Found 1136 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 6124 hold buffers.
   [INFO RSZ-0094] Found 11 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   MODE_TIMING mode=func corner=slow clocks=propagated setup_wns_ns=-0.300 setup_tns_ns=-0.30 hold_wns_ns=0.144 hold_tns_ns=0.00
   MODE_TIMING mode=func corner=fast clocks=propagated setup_wns_ns=2.555 setup_tns_ns=0.00 hold_wns_ns=-0.032 hold_tns_ns=-0.03
   MODE_TIMING mode=shift corner=slow clocks=propagated setup_wns_ns=0.349 setup_tns_ns=0.00 hold_wns_ns=0.155 hold_tns_ns=0.00
   u_win_port5 -> u_win_xbar: slack   -0.300  levels   7  from u_core.u_win_port5.lane_rdata[47]$_DFF_P_  to u_core.u_win_xbar.lane_rsp_data[47]$_DFF_P_

=========================  ==================  ==================
figure                     ``int_round8``      this run
=========================  ==================  ==================
func and mbist setup WNS   -0.237 ns           -0.300 ns
shift setup WNS            +0.737 ns           +0.349 ns
hold WNS, slow/fast        +0.084/+0.007 ns    +0.144/-0.032 ns
cells after the tree       131,829             132,103
=========================  ==================  ==================

The live demodulator no longer fails. The one failing endpoint is a window port's read data into the crossbar, seven levels and a long wire from the southern band to the centre. The fast corner misses hold by 32 ps on ``tst_si[1]`` into a scan flop's SCD pin, behind twelve delay cells, because the tester's input arrives with no delay and the clock reaches the flops 2.05 ns after it. Every mode is within the trial netlist's -0.42 ns at the slow corner.
