The spi_miso pad in SPICE
=========================

``spi_miso`` leaves the chip through ``pad_spi_miso``, a ``sg13g2_IOPadTriOut16mA``. The specification times it with a 25 ns output delay of the 50 ns SPI period into 10 pF. The kit's tables for every three-state and bidirectional pad end at 10 pF, and sign-off counts 10.25 pF on this pin at slow (10.24 pF at typical and fast), because the pad's own capacitance from its Liberty view comes on top of the board's load (runs/pad_load.rst). The electrical check therefore cannot judge the pad at the load that it drives.

``make check-spi-miso`` (``scripts/spi_miso_spice.py``) stands in for the missing part of the table. It simulates the kit's transistor netlist of the pad in ngspice at sign-off's three corners, once at the table's last load and once at the chip's load. It then holds the chip's clock-to-output to the SPI output budget. The check is one of the project's own checks in ``make signoff`` (``OWN_CHECKS``). The capacitance row of sign-off stays open.

Deck
----

The script writes one deck per corner and load into its output folder at run time and runs ngspice 45 on it. Each deck begins with its title line and then contains:

- the kit's model corners (``cornerMOSlv.lib``, ``cornerMOShv.lib``, ``cornerDIO.lib``, ``cornerRES.lib``) and its OSDI models, read where they lie in the PDK
- the kit's pad netlist (``libs.ref/sg13g2_io/spice/sg13g2_io.spi``) and standard-cell netlist, included where they lie
- the core and I/O supplies, with ``c2p_en`` tied to the core supply so the pad drives
- a ``sg13g2_buf_16`` driving ``c2p`` over 0.09 pF of wire, fed by a 0.2 ns ramp (release 1.1 drives ``c2p`` from a ``sg13g2_buf_16`` repeater)
- the pad into one capacitor, with each level held for one SPI period (50 ns)
- a transient of 102 ns and the measurements below
- a control block that loads the OSDI models, pins ngspice to one thread and sets the antenna diode's transit time to 0 (see Workaround).

The thresholds come from the pad's Liberty view, which gives 50% for delay and 10% to 90% for transitions at every corner.

==================  ===========================================================
measurement         definition
==================  ===========================================================
delay               ``c2p`` at 50% of VDD to the pad at 50% of IOVDD
transition          the pad from 10% to 90% of IOVDD (90% to 10% falling)
``c2p`` slew        ``c2p`` from 10% to 90% of VDD, for the table look-up
pad range           lowest and highest pad voltage over the run
==================  ===========================================================

The check fails in any of these cases:

- ngspice is not on the path, or a model, netlist or Liberty view is missing
- the netlist has no ``sg13g2_IOPadTriOut16mA``
- a simulation aborts, or a measurement is absent or does not parse
- a table or a view's arc cannot be read
- SPICE and the table differ by more than 15% at the table's last load
- the pad goes more than 0.3 V beyond a rail
- the clock-to-output is over the budget

Corners
-------

The supplies and temperature are read from the pad Liberty views that sign-off uses at each corner (``signoff/girder_setup.toml`` and the platform's configuration). Those views give process 1 at every corner. We took the slow model corner from the kit's own I/O characterization notes (``InputPerformance`` in its ``sg13g2_io`` documentation), which simulate their slow corner at room temperature with ``lvmos_ss``, ``hvmos_ss`` and ``res_wcs``. The typical and fast corners follow the same pattern, which those notes do not show. The diode corners differ only in the Schottky diode, which the pad does not use.

======  ======================================  ======  ======  ===========  ==========  ========  ======
corner  pad Liberty view                        VDD     IOVDD   temperature  MOS         resistor  diode
======  ======================================  ======  ======  ===========  ==========  ========  ======
slow    ``sg13g2_io_slow_1p08V_3p0V_125C.lib``  1.08 V  3.0 V   125 C        ``mos_ss``  ``wcs``   ``tt``
typ     ``sg13g2_io_typ_1p2V_3p3V_25C.lib``     1.20 V  3.3 V   25 C         ``mos_tt``  ``typ``   ``tt``
fast    ``sg13g2_io_fast_1p32V_3p6V_m40C.lib``  1.32 V  3.6 V   -40 C        ``mos_ff``  ``bcs``   ``tt``
======  ======================================  ======  ======  ===========  ==========  ========  ======

Load
----

The chip's load is the board's 10 pF, the bond pad's metal and the pad pin's own capacitance from its Liberty view, which sign-off adds as well.

=====================  ========  ========  ========  ==========================================
part (pF)              slow      typ       fast      source
=====================  ========  ========  ========  ==========================================
board                  10.000    10.000    10.000    the specification, ``set_load`` in the SDC
bond pad metal         0.120     0.120     0.120     estimate below (``SPI_MISO_BOND_PF``)
pad pin                0.2505    0.2430    0.2369    Liberty ``rise_capacitance`` of ``pad``
chip's load            10.3705   10.3630   10.3569
=====================  ========  ========  ========  ==========================================

**Bond pad.** ``girder_bondpad`` (``flow/bond_pad.py``) is one plate on every metal from Metal2 to TopMetal2 over 70 x 77 um. The plates are tied together, so only the Metal2 plate faces the substrate. The kit's typical stack (``libs.tech/parasitics/itf/sg13g2_typ.itf``) puts the underside of Metal2 2.40 um above the trench floor: trench 0.40 um (εr 8.85), field oxide 0.40 um (3.95), nitride 0.04 um (6.5) and oxides of 0.64 um and 0.92 um (4.1). In series these give 16.6 aF/um², or 18.2 aF/um² without the trench layer.

We read the released GDS (the hand-off GDS of run s12a) in KLayout under the spi_miso bond pad. Metal1 fill covers 2,831 of its 5,390 um², and there is no Activ or GatPoly fill, which keeps 2 um from every bond pad (``scripts/gds_fill.py``). Floating fill takes its own 0.42 um out of the gap, which gives 20.6 aF/um² (23.0 without the trench). Over the plate that comes to 101 to 112 fF. The three free edges (224 um) add about 36 aF/um of fringe by the Sakurai and Tamaru formula (t = 0.49 um, h = 2.4 um), about 8 fF. The next bond pads on the east edge stand 102 um away (172 um pitch) and add under 0.2 fF each. The total is 109 to 120 fF, and we take 0.12 pF.

**Pad pin.** With the driver released, the kit's netlist alone has 0.163, 0.155 and 0.147 pF on ``pad`` at mid-rail (slow, typical, fast, an AC run at 1 MHz), against the Liberty view's 0.24 to 0.25 pF. The deck adds the Liberty figure on top of the netlist's own, so the devices' share is counted twice. At the pad's 0.17 ns/pF at slow that costs about 0.03 ns, and we kept it to err on the slow side.

**Wire on c2p.** The repeater's net to ``c2p`` has 0.083 pF in the nominal SPEF of run s12a's hand-off and 0.093 pF in the maximum one, coupling counted to ground. The deck takes 0.09 pF (``SPI_MISO_WIRE_PF``). The pad's ``c2p`` input is in the netlist.

Results
-------

Run ``spi_pass``: ``make check-spi-miso SPI_MISO_VIEWS=/var/cache/girder/s12/build/signoff_flow/handoff/eco CHECKS_OUT=/var/cache/girder/s13/spice/spi_pass`` on e420911, with the hand-off views of run s12a (release 1.1, built from 96d8775). The six decks took 31 s on one thread. Every figure in this section comes from that run.

::

   slow   rise  10.3705  0.090   |    4.042    4.371    3.665    3.747 |    4.104    3.790   |  1.753  4.432  6.185  18.565
   worst: slow rise, 6.185 ns from the SCK pad to spi_miso, 18.565 ns to spare
   SPI_MISO PASS

**Against the table at 10 pF.** At the table's last load, SPICE gives the transitions within 2.1% to 3.4% of the table at every corner and edge. Its delays are 7.1% to 9.2% shorter than the table (0.13 to 0.37 ns), always in the same direction. The kit's netlist is a schematic without the cell's layout parasitics, and its own pad capacitance is about 0.09 pF below the Liberty view's. That is the likely cause, but we did not trace it.

======  ====  ========  ===========  ===========  ======  ===========  ===========  ======
corner  edge  c2p slew  SPICE delay  table delay  diff    SPICE trans  table trans  diff
======  ====  ========  ===========  ===========  ======  ===========  ===========  ======
slow    rise  0.090 ns  4.042 ns     4.371 ns     -7.5%   3.665 ns     3.747 ns     -2.2%
slow    fall  0.077 ns  3.845 ns     4.211 ns     -8.7%   3.456 ns     3.531 ns     -2.1%
typ     rise  0.061 ns  2.469 ns     2.657 ns     -7.1%   2.378 ns     2.445 ns     -2.7%
typ     fall  0.052 ns  2.148 ns     2.356 ns     -8.8%   2.199 ns     2.253 ns     -2.4%
fast    rise  0.045 ns  1.735 ns     1.867 ns     -7.1%   1.671 ns     1.730 ns     -3.4%
fast    fall  0.039 ns  1.411 ns     1.554 ns     -9.2%   1.561 ns     1.605 ns     -2.7%
======  ====  ========  ===========  ===========  ======  ===========  ===========  ======

Because SPICE reads fast, the check does not use its raw delay. It takes the table's delay at 10 pF and adds only the step that SPICE gives from 10 pF to the chip's load. That step is 0.059 to 0.062 ns at slow, 0.037 to 0.039 ns at typical and 0.026 to 0.027 ns at fast.

**At the chip's load.** The pad swings from -0.007 to 3.004 V at slow, -0.008 to 3.305 V at typical and -0.008 to 3.605 V at fast, within its rails.

======  ====  =========  ===========  ================  ===============
corner  edge  load       SPICE delay  SPICE transition  pad delay taken
======  ====  =========  ===========  ================  ===============
slow    rise  10.371 pF  4.104 ns     3.790 ns          4.432 ns
slow    fall  10.371 pF  3.904 ns     3.573 ns          4.270 ns
typ     rise  10.363 pF  2.508 ns     2.458 ns          2.696 ns
typ     fall  10.363 pF  2.185 ns     2.271 ns          2.393 ns
fast    rise  10.357 pF  1.762 ns     1.725 ns          1.894 ns
fast    fall  10.357 pF  1.437 ns     1.611 ns          1.580 ns
======  ====  =========  ===========  ================  ===============

Margin against the SPI budget
-----------------------------

``spi_miso`` is launched on the rising SCK edge, and the host captures it on the next rising edge. With the specification's 25 ns output delay of the 50 ns period and the SDC's 0.25 ns of setup uncertainty, the data must reach the pad 24.75 ns after the SCK edge at the ``spi_sck`` pad.

The hand-off views give the chip's arc from ``spi_sck`` to ``spi_miso``. Its first entries (at 1 pF) are 4.457, 2.673 and 1.829 ns rising and 4.391, 2.444 and 1.576 ns falling at slow, typical and fast. That arc already holds the pad: at slow its rising delay grows by 1.667 ns from 1 pF to 10 pF, which is the pad table's own growth, and its transitions are the pad table's entries. Adding the SPICE delay to 4.457 ns would count the pad twice. The check therefore subtracts the pad table's delay at 1 pF (at the SPICE ``c2p`` slew), which leaves the chip's share from the SCK pad to ``c2p``. It then adds the pad delay taken above.

======  ====  ================  ==========  =========  ====================  =========
corner  edge  arc at 1 pF       core share  pad delay  SCK pad to spi_miso   margin
======  ====  ================  ==========  =========  ====================  =========
slow    rise  4.457 ns          1.753 ns    4.432 ns   6.185 ns              18.565 ns
slow    fall  4.391 ns          1.668 ns    4.270 ns   5.937 ns              18.813 ns
typ     rise  2.673 ns          1.111 ns    2.696 ns   3.807 ns              20.943 ns
typ     fall  2.444 ns          1.048 ns    2.393 ns   3.442 ns              21.308 ns
fast    rise  1.829 ns          0.740 ns    1.894 ns   2.634 ns              22.116 ns
fast    fall  1.576 ns          0.709 ns    1.580 ns   2.289 ns              22.461 ns
======  ====  ================  ==========  =========  ====================  =========

The worst case is the rising edge at slow, 6.185 ns against 24.75 ns, which leaves 18.565 ns. The 0.061 ns over the views' own arc at 10 pF (6.124 ns) is the delay of the bond pad and the pad pin beyond the table. For hold, the shortest figure is 2.289 ns at fast (2.146 ns with the raw SPICE delay), against the SDC's minimum output delay of 0 and 0.05 ns of hold uncertainty.

With the same views, a board of 120 pF still passes at 24.420 ns with 0.330 ns to spare (``SPI_MISO_BOARD_PF=120``, folder ``spi_check_120pf``). The budget is one of delay to 50% of IOVDD, and at that load the pad reaches only 2.775 V of 3.0 V before the next edge at slow.

Workaround
----------

With the kit's models as they are, every deck stopped at the first falling clamp gate, at all three corners. The message below is from the first typical deck. The same message came from the antenna diode alone in a deck of its own.

::

   doAnalyses: TRAN:  Timestep too small; time = 3.8875e-09, timestep = 6.25e-24: trouble with node "d.xpad.xnclamp.xdgate.d1#internal"

The failing element is ``darea``, the area diode of ``dantenna``, and the failure needs both its 700 ns transit time and its breakdown parameters. On a copy of the model, removing ``tt``, ``bv``, ``ibv`` or ``nbv`` cleared the failure, and removing ``ik``, ``rs`` or ``isr`` did not. Gear integration, ``cshunt``, ``rshunt``, ``chgtol`` and looser tolerances did not. The kit's own notes on output drive strength also record simulations that fail at raised temperature.

The deck sets ``tt`` to 0 with ``altermod`` in its control block, so the kit's files are unchanged. Transit time stores charge only in forward conduction. The clamp-gate diodes sit on level-shifter outputs that swing between the I/O rails. The pad's own ``dantenna`` diodes conduct only below IOVSS, and the check fails if the pad goes more than 0.3 V beyond a rail.

Failing inputs
--------------

Each bad input below was run with ``make check-spi-miso`` on e420911 and the views of run s12a, into its own folder under /var/cache/girder/s13/spice. Every one ended in ``check_spi_miso: exit 1`` and ``make: *** [Makefile:121: check-spi-miso] Error 1``.

=====================================================  ===================================================================================================
input                                                  first failing line
=====================================================  ===================================================================================================
``SPI_MISO_BOARD_PF=200`` (``spi_fault_200pf``)        ``FAIL slow at 200.3705 pF: no figure for transition_rise transition_fall, so the pad does not settle within one SPI period``
``SPI_MISO_BOARD_PF=140`` (``spi_fault_140pf``)        the same at 140.3705 pF
``SPI_MISO_NETLIST`` missing (``spi_fault_netlist``)   ``FAIL missing input: /var/cache/girder/s13/spice/none/sg13g2_io.spi``
``SPI_MISO_VIEWS`` missing (``spi_fault_views``)       ``FAIL missing input: .../none/girder_slow.lib .../none/girder_typ.lib .../none/girder_fast.lib``
no ngspice on ``PATH`` (``spi_fault_tool``)            ``FAIL ngspice is not on the path``
views with the slow arc at 24 ns (``spi_fault_arc``)   ``FAIL slow rise: clock to spi_miso 25.728 ns over the budget of 24.75 ns``
netlist with the 4 mA clamps (``spi_fault_clamp``)     ``FAIL slow rise: SPICE delay 8.398 ns at 10 pF against the table's 4.371 ns``, 12 lines in all
=====================================================  ===================================================================================================

At 200 pF the typical and fast decks still measured, and the typical rising edge came to 24.260 ns. The slow decks did not settle within the period. The views with the slow arc at 24 ns are copies of run s12a's views with the first ``cell_rise`` entry of the ``spi_sck`` arc edited. The netlist with the 4 mA clamps is a copy of the kit's netlist in the build folder, in which ``sg13g2_IOPadTriOut16mA`` uses the clamps of ``sg13g2_IOPadTriOut4mA``.

Not run
-------

- ``make signoff`` was not run with the new check. The check ran alone on run s12a's hand-off views, which is the folder that ``make signoff`` gives it (``HANDOFF_DIR``).
- The enable path (``c2p_en`` from chip select) was not simulated. Its three-state arcs end at 10 pF as well, and the path has its own exception in the SDC.
- The kit's netlist has no layout parasitics of the pad cell, and the kit does not say how its tables were characterized. That is why the check uses the table up to 10 pF and SPICE only beyond it.
- The 15% tolerance between SPICE and the table was set after run ``spi_pass``, above its worst 9.2%. It catches a wrong netlist or corner (the 4 mA clamps read about twice the table) but not a drift of a few percent.
- The bond pad's capacitance and the wire on ``c2p`` are estimates and were not extracted. The bond wire, package and board trace belong to the board's 10 pF by the specification.
- The pad share in the views' arc is taken at the SPICE ``c2p`` slew (0.04 to 0.09 ns), while sign-off saw 0.13 ns at slow (runs/pad_load.rst). The table's delay moves by 0.24 ns per ns of input slew, so the error is under 0.01 ns.
- The slow I/O supply is the Liberty view's 3.0 V. The kit's characterization notes use 2.97 V in their slow corner, and that supply was not run.
- There is no transition limit, because the specification sets none. A host whose input threshold is not at 50% of IOVDD is not modelled.
- The KLayout reading of the fill, the AC run of the pad's own capacitance and the diode decks were one-off sessions in /var/cache/girder/s13/spice and are not kept in the repository.
