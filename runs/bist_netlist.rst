Memory BIST on the netlist
==========================

The memory BIST of run ``rt10``'s final netlist (RTL 5fd315f, ECO variant, ``6_final.v`` with sha256 bd306bb4625a3ab7e12b302935fb64b0050e405a320e5cd1530082f130483443), run by scripts/bist_netlist.sh (``make bist-netlist``) with the bench's macro model: bench run +test=bist at 8.333 ns, built in 152 s, run in 68 s. rt10 is not signed off (runs/rt10.rst), so this is the result on the best routed database, not yet on a released one.

========  ===========================
macro     first run (started by tst_bist)
========  ===========================
win_ram0  pass
win_ram1  pass
win_ram2  pass
win_ram3  pass
win_ram4  pass
win_ram5  pass
win_ram6  pass
win_ram7  pass
fb_ram0   pass
fb_ram1   pass
========  ===========================

The first run took 421,022 ns (50,525 cycles of 8.333 ns).

The same run then takes the steps below, as its log names them, and the bench's checks on each passed (no failure among 3,709 checks):

- self-check on one window and on one frame-buffer macro
- a stuck cell in window macro 5 and in frame-buffer macro 9 (in the bench model's array)
- BIST over SPI in the middle of traffic, a passing run that must clear the fail bits
- a second start while BIST runs, which is ignored

::

   SUMMARY bist: 3709 checks, 0 records read, 4 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 3687027.3 ns
   Bench verdict: BENCH PASS
   BIST PASS

The run of ``rt7`` (RTL 88ec4ac) had passed on its netlist in the same way.
