First full pass: route, GDS and sign-off of 88ec4ac
===================================================

This run took the clock-tree database of run ``int_round9`` (commit 88ec4ac, the RTL frozen since) through global routing, detailed routing without antenna repair, the final stage and the GDS finishing (``make -f Makefile.flow global-route detail-route final gds``, 12 threads, 42 minutes in all), then wrote the hand-off views (``make -f Makefile.flow views``), ran the project's own checks on the routed database, and ran ``signoff run signoff/girder.toml`` on it in every mode at every corner (``-j 6``).

Route
-----

::

   Total          6758998       1362000           20.15%             1 /  0 /  1
   [INFO GRT-0018] Total wirelength: 12702074 um
   [INFO DRT-0199]   Number of violations = 38182.
   [INFO DRT-0199]   Number of violations = 7540.
   [INFO DRT-0199]   Number of violations = 6420.
   [INFO DRT-0199]   Number of violations = 155.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 9844773 um.
   Total number of vias = 1002420.

Global routing left one overflowed gcell on Metal2, which the detailed router cleared. Detailed routing ended with no violation after its fifth iteration, in 18 minutes. The flow's own static drop estimate in the final stage read 4.5% on VDD (54 mV worst, 32.5 mV average), with the flow's default activity. The GDS finishing put 29,463 Activ and GatPoly fill tiles over 1.726 mm² of free area, the kit's seal ring and the kit's metal fill.

Own checks on the routed database
---------------------------------

============================  ==========================================================================================
check                         result
============================  ==========================================================================================
utilization and outline       pass: 51.21% (cells 2,647,522 um², macros 1,360,259 um², core 2,797.92 x 2,797.20 um)
keep-out, pads, macros        pass
scan chains                   pass: six chains, 25 to 38 um of wire a flop, none ending on a synchroniser's first stage
routing layers                pass: signals on Metal2 to TopMetal1, none on TopMetal2
spares                        pass: 3,360 in 168 groups (2.38% of 141,175 cells), farthest row location 155.4 um
decap                         pass: 28,034 cells, 5.60% of the row area
clock tree (slow)             ``core_clk`` insertion 1.984 to 2.572 ns, spread 0.588 ns; ``smp_clk`` 0.117 ns; ``spi_sck`` 0.001 ns
clock tree (fast)             ``core_clk`` insertion 0.871 to 1.132 ns, spread 0.261 ns
TM2.bR                        pass: 0 pairs of TopMetal2 lines closer than 5 um beside a wide line
scan flush (gate level)       pass: six chains flushed in 4,950 shift cycles at 25 MHz
BIST on the final netlist     pass on all ten macros (runs/bist_netlist.rst)
four-state reset              pass: 23 probes
antenna, stricter deck        not finished: stopped after 25 minutes to leave memory for the sign-off run
============================  ==========================================================================================

The floorplan check first stopped on the routed database (runs/check_floorplan_fault.rst) and was mended before the result above.

The routed chip's cell area gives the outline that the RTL freeze fixes: 52% of 4,007,781 um² is a core side of 2,776.19 um (doc/floorplan.rst, Outline at RTL freeze). This run itself was at 51.21%.

Sign-off
--------

The full run (``signoff run signoff/girder.toml -D results=... -j 6``) was stopped after 62 minutes by the machine's memory limit (``Out of memory: Killed process 13572 (python3)``, 16.3 GB resident), with five DRC decks, the LVS extraction and the gate-level runs of the review case still going, and the stricter antenna deck beside it. What it had finished, and the groups run again on their own afterwards (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 2``, ``--only macros,grid,routing,antenna -j 4``, ``--only power,ir -j 2`` and ``--only rtl -j 2``, each with its own ``--out``):

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  placement    3 of 3 items passed, 154 s
   PASS  coverage     7 of 7 items passed, 541 s
   FAIL  crossings    2 of 4 items passed, 3290 s
   PASS  parasitics   3 of 3 items passed, 1147 s
   FAIL  electrical   10 of 28 items passed, 1148 s
   FAIL  slack        52 of 63 items passed, 1154 s
   PASS  corners      15 of 15 items passed, 1155 s
   FAIL  antenna      0 of 1 items passed, 161 s
   FAIL  grid         10 of 11 items passed, 528 s
   PASS  constrained  26 of 26 items passed, 1566 s
   FAIL  clocks       24 of 27 items passed, 1566 s
   PASS  exceptions   3 of 3 items passed, 1566 s
   PASS  sdc          31 of 31 items passed, 1567 s
   PASS  power        5 of 5 items passed, 743 s
   ERROR ir           0 of 1 items passed, 744 s
   FAIL  rtl          4 of 6 items passed, 431 s
   FAIL  routing      5 of 6 items passed, 916 s
   PASS  macros       11 of 11 items passed, 916 s

Setup and hold, worst of each mode and corner (``slack``):

=====================  ==========================  ==========================
mode, corner           setup WNS                   hold WNS
=====================  ==========================  ==========================
func, slow             -2.060 ns (56 endpoints)    -0.125 ns (2 endpoints)
func, typical          +2.270 ns                   -0.122 ns (11)
func, fast             +3.725 ns                   -0.163 ns (36)
shift, slow            +3.173 ns                   -0.125 ns (1)
shift, fast            met                         -0.111 ns (14)
mbist                  as func                     as func
=====================  ==========================  ==========================

::

   fail setup/func/slow_1p08V_125C: -2.0603 ns (at least 0), u_core.u_win_xbar.response_select[0]$_DFF_PN0_/Q to u_core.u_win_xbar.lane_rsp_data[57]$_DFF_P_/D; 56 of 39657 endpoints miss, by 19.77 ns in all
   fail slew/func/slow_1p08V_125C: 601 pins over; worst u_core.u_win_port6.skid_addr[8]$_DFFE_PP_/D 5.376 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 310 pins over; worst pad_spi_miso/pad 1.025e+04 fF (at most 2215)
   fail nets: 666 nets break an antenna rule: net34331 on Metal3 at u_core.u_win_port1.in_bist_en$_DFF_PN0_/SCD (ratio 206.78, at most 200.00)

The worst setup path is the crossbar's response select into its read-data register: the flop drives two buf_2 stages of 455 and 488 fF and then a nand2_1, an o21ai_1 and an a221oi_1 into 170 fF each, with slews of 1.4 to 2.6 ns. The repairs after the tree sized these drivers on placement estimates, and the routed wires are longer and slower. The 601 slew violations have the same cause; the rest of the capacitance failures are the output pads' 10 pF board load, which is now listed under ``[[timing.macro_pin]]``. Hold misses by up to 0.16 ns where hold was repaired only after the tree. The power on the storm window (1,749,766 to 1,767,146 ns of the storm run, 17.4 us or 2,085 core cycles, R9) is 167.8 mW. The drop could not be counted, because 6,384 supply pins of the spare cells are on no net (``grid``): the spare hook marks the cells dont_touch, and ``global_connect`` skips dont_touch instances. Joining those pins before the mark leaves none open on this database (a scratch session), and the hook does that now (commit 56eaf7f). One clock pin misses the 150 ps clock slew at the typical corner, and ``core_clk``'s skew reads 1.10 ns, with port skew 0.39 ns. The ``rtl`` check found 1,515 registers whose next states differ from the RTL and 324 RTL registers without a partner, among them the per-unit reset copies, while ``equiv`` finds the netlist equal to the synthesised one; this is not analysed yet. The router's checker, run afresh, found no violation, and no open or short (``routing``); its one failure is the 48 signal ports, which are the bond pads' pins on TopMetal2, against the locked limit that no net goes above TopMetal1, while no signal wire is on TopMetal2. The crossings check found 332 crossings without an entry, since the configuration listed none. Entries written from its drafts are in the configuration now, and the check run again on its own (``--only crossings -j 2``, 59 s) passed every item but the pending row that had stood for it:

::

   FAIL  crossings    12 of 13 items passed, 59 s
           fail pending/*: nothing fails under the pending row girder:crossings:*: remove the row
           note: listed with a reason, and not verified: other/u_core.u_spi_if.frame_blocked, other/rst_n

The row is removed. The two crossings of scheme ``other`` are taken on their written reasons.

Not finished in this pass, and open: drc and density, lvs, gatesim on the final netlist (20 of 44 runs had passed, none failed), mutants on this commit (CI runs them), ir, and the stricter antenna deck. The next pass needs repair after global routing or an ECO on the routed database for setup, slew and hold, and the antenna repair.
