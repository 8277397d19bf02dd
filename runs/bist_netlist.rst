Memory BIST on the netlist
==========================

The memory BIST of release 1.0's final netlist (``make signoff`` on 2365545, RTL 5fd315f, ECO variant, ``6_final.v`` with sha256 0c6125ee8d79fdfb63601d206b199a16d10f4078aacf9503acfc16aaf68f14c5), run by scripts/bist_netlist.sh (``make bist-netlist``) with the bench's macro model: bench run +test=bist at 8.333 ns, built in 250 s, run in 96 s, beside the release's sign-off run. The release is not signed off (runs/release_1_0.rst), so this is the result on the released database, not on a signed-off one. rt10's netlist (sha256 bd306bb4...) had passed in the same way, with the same cycle count.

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

The first run took 421,022 ns (50,525 cycles of 8.333 ns) by the bench's timer of then, which started after three SPI reads that follow the start. Its duration from the rising ``tst_bist`` is in runs/bist_duration.rst.

The same run then takes the steps below, as its log names them, and the bench's checks on each passed (no failure among 3,709 checks):

- self-check on one window and on one frame-buffer macro
- a stuck cell in window macro 5 and in frame-buffer macro 9 (in the bench model's array)
- BIST over SPI in the middle of traffic, a passing run that must clear the fail bits
- a second start while BIST runs, which is ignored

::

   SUMMARY bist: 3709 checks, 0 records read, 4 matched, 0 aborted, 0 residual repeats (model 0), 0 failures, 3687027.3 ns
   Bench verdict: BENCH PASS
   BIST PASS

The runs of ``rt7`` (RTL 88ec4ac) and ``rt10`` had passed on their netlists in the same way.
