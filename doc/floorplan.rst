Floorplan
=========

The chip is one flat level, ``girder``, with its pad ring, ten SRAM macros and the core logic. The floorplan follows the data flow: the sample port on the west edge feeds the windows that stand flush west, the lanes sit in the centre, and the frame buffer and SPI sit in the east next to their pads. All sizes below are in micrometres, and core coordinates count from the core's lower-left corner.

Core and die
------------

The statement of work fixes the utilization at 52% for the design as placed, with its clock tree and timing repair, so the core side W follows from the cell area at that stage:

   W = sqrt((g x A_synth + A_macros) / 0.52)

A_synth is measured on the synthesized netlist at the start of the floorplan step, after the ABC buffers are removed. Every flip-flop is counted as the ``sg13g2_sdfrbp_1`` (68.95 um²) that scan insertion makes of it, and every tied pin is counted with its own tie cell, since the flow inserts one for each. The macro area is 1,360,259 um². The growth factor g is the cell area after the tree and its repair over A_synth (``CELL_GROWTH``), measured in run ``cts_growth``:

=====================================================  ==============  ==============
figure                                                 first tree      present tree
=====================================================  ==============  ==============
core side of the run                                   2,439.84        2,633.28
A_synth                                                1,735,377 um²   1,735,377 um²
cells after repair and detailed placement              1,852,147 um²   1,869,875 um²
cells after the tree and its repair                    2,244,748 um²   2,215,450 um²
of which clock buffers and dummy loads                 298,655 um²     247,041 um²
of which hold buffers                                  87,440 um²      90,497 um²
g                                                      1.294           1.277
=====================================================  ==============  ==============

The clock tree was the largest part of the growth, because the tree builder took ``sg13g2_buf_16`` for every buffer, even with ``sg13g2_buf_8`` offered. The tree now takes ``sg13g2_buf_8`` at its leaves and balances its gated branches from the clock pads, which on rt7's placement took the clock cells from 234,264 to 150,078 um² and the hold buffers from 103,225 to 63,259 um² (runs/clock_tree.rst). The hold buffers come from the shift paths, which the flow repairs with ``tst_se`` free, and from the SRAM inputs, which need up to 1.05 ns of hold at the slow corner. With the chains stitched within each clock tree the hold buffers fell by more than half, and run ``b14`` measured g = 1.163 (2,532,692 um² after the tree over 2,177,953 um² synthesized), which the flow uses. W is rounded to whole rows (3.78) in height and whole sites (0.48) in width, so the core is square within one row. Setting ``CORE_SIDE_UM`` freezes W at RTL freeze.

The north window band ends at x = 1,768.96, and its 20 um halo must clear the keep-out at 7W/8, so W must be at least 2,044. The floorplan step stops with an error below that.

The die side is W plus twice the sum of the core margin, the 180 um pad, the 70 um bond pad and the 70 um seal-ring offset. We take a core margin of 73.12, which puts the core origin at 393.12 = 13 x 30.24, a whole number of sites and rows. The margin holds the core ring (29.5 wide) and leaves 43.6 between the ring and the pads.

==========================  ==================  ===================
figure                      plan estimate       synthesized RTL
==========================  ==================  ===================
cell area after scan        1.05 mm²            1.74 mm²
growth to the tree          15 to 20%           27.7%
core side W                 2,150               2,622.72 x 2,623.32
die side                    2,936               3,409.56
==========================  ==================  ===================

The synthesized column is the RTL of commit a562990 (14,877 flops). Its area is 1.65 times the plan's estimate and its growth about half as much again as planned, so the die is 474 um wider than planned. W moves with every change of the RTL until ``CORE_SIDE_UM`` is set. ``check_floorplan`` measures the utilization on the database after the tree and repair and allows 1 point either way. Before the tree it takes the synthesized area that sized the core, which the floorplan step stores with the database, times g, so CI tells whether the core will come out at the target. The present flow came out at 51.67% after the tree (run ``cts_timing``).


Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 88ec4ac, and the routed chip of run ``rt4`` fixes the outline. Utilization is counted as the standard-cell area, spares and antenna cells included and fill and decap left out, plus the macro area, over the whole core, keep-out included:

==========================================  ======================
figure                                      routed chip (``rt4``)
==========================================  ======================
A_synth                                     2,122,237 um²
standard cells as routed                    2,647,522 um²
g                                           1.248
macros                                      1,360,259 um²
core of the run                             2,797.92 x 2,797.20
utilization of the run                      51.21%
W for 52%                                   2,776.19
frozen core                                 2,776.32 x 2,774.52
frozen die                                  3,562.56 square
==========================================  ======================

``CORE_SIDE_UM`` holds 2,776.19 and ``CELL_GROWTH`` 1.248 from here on. The growth is lower than in run ``cts_growth`` because the scan chains now follow the placement and the tree has fewer hold buffers to carry.

Run ``rt6`` routed the same RTL on the frozen outline with the slew repair at half the Liberty limit and the routed ECO, which add buffers: 2,710,011 um² of standard cells, 52.84% of the core. At 52% that area would give a core side of 2,797.8 um. The outline stays frozen, since the own check allows one point either side of 52%. Run ``rt7``, with the ECO's wider repair margins and its diodes, came to 2,719,317 um² and 52.96%, which at 52% would give 2,801.0 um.

Pad ring
--------

The 68 pads are spread evenly along each edge between the corner cells, so each pair of neighbours has an I/O filler between them, which the kit's supply pads need. North and south rows run west to east, east and west rows run south to north. Each pad has its bond pad outside it, abutting the pad pin. The bond pad is the project's own cell, written by ``flow/bond_pad.py`` at build time: a 70 um dfpad square with the passivation opening, and 7 um of exit metal between it and the pad, so the cell is 70 x 77 um and reaches 7 um past the 70 um of the die sum above, towards the seal ring. Its vias lie only in the exit metal. The floorplan places the platform's 70 um bond pad, and the stage ``bond-pads`` puts the project's cell in its place on the final database, with the same inner edge and orientation, before the GDS is written (``flow/bond_pads.tcl``). The bond pads lie outside the core and join their pads by abutment, so no stage between the two depends on them. The opening then stands 15.14 um from the pad's Activ and 28.74 um from the seal ring (runs/bond_pads.rst).

=======  =====  ==========================================================================================
edge     pads   order
=======  =====  ==========================================================================================
west     22     iovss, smp_d[0] to smp_d[5], vss, smp_d[6] to smp_d[8], smp_clk, smp_d[9] to smp_d[11], vdd, smp_vld, smp_iq, smp_ch[0] to smp_ch[2], iovdd
east     17     iovss, sts[0] to sts[3], vss, sts[4] to sts[7], irq, vdd, spi_miso, spi_mosi, spi_sck, spi_csn, iovdd
south    23     iovss, tst_si[0] to tst_si[5], vss, vdd, tst_so[0] to tst_so[5], tst_mode, tst_se, tst_bist, vss, core_clk, rst_n, vdd, iovdd
north    6      iovss, vdd, vss, vdd, vss, iovdd
=======  =====  ==========================================================================================

``smp_clk`` is the tenth of the 18 sample-port pads, in the middle of its group. ``core_clk`` and ``rst_n`` are the 20th and 21st pads of the south row, east of the south window band, so the clock root enters where no macro stands. Supply pads are named ``pad_<rail>_<edge><n>`` (``pad_vdd_south1``), and the I/O supply pads ``pad_iovdd_<edge>`` and ``pad_iovss_<edge>``.

Macros
------

=============  ===========  ======================  =============
macro          orientation  x                       y
=============  ===========  ======================  =============
``win_ram0``   R0           0                       W - 191.34
``win_ram1``   R0           984.48                  W - 191.34
``win_ram2``   R0           0                       W - 482.68
``win_ram3``   R0           984.48                  W - 482.68
``win_ram4``   MX           0                       291.34
``win_ram5``   MX           984.48                  291.34
``win_ram6``   MX           0                       0
``win_ram7``   MX           984.48                  0
``fb_ram0``    MX           W - 416.64              W/2 - 271.34
``fb_ram1``    R0           W - 416.64              W/2 + 80
=============  ===========  ======================  =============

The windows are 784.48 x 191.34 and the frame-buffer macros 416.64 x 191.34, with all pins on one long edge. R0 puts the pins on the south edge and MX on the north edge, so every pin edge faces logic:

- the outer window rows (``win_ram0``, ``win_ram1``, ``win_ram6``, ``win_ram7``) face a 100 um port channel between the two rows of their band;
- the inner rows (``win_ram2`` to ``win_ram5``) face the centre band;
- ``fb_ram0`` and ``fb_ram1`` face each other across a 160 um channel that holds both frame-buffer ports.

The macros are placed by query (master and instance name) and fixed before the macro step, which then finds nothing to place.

Channels and fences
-------------------

- Rows stop 20 um short of a macro's sides and 2 um short of its pin edge. The two window columns stand 200 um apart, because about 1,340 nets from each band's outer port channel cross the band's inner row, and over its two macros only TopMetal1 is free for them (run ``route_first``). With the gap, global routing of the placed chip left 632 overflowed gcells against 7,715 with the plan's 40 um (run ``route_gap``).
- Each ``win_port`` registers its macro's pins and captures ``A_DOUT``, which has about 0.85 ns for wire at the slow corner, so the port is held to its macro's pin edge. After global placement each port becomes an exclusive fence along the pin edge, as wide as the macro and as deep as its cells need at half density (48 to 53 um for a window port, 16 and 35 um for the two frame-buffer ports). The port cells are spread over the fence in the order that the placer gave them, and other cells are moved out beyond its far edge. Legalisation keeps a fence, and the global placer diverges on one, so the fences are made only once global placement is done. Repair and clock buffers join no fence, so they stand just outside it.
- Soft blockages 60 um deep cover the east mouths of the two outer port channels and the west mouth of the frame-buffer channel, where global routing overflows first.
- The process monitor's keep-out is the north-east square of side W/8 (327.84 at the present W). It is a hard placement blockage and a routing obstruction on Metal1 to TopMetal2, and the grid stops at its edge. The placer treats the blockage as density only, so a cell that it leaves there is moved just west of it after global placement.

Power grid
----------

The core grid is fed from the six core supply pads of each rail through the core ring.

==========  ============  ==========  =========  =====================  ==========================================
layer       direction     width       pitch      VDD to VSS spacing     role
==========  ============  ==========  =========  =====================  ==========================================
TopMetal2   ring          10.0        -          5.0                    core ring, 4.5 outside the core
TopMetal1   ring          10.0        -          5.0                    core ring
TopMetal2   horizontal    6.0         100.8      5.0                    mesh, offset 30
TopMetal1   vertical      6.0         100.8      4.0                    mesh, offset 20
Metal5      horizontal    1.4         45.36      2.38                   over the rows, centred in a row
Metal5      horizontal    2.0         8.0        2.0                    over each macro's pin band
Metal1      horizontal    0.44        7.56       -                      row rails
==========  ============  ==========  =========  =====================  ==========================================

- The rails join the TopMetal1 straps through a via stack at each crossing.
- Metal5 straps run over the rows, 1.4 wide in the middle of a row, VDD and VSS in neighbouring rows, every 12 rows. They join the TopMetal1 straps above, and through them the rails. A Metal5 strap within about 0.7 um of a rail makes pdngen drop that rail's via stacks, which leaves the rail floating (PDN-0179, run ``pdn_metal5``), so the straps keep 0.97 um from both rails.
- The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run upright on Metal4 in a 38.8 um band along the pin edge. A macro grid puts Metal5 straps across that band, and they join the TopMetal1 straps above. ``VDDARRAY!`` is tied to VDD.
- TopMetal2 carries supply only. Every TopMetal2 line is wider than 5 um, so every neighbour that runs beside one for over 50 um keeps 5 um (TM2.bR). In the ring the two rails are 5 apart, and in the mesh a VDD and VSS pair is 5 apart with 84.8 to the next pair. The first strap lies 30 up from the core edge, 20.5 from the inner ring.
- The row straps are cut back to the ends of the two outer port channels and of the frame-buffer channel after pdngen, with their vias, so the window buses leave the channels on a free Metal5. An obstruction there while pdngen runs would block the rails' stacks in the channels.

Clock tree
----------

The tree is built by the flow's tree builder from ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with a cluster size of 8 (``CTS_CLUSTER_SIZE``), since the kit's fanout limit of 8 binds clock nets too, leaves up to 100 um across (``CTS_CLUSTER_DIAMETER``) and a buffer every 200 um (``CTS_BUF_DISTANCE``). The register tree is then 14 to 15 buffers deep, and nearly half of them drive a single load. At 400 um it was 7 to 8 deep and 0.40 ns shorter at slow, but the free registers' own spread doubled and setup after the global route was 0.10 ns worse, so the spacing stays (run ``clock_trunk``). The gated context registers of ``u_live_dmd`` lie spread over the centre, and at the default diameter they formed leaves of under two flops. Clock gates (``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper) are sinks of the tree, and their registers get trees of their own below them.

- The tree builder would put the ten SRAMs on a tree of their own, balanced only coarsely against the registers. Their ``A_CLK`` and ``A_BIST_CLK`` pins are taken off the clock net before the tree is built. Afterwards each macro's pins get a new buffer next to the leaf buffer of its ``A_DOUT`` capture registers, driven from the same net, so the read data leaves the macro on the edge that captures it. The macros are then clocked 16 to 117 ps after those registers (run ``cts_timing``).
- Each clock pad's core-side pin drives a ``sg13g2_buf_16`` placed at the core edge beside it, added by the post-tree hook. The pad alone drove the first 1.3 mm of the ``core_clk`` trunk with 0.72 ns of slew at its end. The buffer is common to every sink of its clock, so it shortens the trunk without changing the balance.
- On a small clock the tree builder can leave a net above 8 sinks (the root of ``spi_sck`` drove 16 buffers). The post-tree hook splits the sinks of any such net in x order under copies of its driver, so each of them gains the same one stage.
- After the tree the SDC is read again with ``clock_tree_built`` set, so clocks are propagated and the port delays follow the tree. Setup repair then takes the worst path only (``TNS_END_PERCENT = 0``), because the paths that fail miss by whole cycles of logic, and hold is repaired at the slow and fast corners with a margin of 0.05 ns, even where setup fails.

Scan chains
-----------

Every flip-flop clocked by ``core_clk``, ``smp_clk`` or ``spi_sck`` becomes a mux-D ``sg13g2_sdfrbp_1`` at the end of the floorplan step, before the grid. Its ``SCE`` pin is driven by the ``tst_se`` pad. The chains are stitched on the final global placement, by our own script, in six chains:

=======  ============  =============  ==============
chain    clock         scan in        scan out
=======  ============  =============  ==============
0 to 3   ``core_clk``  ``tst_si[k]``  ``tst_so[k]``
4        ``smp_clk``   ``tst_si[4]``  ``tst_so[4]``
5        ``spi_sck``   ``tst_si[5]``  ``tst_so[5]``
=======  ============  =============  ==============

- Each flop's domain is found by tracing its clock pin through buffers, inverters and clock gates back to a clock pad. No chain crosses a clock.
- The same trace gives the flop's clock tree: the clock gate on its path, or the free tree of its clock. ``core_clk`` has ten trees, the free one (9,839 flops), the lane's (4,384) and the eight context trees of ``u_live_dmd`` (600 each).
- Each tree is ordered on its own in a serpentine of bands from south to north. A band is 50 um high, or sqrt(3A/n) for n flops over a box of area A where that is larger, which gives the sparse context trees bands of about 116 um.
- Every chain of a clock takes one slice of each of its trees in turn, so a chain changes tree once per tree and a scan bit crosses between two trees only where a slice ends. The largest tree comes last and fills each chain to an equal length. Every other slice runs from north to south, so it starts near the end of the slice before it.
- A synchroniser stage whose Q feeds only the D pin of the next stage on the same tree stays right ahead of it. Every stage but the last then feeds the next stage alone, and no chain ends on a first stage. Other pipelines are ordered by location alone, since a registered copy may lie across the chip.
- Stitched by location alone, the chains averaged about 25 um from flop to flop (0.44 m in all, run ``int_round7``), but they hopped between the trees, and 2,070 of their 2,145 scan links with hold buffers joined two trees. Tree by tree they average about 40 um (run ``scan_tree``). The floorplan check fails a chain above 50 um a flop, and a chain that comes back to a tree it has left.
- Falling-edge flops come first in a chain, so a bit crosses between the edges once.
- The RTL ties ``tst_so`` low. The stitch removes those ties and drives each pad from the last flop of its chain.
- A flop clocked by anything else would keep its plain flip-flop and stay off the chains. The present RTL has none: the SPI frame block (``u_spi_if.frame_blocked``) is a ``core_clk`` flop behind the synchroniser ``u_spi_if.u_sync_csn``.

Constraints
-----------

``constraints/girder.sdc`` is read once for each mode, chosen by ``SIGNOFF_MODE``. Case analysis fixes the test pins as the modes table gives them. The flow reads the file with ``SIGNOFF_MODE = func`` and ``SCAN_CONTROL_FREE = 1``, which leaves ``tst_mode`` and ``tst_se`` free so that the shift paths get hold repair in the functional run.

Every port is a pad, so every budget is timed against the pin, which the locked limits also state, and none needs ``at_mean_arrival``. Clocks are propagated once the tree is built.

==============================  ==========  =======================  ==================  =====
ports                           clock       edge                     max (ns)            min
==============================  ==========  =======================  ==================  =====
``smp_*`` in                    smp_clk     rising                   18.0                0
``spi_mosi``, ``spi_csn`` in    spi_sck     falling                  20.0 (15.0 shift)   0
``spi_miso`` out                spi_sck     rising                   25.0 (20.0 shift)   0
``tst_si`` in                   chain's     rising                   10.0                0
``tst_so`` out                  chain's     rising, shift mode       10.0                0
==============================  ==========  =======================  ==================  =====

Every output drives 10 pF and every input has a 1 ns transition. The scan budgets are the specification's (Interface, Pins): the tester drives ``tst_si`` 10 ns after the shift clock's rising edge and reads ``tst_so`` 10 ns before the next one. ``tst_si`` keeps its delay in every mode. In the shift mode ``spi_sck`` runs at 40 ns, and the SPI ports keep 5 ns at the pins for inputs and half a period for ``spi_miso``, as at 50 ns. In the flow, the scan ports get their minimum delays only, so hold is repaired and setup at the functional period is not asked. signoff/girder_setup.toml (the settings that signoff/girder.toml takes) lists the shift-mode budgets under ``[[timing.port]]``, and the scan ports and ``tst_se`` at 0 under ``[[inserted]]``.

The exceptions, each with its reason in the file:

- the six crossings between ``core_clk`` and the other two clocks, bounded by the faster period with no hold check;
- ``spi_csn`` into ``u_spi_if.u_sync_csn`` on ``core_clk``, bounded by its own input delay plus one core period (28.333 ns, and 55 ns in the shift mode) with no hold check, because chip select is asynchronous to the core;
- ``rst_n``, bounded at 20 ns with no hold check, because it asserts asynchronously and is released through synchronisers;
- ``irq`` and ``sts[7:0]``, levels that software polls, bounded at 20 ns from their registers with no hold check;
- ``spi_csn`` through the ``spi_miso`` pad enable to ``spi_miso``, bounded at 60 ns (20 ns in, 25 ns out, 15 ns through the chip) with no hold check, because it has no SCK edge;
- ``tst_so`` outside the shift mode, bounded at 40 ns with no hold check;
- ``tst_si`` outside the shift mode, with no setup check, because with ``tst_se`` at 0 every scan flop takes D and the timer does not carry that case through the flop's mux.

The frame logic's reset release on the falling ``spi_csn`` is timed as recovery against the first rising ``spi_sck`` through the input delay above, and has no exception.

Checks and runs
---------------

``scripts/check_floorplan.tcl`` reads the placed database and the flow's settings and prints a line for each failure:

- utilization of cells and macros over the core within 1 point of 52%, counted after the tree and repair, or before the tree from the stored synthesized area times ``CELL_GROWTH``, and the core square within one row;
- the keep-out free of instances and supply shapes, with its hard blockage and an obstruction on each layer;
- every pad on its planned edge, ``smp_clk`` in the middle of the west edge, ``core_clk`` and ``rst_n`` east of the south window band;
- every macro at its planned place and orientation, and fixed, and every cell of each ``win_port`` within 100 um of its macro's pin edge;
- six chains from ``tst_si[k]`` to ``tst_so[k]`` on their clocks, every scan flop on one chain, no chain ending on a synchroniser's first stage (``stage1_reg``), none above 50 um a flop, and none coming back to a clock tree that it has left;
- Metal5 supply straps over the rows and none in the port channels;
- the signal layers within Metal1 to TopMetal1, no signal shape on TopMetal2, and TM2.bR on every TopMetal2 supply line.

``make -f Makefile.flow ci-place`` runs synthesis through global placement and then the check, on 8 threads, and the top Makefile's ``check-early`` runs ``signoff run --early`` on that global placement (``PLACED_ODB``). The stages are ``synth``, ``floorplan``, ``place``, ``cts``, ``route`` and ``final``, each restartable from the database of the stage before. ``place-timing`` and ``cts-timing`` report setup and hold of each mode at the slow and the fast corner on the placed database and on the database after the tree, with the 20 worst setup paths grouped by unit, and ``layout-image`` draws the placed design.
