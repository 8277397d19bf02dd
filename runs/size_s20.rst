Size of the synthesised netlist on main
=======================================

The size figure of the pending list had been taken on commit 0024bab (run size_probe, 98,457 synthesised logic cells). We ran the flow's synthesis and sign-off's own size check again on the RTL of the last finished layout and on main, each in a clean clone with the lock beside it::

  make ci-place check-early FLOW_THREADS=4
  signoff run signoff/girder.toml --only size -D results=build/flow/results/ihp-sg13g2/girder/base \
    -D bond_pad=build/flow/bond_pad --out build/size_check

============================  ==========================  ===============
commit                        RTL                         logic cells
============================  ==========================  ===============
0024bab (size_probe)          before the handover mend    98,457
d5d3927 (size_s20, r18's)     the handover mend           104,710
cd28462 (size_s20)            the unfinished-pass mend    104,960
e275fca (size_s20, main)      the level rounding          104,930
363f422 (size_s21)            the lane's edge guard       105,280
============================  ==========================  ===============

The check prints the count to four digits (1.0471e+05, 1.0496e+05 and 1.0493e+05), and the table rounds it so. It counts cells outside buffers and ties against at most 48,000 (1.5 times the 32,000 planned) and reads ``synth_cells=2.2299e+05`` in all on cd28462. The mends since 0024bab grew the netlist by 6.6%. The folders are size_check in /var/cache/girder/s20/t-r18-build, t-main-build and t-size-build.

Run size_s21 is the same size check on the synthesis of CI run ci5, a clean clone of 363f422 (``.ci/run``), which printed ``fail cells: 1.0528e+05 cells (at most 48000)`` and ``synth_cells=2.2362e+05``. The edge guard added about 350 cells there.
