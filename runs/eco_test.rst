Routed ECO stage, tried on the routed chip of rt4
================================================

The ECO stage (flow/eco.tcl, ``make -f Makefile.flow eco``) repairs a routed chip in a variant of its own (``eco``), starting from the base variant's 5_route.odb. It was developed on the routed database of run ``rt4`` (88ec4ac), whose sign-off timing was -2.06 ns setup at slow and -0.163 ns hold at fast, before it ran on run ``rt6``.

Parasitics
----------

The stage extracts the routed wires with the kit's rules and the technology LEF's via resistances, and scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one, as sign-off's maximum and minimum RC do. Its timing of the rt4 database equalled sign-off's to the picosecond:

::

   ECO before corner=slow setup_wns_ns=-2.060 setup_tns_ns=-19.77 hold_wns_ns=-0.125 hold_tns_ns=-0.15
   ECO before corner=fast setup_wns_ns=2.907 setup_tns_ns=0.00 hold_wns_ns=-0.163 hold_tns_ns=-2.11

   sign-off (rt4): setup/func/slow -2.0603 ns, 56 endpoints, 19.77 ns in all; hold/func/fast -0.16339 ns

Attempts
--------

============  ===========================================================  ============================================================
attempt       what it did                                                  result
============  ===========================================================  ============================================================
1             repair on the extracted parasitics, legalisation with the    the detailed router stalled beside the macros: 387, 375, 368,
              unchanged cells locked, wires of the changed nets            363, 352, 319 violations in iterations 4 to 9 (shorts and
              destroyed, an incremental global route, detailed route       spacing on Metal4, Metal5 and TopMetal1 against the macros'
                                                                           straps); stopped
2             as 1, but every signal wire destroyed and a full global      0 violations after eight iterations; setup -1.423 ns at slow
              route with jumper-only antenna repair before the detailed    (TNS -22.99 ns), hold +0.029 ns at slow and -0.090 ns at
              route                                                        fast; write_sdc then stopped the script
3             as 2, with the dont-use list, the clock-pin repair and a     see below
              second repair round on the new global route
============  ===========================================================  ============================================================

Attempt 1: an incremental global route on a freshly loaded database printed nothing and gave the changed nets no new guides, so the detailed router worked the moved pins against old guides. The stage now routes every signal net again from a full global route, which costs no more than the detailed router's own pass over the whole chip.

Attempt 2: the worst path after routing ran through a buffer that the repair had added:

::

     2    0.170    1.063    0.799    4.580 ^ _200487_/Y (sg13g2_inv_1)
     5    0.574    0.315    0.520    5.100 ^ fanout23071/X (sg13g2_buf_8)
     4    0.951    5.964    4.039    9.139 ^ wire36327/X (sg13g2_buf_1)
                                  -1.423   slack (VIOLATED)

The stage had not applied the flow's dont-use list (sg13g2_buf_1 is on it), and the repair saw its own new nets without parasitics (EST-0027, wire-load models), so a buf_1 on 0.95 pF looked fast. The stage now reads the dont-use list, and repairs a second time on the new global route, where every net has parasitics, before the detailed route. write_sdc stopped on the session's constraints (``invalid command name "NTS)"``); the stage's SDC is copied from its input, since an ECO changes no constraint.

The clock-pin repair gives a clock pin over 250 ps at slow a buffer of its own beside it, fed from its driver's input. On rt4 it took the pin of u_win_port6.in_data[35] (408 ps at slow, 354 ps at typical in sign-off, behind a buf_16) to 146 ps at slow for the worst pin.
