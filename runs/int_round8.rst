Setup repaired after the hold buffers
=====================================

This run took commit 66325a2 (the live CORDIC and offset scale in pieces, the lane's cleaned word off pass_acquire, four copies of the residual timing detector's decision) from a clone through the flow to the tree (``make -f Makefile.flow synth floorplan place cts cts-timing``, 4 threads), with the stitch and repair of run ``int_round7``. The synthesised logic is 95,910 cells (signoff's size check: at most 96,000).

The first pass failed only in the live demodulator, on the context read into a level offset, which the setup repair had closed (+0.007 ns) before the hold repair buffered the read mux's outputs:

::

   MODE_TIMING mode=func corner=slow clocks=propagated setup_wns_ns=-1.212 setup_tns_ns=-7.19 hold_wns_ns=0.095 hold_tns_ns=0.00
   u_live_dmd -> u_live_dmd: slack   -1.212  levels  36  from u_core.u_live_dmd.g_read[16].select[0]$_DFF_PN0_  to u_core.u_live_dmd.data_offset[14]$_DFFE_PP_

The post-tree hook now repairs setup once more after the hold repair, with ``-skip_buffer_removal`` so that no hold buffer goes, and then repairs hold again. The tree stage was run again from the same placement (``make -f Makefile.flow cts cts-timing``):

::

   [INFO RSZ-0032] Inserted 5892 hold buffers.
   [INFO RSZ-0094] Found 17 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   MODE_TIMING mode=func corner=slow clocks=propagated setup_wns_ns=-0.237 setup_tns_ns=-0.24 hold_wns_ns=0.084 hold_tns_ns=0.00
   MODE_TIMING mode=func corner=fast clocks=propagated setup_wns_ns=2.741 setup_tns_ns=0.00 hold_wns_ns=0.007 hold_tns_ns=0.00
   MODE_TIMING mode=shift corner=slow clocks=propagated setup_wns_ns=0.737 setup_tns_ns=0.00 hold_wns_ns=0.095 hold_tns_ns=0.00

=========================  ==================  ==================
figure                     first pass          second repair
=========================  ==================  ==================
func and mbist setup WNS   -1.212 ns           -0.237 ns
func setup TNS             -7.19 ns            -0.24 ns
shift setup WNS            +0.737 ns           +0.737 ns
hold WNS, slow/fast        +0.095/+0.048 ns    +0.084/+0.007 ns
cells after the tree       not read            131,829
=========================  ==================  ==================

One endpoint still fails, ``data_offset[0]`` from ``g_read[16].select[2]`` (38 levels): the eight-way context read and the offset's add in one cycle. Most of the 17 endpoints that the second repair found were the scan outputs, which the hook times with the scan controls free against the core clock (``tst_so[3]`` at -13.4 ns); sign-off times them in scan shift alone, where they pass. Every mode is within the trial netlist's -0.42 ns. Not run: routing of this database.
