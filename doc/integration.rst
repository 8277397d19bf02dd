Integration notes
=================

Girder-SIC is one flat die, 3,562.56 um square, with 68 pads in a ring: 48 signal pads, six core supply pads per rail and four I/O supply pads per rail. The core runs on VDD at 1.2 V and the pad ring on IOVDD at 3.3 V. These notes are for the teams that put the chip on its board and on the tester. The pad order and bond-pad centres are in doc/pinout.rst, and the pin timing, SPI frame and registers in the specification's *Interface* chapter.

Every figure below names the run that made it. Run ``rt10`` is the latest routed chip, built from the final RTL (runs/rt10.rst), and every figure comes from its sign-off run, its own checks or its hand-off views. The chip is not signed off yet (README, *Status*), and these figures will be replaced by those of the signed-off run.

Supplies
--------

=======  ====================================  =======  ===============
rail     pads                                  nominal  timed range
=======  ====================================  =======  ===============
VDD      6: two north, two south, east, west   1.20 V   1.08 to 1.32 V
VSS      6: two north, two south, east, west   0 V
IOVDD    4: one on each edge                   3.3 V    3.0 to 3.6 V
IOVSS    4: one on each edge                   0 V
=======  ====================================  =======  ===============

The core ring is fed at the core supply pads of each rail, and the pad ring carries IOVDD and IOVSS around the die by abutment. The specification gives no order between the core and I/O supplies, and none has been simulated. We hold ``rst_n`` low until both supplies are in range. Every flop is cleared asynchronously, so no clock needs to run during the ramp.

Reset
-----

``rst_n`` is low active and asserts asynchronously in every domain. It must be low for at least 200 ns. That covers 24 ``core_clk`` and five ``smp_clk`` periods, and does not depend on ``spi_sck``, which is often stopped.

==========  ============  =====================================================================================
domain      clock         after ``rst_n`` rises
==========  ============  =====================================================================================
core        ``core_clk``  runs from its third ``core_clk`` edge, through a synchroniser and one registered copy per unit
sample      ``smp_clk``   runs from its second ``smp_clk`` edge, and the port takes beats from the fourth, at most 160 ns after the release
SPI         ``spi_sck``   frame logic stays cleared until ``spi_csn`` has been high, and the first frame starts with the next falling ``spi_csn``
==========  ============  =====================================================================================

Each reset clears only its own part of the chip:

==============================  ==========================================================================================
reset                           clears
==============================  ==========================================================================================
``rst_n`` low                   every flop of the chip, registers included, but not the SRAM contents
``spi_csn`` high                the SPI frame logic alone; a frame cut at any bit is forgotten and the core goes on
BIST start                      the window writer, both demodulators, the lane and the frame-buffer pointers, held until the run ends; registers, counters and sticky flags are kept
==============================  ==========================================================================================

The first SPI frame may start 8 ``core_clk`` periods after ``rst_n`` rises (67 ns at 120 MHz) if ``spi_csn`` has been high for the 4 core periods before it. A good first access is a read of ``ID`` (0x00, reads 0x47) and ``VERSION`` (0x01, reads 0x01), followed by ``STATUS`` (0x02), whose bit 0 (ready) is high once the core is out of reset. SPI needs ``core_clk`` running at 40 MHz or more.

Clocks
------

============  ============  ============================  ==================
clock         pin side      functional and memory BIST    scan shift
============  ============  ============================  ==================
``core_clk``  south         120 MHz (8.333 ns)            25 MHz (40 ns)
``smp_clk``   west          25 MHz (40 ns), forwarded     25 MHz (40 ns)
``spi_sck``   east          20 MHz (50 ns), mode 0        25 MHz (40 ns)
============  ============  ============================  ==================

The three clocks are asynchronous to each other. Every clock is timed with a 50% duty cycle, a 1 ns input transition at the pin, 0.25 ns setup and 0.05 ns hold uncertainty, and no other duty cycle has been timed.

Sample port
~~~~~~~~~~~

``smp_clk`` is forwarded by the transceiver with the data. ``smp_vld``, ``smp_iq``, ``smp_ch[2:0]`` and ``smp_d[11:0]`` must be valid at most 18 ns after a rising ``smp_clk`` at the pins and held until the next rising edge (minimum input delay 0). Each rising edge with ``smp_vld`` high takes one beat. On ``rt10`` (slow corner, maximum RC) the port's worst setup slack is 19.10 ns and its worst hold slack 0.34 ns.

SPI
~~~

The host uses mode 0 (clock idle low, data sampled on the rising edge, MSB first). All figures are at the pins, with every output into 10 pF.

===========================================  ================================  ======================================
parameter                                    requirement                       ``rt10``, slow corner, maximum RC
===========================================  ================================  ======================================
``spi_sck`` period                           50 ns or more
``spi_mosi``, ``spi_csn`` after falling SCK  at most 20 ns                     3.17 ns setup slack
``spi_miso`` after rising SCK                valid within 25 ns                6.47 ns
``spi_csn`` falling to ``spi_miso`` driven   within 15 ns through the chip     6.67 ns
``spi_csn`` high between frames              at least 50 ns
first rising SCK after ``spi_csn`` falls     at least 25 ns                    1.40 ns slack on the frame release
===========================================  ================================  ======================================

``spi_miso`` is launched on the rising edge, a full period before the host's capture, and is high impedance while ``spi_csn`` is high. It reads 0 outside data bytes.

Interrupt and status
~~~~~~~~~~~~~~~~~~~~

``irq`` and ``sts[7:0]`` are levels from ``core_clk`` registers with no relation to any host clock. The host treats them as asynchronous inputs. Each settles within 20 ns of its register edge. On ``rt10`` the nine pins settle in 5.41 to 5.75 ns into 10 pF at the slow corner. The ``sts`` bits are the ``STATUS`` register (0 ready, 1 frame buffer not empty, 2 overflow, 3 lane busy, 4 BIST done, 5 BIST fail, 6 sample-port error, 7 SIC request dropped). ``irq`` is high while ``CTRL.0`` is set and a committed record waits at the read pointer.

Test
----

Scan shift
~~~~~~~~~~

The chip has six scan chains, stitched by clock tree and location and never across a clock:

=======  ============  ===============  ================  ======================
chain    clock         scan in          scan out          flops on ``rt10``
=======  ============  ===============  ================  ======================
0 to 3   ``core_clk``  ``tst_si[0:3]``  ``tst_so[0:3]``   4,755 to 4,756 each
4        ``smp_clk``   ``tst_si[4]``    ``tst_so[4]``     269
5        ``spi_sck``   ``tst_si[5]``    ``tst_so[5]``     57
=======  ============  ===============  ================  ======================

The tester sets the control pins before the first shift edge and holds them:

- ``rst_n`` high, because in test mode every internal reset follows ``rst_n`` directly;
- ``tst_mode`` high, which makes the clock gates transparent and holds every SRAM's ``A_MEN`` and ``A_BIST_EN`` low;
- ``tst_se`` high for shift;
- ``tst_bist`` low;
- ``spi_csn`` high, which keeps ``spi_miso`` released.

All three clocks then run at 40 ns. ``tst_si`` is driven 10 ns after each rising edge and ``tst_so`` is read 10 ns before the next one. The gate-level flush of the ``rt10`` netlist ran all three clocks in phase and passed all six chains in 5,012 shift cycles. No capture patterns are part of the hand-off.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all ten SRAMs, in five groups of two to keep the macro power down. It runs at 120 MHz with ``tst_mode`` and ``tst_se`` low, and SPI stays live throughout.

#. Optionally select a self-check. ``BIST_CTRL`` (0x10) bits 3:0 name a macro (0 to 7 the windows, 8 and 9 the frame buffer) and bit 4 enables the check, so that macro must then fail.
#. Start the run by a rising ``tst_bist``, or by writing ``CTRL`` (0x04) with bit 7 set and bits 2:0 as before.
#. Wait until ``sts[4]`` (BIST done) is high. ``sts[0]`` (ready) is low while the run lasts. The run takes 51,216 cycles (427 us at 120 MHz) from a rising ``tst_bist`` to ``sts[4]``.
#. Read ``sts[5]`` (BIST fail), or over SPI ``BIST_FAIL_LO`` (0x11, macros 0 to 7) and ``BIST_FAIL_HI`` (0x12, macros 8 and 9 in bits 1:0).

The run discards the windows and the frame buffer, and samples are dropped while it lasts. After it every channel's sample index starts again at 0. The done flag stays high until the next start. A write to ``CTRL`` bit 7 while a run is in progress is ignored.

Figures for the board
---------------------

===============================  ===================================================================  ========================
figure                           value                                                                run
===============================  ===================================================================  ========================
core power on the storm window   144.78 mW at typical (clock 56.90 mW)                                ``rt10``, sign-off power
storm window                     17.4 us of the storm run, every lane in a pass                       ``rt10``
static IR drop at that power     1.06% on VDD (12.7 mV), 1.12% on VSS (13.5 mV)                       ``rt10``, sign-off ir
IR drop limit at that power      1.6%, that is 2% at 1.25 times the power
output pads                      ``sg13g2_IOPadOut16mA``, ``spi_miso`` on ``sg13g2_IOPadTriOut16mA``
input pads                       ``sg13g2_IOPadIn``
load timed on every output       10 pF
transition timed on every input  1 ns
===============================  ===================================================================  ========================

The power includes 1.64 mW in the pad cells, as their Liberty gives it. The IR drop leaves the pads' own current out, and the drop on IOVDD and IOVSS was not computed. The ``spi_miso`` pad drives 10.25 pF on ``rt10``, just past the 10 pF that its timing tables reach, and sign-off's capacitance check lists it as open.

Hand-off views
--------------

``make handoff FLOW_VARIANT=eco`` writes every view of the one final database into ``build/flow/handoff/eco``, reads each back in a fresh OpenROAD session and writes ``MANIFEST`` with each file's size and SHA-256, the commit of the checkout and the run. A view that does not load fails the target. ``make pinout`` then writes doc/pinout.rst from the same database.

==========================  ====================================================================================
file                        contents
==========================  ====================================================================================
``girder.gds``              the final GDS with pad ring, bond pads, seal ring and fill, the file that DRC and LVS ran on
``girder.lef``              abstract of the chip with its 48 signal pins on the bond pads
``girder_slow.lib``         timing model at ``slow_1p08V_125C`` with maximum RC, functional mode
``girder_typ.lib``          timing model at ``typ_1p20V_25C`` with nominal RC, functional mode
``girder_fast.lib``         timing model at ``fast_1p32V_m40C`` with minimum RC, functional mode
``girder.v``                sign-off netlist, without fill, decap and supply pads
``girder_pg.v``             power-aware netlist with supply pins on VDD, VSS, IOVDD and IOVSS and the 20 supply pads
``girder_max.spef``         parasitics at maximum RC
``girder_nom.spef``         parasitics at nominal RC
``girder_min.spef``         parasitics at minimum RC
``girder_func.sdc``         functional mode, ``tst_mode``, ``tst_se`` and ``tst_bist`` at 0
``girder_shift.sdc``        scan shift, 1, 1 and 0
``girder_mbist.sdc``        memory BIST, 0, 0 and 1
==========================  ====================================================================================

The parasitics are extracted with the kit's reference OpenRCX rules, as sign-off extracts them. The rules are nominal only, so maximum and minimum RC take the capacitance 12% up and down through the SPEF header (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), the spread of the kit's other rule sets. A reader that ignores the unit would take nominal values for both. Each SDC is written by OpenSTA from the final database with its mode's case analysis fixed, needs no variable and sources nothing. The timing models are written one corner to a session, since with several corners loaded the fast model takes the slow corner's clock-to-output. The standard cells are timed with the flow's Liberty, and the pads and SRAMs with the kit's. The SRAMs' fast view is the kit's ``fast_1p32V_m55C``.

The read-back of ``rt10``'s views checks each view as follows:

==========================  ====================================================================================
view                        checked with
==========================  ====================================================================================
netlist, SPEF, SDC          read_lef, read_liberty at three corners, read_verilog, link_design, read_spef for each RC corner and read_sdc for each mode, with any warning failing the view; every loaded net annotated but the 16 nets from an output pad to its port; check_setup clean but for the 168 spare flops' tied clock pins; report_checks in each mode and corner
power-aware netlist         linked, and every supply pin of all 162,106 instances matched against its LEF and found on its rail
LEF                         read_lef, 48 signal pins, 3,562.56 um square
Liberty                     read_liberty of each model, and the first clock-to-output falling from slow (6.50 ns) to typical (3.99 ns) to fast (2.72 ns)
GDS                         read by KLayout, one top cell ``girder`` with the LEF's outline
pinout                      pad order against the floorplan's *Pad ring*, and the pads of each edge against the specification's *Ports and pads*
==========================  ====================================================================================

The netlist ``girder.v`` of ``rt10`` is byte for byte the one that sign-off's equivalence, RTL and gate-level checks read, and the three SPEF files match sign-off's own extraction but for the date line. The worst slacks from the views are sign-off's own:

=========  ======================  ======================  ======================
mode       slow, setup and hold    typical                 fast
=========  ======================  ======================  ======================
``func``   +0.081 ns, +0.170 ns    +2.435 ns, +0.098 ns    +3.036 ns, +0.050 ns
``shift``  +1.399 ns, +0.170 ns    +2.435 ns, +0.098 ns    +3.036 ns, +0.050 ns
``mbist``  +0.081 ns, +0.170 ns    +2.435 ns, +0.098 ns    +3.036 ns, +0.050 ns
=========  ======================  ======================  ======================

Setup and hold are met in every mode and corner. The views load and time, but they are not yet those of a signed-off chip.
