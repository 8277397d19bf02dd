Endpoints under timing exceptions: where r18's count comes from
===============================================================

Run r18 failed sign-off's record group on one figure, the count of endpoints under timing exceptions: 7,338 against the 7,250 recorded from r17. The SDC's 22 exceptions were the same in both runs, and the RTL differed only by the handover mend. We counted the figure after each stage of the flow with ``signoff run --early`` on the stage's database, which reports the same figure, in clean clones with the lock beside them.

The count does not follow the RTL. It rises at the global-route stage, where ``flow/pre_global_route.tcl`` places the sink diodes (``flow/antenna_cells.tcl``, a diode beside every gate whose net could carry it over the antenna ratio). The timer treats each diode's input pin as a timed endpoint, and a diode on a net under an exception counts as an excepted endpoint at the slow and the fast corner. The number of such diodes depends on the placement, so the figure moves with every new layout.

==================  ========================================  =========  ============  ==========
run                 commit, flow threads                      stage      excepted      diode pins
==================  ========================================  =========  ============  ==========
ee_r17              287413f (r17's RTL), 4                    placed     6,430         0
ee_r18              d5d3927 (r18's RTL), 4                    placed     6,430         0
ee_r18b             d5d3927, 8 as in r18                      tree       6,430         0
ee_r18b             d5d3927, 8 as in r18                      global     **7,338**     454
ee_main             cd28462 (main's RTL), 4 to place, then 6  placed     6,432         0
ee_main             cd28462                                   tree       6,432         0
ee_main             cd28462                                   global     7,424         496
==================  ========================================  =========  ============  ==========

"Diode pins" counts the sink diodes and ``ANTENNA_`` cells among the timed endpoints of the three modes (func, mbist and shift, 19, 19 and 416 in ee_r18b). In both global-route rows the rise of the count is exactly twice that number (908 and 992), and every new timed endpoint is a diode pin. ee_r18b rebuilt r18's layout at r18's thread count and gives r18's full-run figure of 7,338 at global route, so r18's figure is that of its diodes. r17 took r16's layout, whose placement was another, and its 7,250 is not reproduced here. The RTL of main adds two excepted endpoints (6,432 against 6,430), both before any diode is placed.

The record is therefore renewed from the respin that carries main's RTL, with this cause, and not from r18.

The flow does not repeat at another thread count
------------------------------------------------

ee_main ran synthesis to global placement at 4 threads and the rest at 6, against the 8 that ``make signoff`` uses. Its placement came out worse. The repair after the tree ended at -7.35 ns at slow on ``u_res_dmd.decide_sum[17]``, a path of 39 cells whose last stages drive 0.10 to 0.14 pF of wire, and global route left an overflow of 4,873 and ended at -6.23 ns. ee_r18b, at 8 threads, ended the tree's repair at 0.00 ns and global route with an overflow of 1 at -0.25 ns (TNS -21.42), which are r18's own figures at the end of that stage. At 8 threads the flow therefore repeats r18, and layout runs must keep ``FLOW_THREADS`` at 8.

How it was run
--------------

Each clone linked its build folder to /var/cache/girder/s20 (t-r17-build, t-r18-build, t-r18b-build and t-main-build)::

  make ci-place check-early FLOW_THREADS=4                                   # ee_r17, ee_r18, ee_main placed
  make -f Makefile.flow place cts route eco FLOW_THREADS=6                   # ee_main, after ci-place
  make -f Makefile.flow synth floorplan place cts global-route FLOW_THREADS=8   # ee_r18b
  signoff run signoff/girder.toml -D bond_pad=build/flow/bond_pad --early STAGE.odb --out build/early_STAGE

The diode pins were counted from the ``timed`` lines of each early run's timing audit at slow. The full sign-off run was not repeated on any of these databases.
