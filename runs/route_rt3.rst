First detailed routes and the antenna repair
============================================

Two route runs took clock-tree databases through the route stage (``make -f Makefile.flow global-route detail-route final gds``, 10 threads): run ``rt2`` the tree of ``int_round7`` (ba7d48c), run ``rt3`` the tree of ``int_round8`` (66325a2). Both had the layer adjustments of 0.65, 0.5 and 0.15.

Global route
------------

Both global routes ended with no overflow in about two minutes (pin access took another three):

::

   Total          6758998       1325648           19.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 12435192 um

In ``rt2`` the stage then went on to the flow's antenna repair at global route:

::

   [INFO GRT-0012] Found 729 antenna violations.
   [INFO GRT-0302] Inserted 837 jumpers for 585 nets.
   [INFO GRT-0012] Found 205 antenna violations.
   [INFO GRT-0015] Inserted 610 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental reroute after the diodes ran for 20 minutes and stopped the stage, on a route that had no overflow before it. The repair's reroute does not go through the hook's ``-allow_congestion``. The antenna repair at global route was turned off, and ``rt3`` ran with repair after detailed routing only.

Detailed route
--------------

The detailed route of ``rt3`` was clean after six iterations, in 22 minutes:

=========  ==========
iteration  violations
=========  ==========
0          37,457
1          7,631
2          6,767
3          171
4          3
5          0
=========  ==========

The antenna check then found 668 violations, and the repair placed diodes and legalised 213 cells around them. The router's next pass started from 20,587 violations and was still at 2,317 after eight iterations, falling by about 40 an iteration, mostly shorts and spacing on Metal4, Metal5 and TopMetal1:

::

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..l1
   Cut Spacing          0      0      0     52      0      0
   Metal Spacing        2      0    125      0    121    682
   Short               29     18    784      0     88    416

We stopped the run there. The antenna repair in routing is off for now (flow/config.mk), so the route ends after the clean pass and the antennas are counted at sign-off. Not run on either database: the final stage, the GDS and every sign-off check.
