Second full pass: the frozen RTL through the routed ECO, and the sign-off run
===========================================================================

Run ``rt6`` built the frozen RTL (88ec4ac) from synthesis to a filled and sealed GDS with the flow of commits 819d83e to 6a340e8: the synthesis hook for the rtl check, the repair margins, repair and antenna repair at global routing, the routed ECO stage, and the new fill. It ran on 8 threads beside other work, with ``make -f Makefile.flow synth floorplan place cts route``, then ``eco`` and ``final gds views`` in the ``eco`` variant. Sign-off then ran on it in groups, each with its own ``--out`` (about 2 checks at a time, since the whole command at six outgrew the machine in run ``rt4``).

Flow
----

=========================  ===============================================================================
stage                      result
=========================  ===============================================================================
placement                  slew repair at half the limit: 13,249 buffers in 2,853 nets
after the tree             setup +0.01 ns, hold +0.05 ns (placement parasitics, scan controls free); 6,408 hold buffers
global route               0 overflowed gcells; setup -0.11 ns, hold +0.02 ns on global-route parasitics after the repair
antennas at global route   662 violations, 706 jumpers, 642 diodes in three rounds, 1 left
detailed route             0 violations, 9.61 m of wire, 993,946 vias, 30 minutes
ECO, extracted, before     setup -0.546 ns (TNS -3.38 ns) at slow, hold -0.046 ns at slow and -0.041 ns at fast
ECO, first repair          81 buffers and 5 resized on 130 nets for slew and capacitance, 6 resized for setup, 93 hold buffers
ECO, on the new route      setup -0.050 ns, hold -0.124 ns at fast; second repair: 19 buffers, 2 resized, 109 hold buffers
ECO, routed and extracted  setup -0.075 ns (TNS -0.08 ns) at slow, hold +0.171 ns at slow and +0.034 ns at fast; 0 violations after 13 iterations
final                      the flow's drop estimate with its default activity: 89.6 mV worst on VDD, 66.9 mV on VSS
GDS                        seal ring, the project's fill, the kit's TopMetal fill
=========================  ===============================================================================

The ECO's own timing of its input equals sign-off's extraction (runs/eco_test.rst). Its worst path after routing is in the live demodulator's search, select[2] of read 26 into search_offset[4], where an a21oi_1 drives 92 fF with a 1.2 ns slew:

::

     3    0.092    1.200    0.967    6.682 ^ _236598_/Y (sg13g2_a21oi_1)
     2    0.095    1.227    1.089    8.258 ^ _236670_/Y (sg13g2_a21oi_1)
     1    0.072    0.992    0.890   10.558 v _347691_/Y (sg13g2_nand3b_1)
                                    -0.075   slack (VIOLATED)

The ECO's fill cells were placed once more with the wider fill cells (FILL_CELLS of 6a340e8) before the final stage: 169,073 fill_8, 43,415 fill_4, 51,546 fill_2 and 54,361 fill_1, beside 27,490 decap_8. A fresh ``make signoff`` places them in the ECO itself.
