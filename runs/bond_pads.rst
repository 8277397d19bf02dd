Bond pads against the kit's pad rules
=====================================

Each of the 68 pads has a bond pad outside it, abutting its ``pad`` pin. Release 1.0 used the platform's ``bondpad_70x70``, placed 70 um outward by ``flow/pad_ring.tcl``. The kit's extra deck (``sg13g2_maximal.drc`` with the recommended rules) passes every required rule on the windows of the release, and two recommended rules mark every bond pad there (runs/release_1_0.rst). The chip now uses a bond pad of its own, ``girder_bondpad``, which clears both.

The figures below were measured with KLayout on the released GDS (``6_final.gds`` of the ``eco`` variant of the release's build) and on the platform's views of the cell. The measuring scripts were one-off and are not in the repository.

Cause
-----

``bondpad_70x70`` holds plates of Metal2 to TopMetal2 over the whole 70 um square, dfpad over the same square, a passivation opening of 65.725 um inset by 2.135 um, and full via arrays from Via2 to TopVia2 under the opening. Its TopVia2 is an array of 12 x 12 cuts of 0.9 um at a 5.34 um pitch, so every opening has 144 cuts under it (9,792 on the chip).

- Pad.kR (no TopVia2 under the passivation) counts each cut. The release's windows held 288, 384 and 192 cuts: two whole bond pads in the south-west corner, and in the other two windows one whole pad with parts of its neighbours (144 + 2 x 120 and 144 + 2 x 24). runs/release_1_0.rst gives 96 cuts a pad, which is wrong.
- Pad.d1R asks 11.2 um from an opening to Activ inside the chip. The I/O cells' Activ starts 6.00 um inside the cell from its pad edge, and the opening started 2.14 um from the same edge, so every opening stood 8.14 um from its I/O cell's Activ.
- The sign-off command's main deck also breaks Pad.fR (7 um of exit metal from a pad) where the bond pad meets its I/O cell, since dfpad reached up to the I/O cell. It notes and does not count those markers for the kit's bond pad, but would count them for one of the project's own.

There is room outward. The seal ring lies 32.2 to 36.4 um from the die edge on every metal, Activ and EdgeSeal, and its passivation ring 25.0 to 29.2 um. The bond pad's outer edge was 70 um from the die edge, so 33.6 um were free, and the openings stood 35.74 um (south and west) to 36.30 um (north and east) from the seal ring's Activ. Pad.dR (25 um) therefore left 10.7 um for the opening to move outward, and the outline (``CORE_SIDE_UM``, ``CORE_MARGIN_UM``, ``IO_BONDPAD_SIZE`` and ``IO_SEALRING_OFFSET``) does not have to change.

Fix
---

``flow/bond_pad.py`` writes the GDS, LEF, an empty SPICE subcircuit, a Liberty view and an empty Verilog model of ``girder_bondpad`` into ``FLOW_WORK/bond_pad`` whenever the flow reads ``flow/config.mk``, which adds the LEF and GDS to the platform's views. Nothing is copied from the kit. The cell is 70 x 77 um:

- dfpad and the passivation opening as before (a 70 um square with a 65.72 um opening), at the cell's outer end;
- 7 um of exit metal between dfpad and the I/O cell, on every metal from Metal2 to TopMetal2;
- every via (Via2 to TopVia2) in the exit metal, at least 1.5 um from dfpad, and none under the opening;
- the pin ``pad`` over the whole cell on Metal2 to TopMetal2, as on the platform's cell, so the chip's ports stay the bond pads' TopMetal2 plates.

The floorplan still places the platform's cell. The flow's stage ``bond-pads`` (``flow/bond_pads.tcl``, between ``final`` and ``gds`` in ``make signoff``) puts ``girder_bondpad`` in its place on the final database, in the same orientation and with the same edge against the pad pin, so it reaches 7 um further out, and draws each port's TopMetal2 pin again over the new outline. The opening keeps its size and moves 7 um outward. The stage leaves a database that already holds the new cell unchanged, and fails on any other state. Given a bond pad of another width (``sg13g2_IOPadIn``) or a platform cell that the database does not hold, it failed and left the database as it was.

=================================  ==================  ==================  ===================
figure (all 68 openings)           release             this fix            rule
=================================  ==================  ==================  ===================
TopVia2 cuts under an opening      144                 0                   Pad.kR: none
opening to the I/O cell's Activ    8.14 um             15.14 um            Pad.d1R: 11.2 um
opening to the seal ring's Activ   35.74 to 36.30 um   28.74 to 29.30 um   Pad.d 7.5, Pad.dR 25
exit metal next to the I/O cell    0                   7 um                Pad.fR: 7 um
opening                            65.725 um square    65.72 um square     Pad.aR: 30 um
=================================  ==================  ==================  ===================

The hand-off and the layout picture read the new cell's LEF beside the platform's, so older databases still load. The pinout gives the centre of the opening, which is no longer the centre of the cell, so its bond-pad coordinates move 7 um outward when it is written again. The sign-off configuration lists the cell as a macro with its own views.

Check on the released GDS
-------------------------

``scripts/swap_bond_pads.py`` put ``girder_bondpad`` in place of each of the 68 bond pads of a copy of the released GDS, 7 um further out in the same orientation, and removed the 4,398 fill instances that lay on or within 5 um of the new exit strips, which the flow's fill would have avoided (25 s). ``scripts/extra_drc_windows.py`` then ran on the released GDS and on the copy, with the three pad windows of the release and one over the north supply pad ``pad_vdd_north0``, at most two decks at a time. On the first three windows the release gave the counts of runs/release_1_0.rst again.

======================================  ======================  ===============  ========  ===============  ========
window (um)                             contents                release          time      fix              time
======================================  ======================  ===============  ========  ===============  ========
0,0 to 450,450                          south-west corner       288 Pad.kR       342 s     0                290 s
                                                                4 Pad.d1R
1630,0 to 1930,400                      south output pad        384 Pad.kR       356 s     0                350 s
                                                                1 Pad.d1R
3150,2320 to 3562.56,2620               east three-state pad    192 Pad.kR       97 s      0                111 s
                                                                1 Pad.d1R
900,3160 to 1200,3562.56                north supply pad        144 Pad.kR       387 s     0                377 s
                                                                1 Pad.d1R
======================================  ======================  ===============  ========  ===============  ========

::

   window 3 (900,3160 1200,3562.56): 292 rules, 0 markers inside, 2137 in the border left out, 377 s
   markers inside the windows, by rule: none
   EXTRA DRC PASS in every window

The kit's main deck was run on the same clips with its pad table alone (``run_drc.py --table=pad --run_mode=flat --no_density``, about 20 s each), for Pad.fR. Inside the windows the release gave 18, 21, 17 and 32 Pad.fR markers on Metal2 to TopMetal2, and the copy gave none in any of the four clips. On the south output pad's clip the main deck also ran with all its tables (no density, 86 s). Inside the window the release had the same 21 Pad.fR markers and nothing else, and the copy had no marker. The 776 markers at the clip's edges were the same in both.

Check on the flow
-----------------

Before the stage was written, the bond pad was placed at the floorplan, and the floorplan was run again from the release's synthesis netlist (``do-1_synth`` 8 s, ``do-2_1_floorplan`` 26 s and 649 MB, two threads) with the bond pad placed by ``flow/pad_ring.tcl`` at its own height (branch ``s10-pad``). Against the release's ``2_1_floorplan.odb``, the die (3,562.56 um) and the core are the same, and so is every one of the 115,211 instances but the 68 bond pads. Each bond pad has the same orientation and net, its outline reaches 7 um further towards the nearest die edge, and its port is a TopMetal2 pin over its new outline:

::

   [INFO PAD-0116] Creating terminal for core_clk on TopMetal2 at (2763.000um, 63.000um) - (2833.000um, 140.000um)
   [INFO PAD-0116] Creating terminal for spi_miso on TopMetal2 at (3422.000um, 2434.000um) - (3499.000um, 2504.000um)

On release 1.0's final database the stage swapped all 68 bond pads in 10 s. Its 68 bond pads and 68 port pins match that floorplan run's outline for outline, and against the release's database nothing else differs (a dump of every instance's master, orientation, outline and status, and of every port pin's boxes). The DEF that the stage writes differs from the release's only in those 136 places.

``scripts/check_bond_pad.py`` (``make check-bond-pad``, one of the project's own checks) holds the cell's LEF to its GDS and checks its opening. On the written views it passes:

::

   bond pad girder_bondpad: 70 x 77 um, opening 65.72 x 65.72 um, 9.14 um from the I/O edge, pin on Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
   BOND PAD PASS

It fails on the platform's ``bondpad_70x70`` (144 TopVia2 cuts under the opening, dfpad against the I/O edge), on the LEF with its size edited to 70 x 70 um, and on the LEF with its Metal2 pin edited to reach past the drawn metal.

The sign-off command's macros check (``--only macros``, 5 min on one thread) ran on a copy of the released ``6_final.odb`` in which the bond pads and their port pins had been swapped in OpenROAD to match the floorplan run. With the LEF, GDS and netlist alone it failed on the cell's missing Liberty view and model, which ``flow/bond_pad.py`` now writes as well. It then passed:

::

   PASS  macros       15 of 15 items passed, 288 s
           pass lef/girder_bondpad: 0 differences from the LEF that the layout was made with
           pass liberty/girder_bondpad: 0 differences from the LEF
           pass model/girder_bondpad: 0 differences from the LEF

On the chip
-----------

Release 1.1 is release 1.0's database with the stage run on it (runs/release_1_1.rst). There the command's DRC passes every counted rule and no longer notes the 842 Pad.fR markers that it had left out inside the platform's cell, LVS passes 26 of 26 with the new cell's empty netlist, and macros passes 15 of 15. The kit's extra deck on the 32 tiles of the die's edge finds no marker, where release 1.0 had 9,792 Pad.kR and 103 Pad.d1R markers and 9 unjudged edges there.

Not run
-------

- The flow from a clean clone with the stage in place: release 1.1 took the stages up to ``final`` from release 1.0's kept database.
- The main deck's other tables on the clips; the command's main deck covers the whole chip.
- Timing with the cell's Liberty view, beyond the command's own: it gives the pin no capacitance, so the plate's own capacitance stays out of every load, as it did with the platform's cell (runs/pad_load.rst).
