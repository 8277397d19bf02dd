Floorplan check on a damaged database
=====================================

This is a test of the check script on the placeholder netlist (the pad ring, the ten macros and flops only), which is no design run.

``scripts/check_floorplan.tcl`` must fail on a database that breaks the floorplan. We copied the placed database of the placeholder netlist and damaged it in a scratch OpenROAD session (not kept in the project):

- ``win_ram5`` turned from MX to R0;
- one standard cell moved to 20 um inside the keep-out's corner;
- ``pad_smp_d_3`` moved to the north pad row.

Then ``make -f Makefile.flow check-floorplan CHECK_ODB=<the copy>`` printed, among its passes:

::

   FAIL keep-out holds 1 instances
   FAIL pad pad_smp_d_3 is on the north edge, planned west
   FAIL macro u_core.win_ram5.u_sram is R0, planned MX
   check_floorplan: 3 failures

and make stopped with an error. On the floorplan before stitching, the same check failed on all six chains (``chain 0 on core_clk has no flops`` and ``10910 scan flops are on no chain``). With ``MAX_ROUTING_LAYER = TopMetal2`` it fails on the routing layers.

Not tried: a supply line placed too close on TopMetal2, since the grid script has no setting that draws one.

Scan wire
---------

The chain check also adds the distance from each flop of a chain to the next and fails when the mean exceeds 50 um, since a chain ordered by location along 50 um bands averages about 25 um. On the placed database of run ``int_round5`` (3_3_place_gp.odb, stitched before the final placement) it printed

::

   FAIL chain 0 on core_clk runs 998265 um between flops, 216 um a flop, over 50 for a chain by location
   FAIL chain 2 on core_clk runs 2398313 um between flops, 519 um a flop, over 50 for a chain by location
   check_floorplan: 4 failures

and on that of run ``int_round7`` it passed all six chains (25 to 39 um a flop).

Routing layers on a routed database
-----------------------------------

On the routed database of run ``rt4`` the script first stopped at its routing-layer check with ``invalid command name "odb::dbWire_getShapes"``, since it had only run on placed databases. It now walks each signal net's wire with the database's wire decoder. On the routed database it passes (``routing layers: signals Metal2 to TopMetal1, no signal on TopMetal2``). A copy of that database with one added signal net routed 100 um on TopMetal2 (written by a scratch OpenROAD session, not kept) failed:

::

   FAIL 3 signal shapes on TopMetal2
   check_floorplan: 1 failures
