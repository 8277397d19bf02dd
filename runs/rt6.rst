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

Sign-off
--------

The command ran in groups on the ``eco`` variant, each with its own ``--out`` (``signoff run signoff/girder.toml -D results=build/flow/results/ihp-sg13g2/girder/eco --only GROUP``): the function checks at ``-j 3``, timing, layout and logic side by side at ``-j 2``, ``-j 2`` and ``-j 1``, gatesim and the decks at ``-j 2``, and bench, placement, goals and record once more together, since goals need the figures of bench and placement in the same run.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 194 s
   PASS  coverage     7 of 7 items passed, 201 s
   OPEN  mutants      1 of 2 items passed, 1180 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    12 of 12 items passed, 119 s
   OPEN  rtl          5 of 6 items passed, 402 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  macros       11 of 11 items passed, 886 s
   FAIL  grid         11 of 12 items passed, 438 s
   PASS  power        5 of 5 items passed, 965 s
   FAIL  ir           2 of 3 items passed, 1602 s
   OPEN  antenna      0 of 1 items passed, 104 s
   FAIL  routing      4 of 9 items passed, 2198 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  corners      15 of 15 items passed, 560 s
   FAIL  slack        61 of 64 items passed, 560 s
   OPEN  electrical   16 of 28 items passed, 558 s
   PASS  constrained  26 of 26 items passed, 946 s
   PASS  sdc          31 of 31 items passed, 946 s
   PASS  exceptions   3 of 3 items passed, 946 s
   FAIL  clocks       27 of 28 items passed, 946 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       7 figures were written to runs/signoff.csv, not compared
   N/A   frozen, rebuilt, levels, faults: nothing listed

grid, ir and clocks fail only on their pending rows, which nothing fails under any more (hold, the spare supply pins, the drop, the clock-pin slew); the rows are removed. Figures: setup -0.075 ns at slow (func, mbist), +1.270 ns in shift, hold +0.034 ns at fast and +0.171 ns at slow in every mode; power 167.67 mW on the storm window (1,749,766 to 1,767,146 ns of the storm run); drop 1.34% on VDD and 1.26% on VSS with the supply pads as sources; 9.63 m of wire. The rtl check leaves one register (fbw_data[27], signoff/pending); the synthesis hook of 819d83e took it from 1,515 failing registers and 83 macro inputs.

routing failed on 28,457 minimum-area markers (Metal2 23,581, Metal3 3,737, Metal4 1,139) and 13 Metal2 spacing markers, with sign-off's note that no wire has a patch. The ECO wrote its database after its last extraction, which drops the detailed router's patches. It writes it before the extraction since 6a61dcc. A detailed route of the ECO's database again from its own guides (variant ``eco2``), to restore the patches without a new ECO, was stopped in its second iteration to leave the machine to the sign-off run.

The decks (``--only drc,lvs -j 2``, 64 minutes for drc):

::

   FAIL  drc          3 of 10 items passed, 3841 s
           fail rule/M2.a: 5 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.'
           fail rule/M2.b: 11 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
           fail rule/M5.b: 2584 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.'
           fail rule/metal1_filler_Offgrid: 31100 of '3.1 metal1_filler_Offgrid: ...'
           fail rule/metal3_filler_Offgrid: 32744 ...
           fail rule/metal4_filler_Offgrid: 33316 ...
           fail rule/metal5_filler_Offgrid: 33084 ...
           note: not counted: 842 markers inside black boxes, where a bond pad meets its I/O cell

Density passes every rule, the window over the keep-out included, with the new fill and the wider fill cells (Activ 38.85%, GatPoly 18.35%, Metal1 51.02%, Metal2 40.25%, Metal3 47.03%, Metal4 50.28%, Metal5 52.44%), and the front-end rules and the well rules report nothing. The M5.b markers are the power grid's: the Metal5 straps stand 0.18 um from the Metal5 landings of the rail via stacks (also in the unfilled GDS of rt4). The Metal2 markers sit at short-edged wire ends where the router's patches are missing. The off-grid fill lies within 600 um of the die's corners, where the seal ring's chamfered inner edge cuts the free region and the fill takes each polygon's own origin. The extra rules were left out, as a release leaves them out above 10,000 cells.

LVS passed, 25 of 25 items, in 84 minutes (Magic's extraction of the whole GDS). gatesim: all 44 runs passed on the synthesised netlist, and 40 of the 44 on the final netlist had passed, none failed, when the session closed with the two review runs and two more still running, so the check has no verdict. The stricter antenna deck (``make check-antenna``, 93 minutes) failed with 2,462 markers over the allowance (worst ratio 681 on Metal3), from the nets that sign-off's antenna check counts.
