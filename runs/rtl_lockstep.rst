RTL lockstep on the final netlist
=================================

The final netlist and the RTL are simulated side by side in the bench, on the same stimulus, and their outputs are compared after every clock edge. The check stands in for the command's rtl check, which on the same inputs passed alone and in one whole run of the command, and failed in four whole runs after falling back to a reading of the RTL whose registers do not pair with the netlist's (runs/release_1_0.rst, runs s9a to s10d). It is a simulation of our own: it reaches only the states that the bench's runs reach, and it proves nothing beyond them.

Harness
-------

``tb/lockstep/girder_lockstep.sv`` is a module named ``girder`` that takes the chip's place under ``girder_tb``. It holds ``girder_rtl`` (``rtl/girder.v`` with the top renamed) and ``girder_netlist`` (the final netlist with the top renamed), drives both from the bench's pins and hands the RTL's outputs back to the bench. ``scripts/rtl_lockstep.sh`` renames both tops in copies in the build folder with ``sed`` (the netlist is never edited in place), builds the bench with Verilator and runs it, four runs at a time on one thread each.

Both chips use the same models: the standard cells and pads from ``scripts/cell_models.sh`` (Liberty functions), and the bench's SRAM model around the kit's behavioural array for both macros.

=====================  ====================================================================
input or output        treatment
=====================  ====================================================================
tst_se                 tied to 0 on both chips (functional mode), the bench also holds it
tst_mode, tst_bist     from the bench, on both chips
tst_si                 from the bench (a new random value at each falling core_clk)
irq, sts[7:0]          compared
spi_miso               compared at its pad's inputs: the enable, and the data while enabled
tst_so[5:0]            not compared
=====================  ====================================================================

The three-state ``spi_miso`` is compared at the pad's ``c2p_en`` and ``c2p`` pins, because only the RTL's pad is on the bench's wire with its weak pull. Both chips use the same pad model, so this is the pad's output including its released state. ``tst_so`` is left out because the flow stitches the scan chains after synthesis: the netlist's pins carry the last flop of each chain, while the RTL ties them low.

The outputs are sampled 0.5 ns after each edge of core_clk and spi_sck and each rising edge of smp_clk, when the zero-delay models have settled. A difference counts only if it still stands 10 ps later, so an input that the bench changes at the sampling instant cannot race the comparison. Comparison starts when rst_n rises after its first fall, and goes on through every later reset of the run. No settle window is used, because with the start values below the first sample after reset already matched.

Every non-reset flop and every SRAM word starts at 0 on both chips (``+verilator+rand+reset+0``). With random start values (``+verilator+rand+reset+2``) the RTL against itself already mismatched on ``spi_miso``: Verilator draws a value per variable, so the two copies start apart, and the bench reads frame-buffer words that were never written (``FB_DATA`` at address 0x20, bytes past a record) without checking them. A probe in that run showed spi_if's ``answer`` at 0xbb in one copy and 0x3b in the other before the byte was shifted out. With zero start values the RTL against itself matched on spi and mode_t.

Results
-------

Netlist of release 1.0 (``6_final.v``, sha256 0c6125ee...aaf68f14c5), RTL and bench at 9c0c929 (the RTL is unchanged since the release's 5fd315f). ``make check-rtl-lockstep FINAL_NETLIST=... LOCKSTEP_OUT=/var/cache/girder/s10/lockstep/final``, built in 304 s with four compile jobs, runs in 734 s (four at a time):

========================  ===============  =========  ==========  ===============  ================================  ========
run                       core_clk cycles  samples    mismatches  bench            lockstep verdict                  run time
========================  ===============  =========  ==========  ===============  ================================  ========
mode_t                    171,972          386,477    0           PASS             match                             50 s
mode_c                    132,975          300,358    0           PASS             match                             32 s
collision                 588,609          1,304,495  0           PASS             match                             166 s
spi                       19,113           48,184     0           PASS             match                             4 s
resets                    316,733          706,296    0           PASS             match                             70 s
residual                  447,035          991,161    0           PASS             match                             128 s
storm                     273,325          610,460    0           PASS             match                             61 s
sample_port               427,388          949,677    0           PASS             match                             103 s
bist                      442,384          983,306    0           PASS             match                             122 s
fb_wrap                   1,615,072        3,675,444  0           PASS             match                             356 s
review                    1,726,966        3,841,649  0           PASS             match                             483 s
random_collision +seed=1  2,122,208        4,706,178  0           FAIL (3 checks)  bench fail, no lockstep mismatch  557 s
========================  ===============  =========  ==========  ===============  ================================  ========

In all, 8,283,780 core_clk cycles were compared without a mismatch, and the target ended with ``LOCKSTEP PASS: 0 of 12 runs failed`` (1,039 s in all). Verilator allocated 2.5 GB in the build, and the spi run peaked at 17 MB resident (measured once, with ``/usr/bin/time``).

The bench's checks run on the RTL's outputs only. A run that fails the bench with no lockstep mismatch is listed as ``bench fail, no lockstep mismatch``, and does not fail the target. random_collision +seed=1 fails the bench at RTL as well (cases 4 and 5, runs/random_collision_cause.rst), and matches in lockstep here.

The harness was first run with the RTL in both places (``rtl/girder.v`` given as the netlist), which matched on spi and mode_t. On that build a run stopped by the time limit was reported as ``did not run to the end (exit 124 after 5 s)``, and a run name that the bench does not know as ``nothing compared``, both failing the check. The verdict order for the second case was corrected after the run above. The committed script was then run once more (``LOCKSTEP_OUT=/var/cache/girder/s10/lockstep/final2``) and gave the same cycle, sample and mismatch counts and verdicts in every row, built in 205 s with runs in 571 s (776 s in all), the machine being less loaded.

Bad input
---------

``make check-rtl-lockstep-fault`` copies the netlist with one cell changed by ``scripts/lockstep_bad_netlist.py``: ``_208018_`` from ``sg13g2_nand3_1`` to ``sg13g2_nor3_1``. The gate drives the select of the muxes in front of spi_if's ``shift_out[1..6]`` flops, which pick between the next read answer and the shift. The diff against the release's netlist is that one line. On the spi run:

::

   spi: LOCKSTEP MISMATCH 1286.5 ns after spi_sck rise: rtl 11000000001 netlist 10000000001 in spi_miso
   run  core_clk cycles  samples  mismatches  bench  verdict
   spi  19113            48184    2995        PASS   LOCKSTEP MISMATCH
   LOCKSTEP FAIL: 1 of 1 runs failed

The bench passed, because it sees only the RTL's pins, and the lockstep failed the run (build 267 s, run 4 s). The target expects this failure and checks that it is a mismatch and not a failed build.

Not covered
-----------

- Only the states that the listed runs reach, from zero start values. A netlist flop that holds the inverse of its RTL register would start apart and show as a mismatch, and none did.
- Scan: tst_se is tied low and tst_so is not compared. The scan chains have their own flush check.
- Timing: the models have zero delay, so setup, hold and clock skew are left to sign-off's timing and gate-level runs.
- The macros run the bench's SRAM model on both sides, so only their pins are compared by way of the outputs, not their contents.
- Random start values: the harness cannot compare them, as shown above.
- Internal states that never reach an output within a run.
