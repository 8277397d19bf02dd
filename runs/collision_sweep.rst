Collision sweep on sign-off's bench build
=========================================

``make collision-sweep`` runs ``+test=random_collision +drawn_only`` for seeds 1001 to 1050, 12 drawn cases each at 2,500 ns per sample, and writes the recovered fraction per case class to runs/collision_sweep.txt. Two faults stood against its figures. The script built the bench with the kit's macro wrappers in place of the bench's own macro model, so today's bench fails its macro checks in every run, and the summary took a run with any number of failed checks, so such a failure did not show. We rebuilt the sweep as sign-off's bench is built, made the summary fail on every check outside a case's own, and ran the whole sweep again on main's RTL and bench.

Build
-----

The script now takes the same inputs as ``signoff run --only bench`` (its ``build.log.cmd`` and ``compile.log.cmd``):

- design.json's design and bench files, with each macro of its ``macros`` list in the model that its ``[[macro]]`` entry in signoff/girder_setup.toml names (tb/sram_model.sv around the kit's behavioural array)
- the pad and clock-gate models of scripts/cell_models.sh
- ``-DFUNCTIONAL -DUNIT_DELAY=``, ``--x-initial unique``, ``--output-groups 4 --output-split-cfuncs 1000``, the C++ at -O1, and ``+verilator+seed+1`` on every run

The bench's initial processes become one coroutine, which Verilator writes to a root file of 9.3 MB. With every file at -O1 the first build took 13.5 minutes, 13 of them on that file (scratch build smoke_o1). The script moves every fast-path file over 2 MB to Verilator's slow path, which compiles at -O0, as sign-off's build does with the same coroutine. The C++ then compiles in 48 to 53 s at three jobs::

  bench: compiled in 48 s, built at -O0: Vgirder_tb___024root__0, 9295 kB

The build has since moved into scripts/bench_build.sh, which the position probe calls as well (runs/position_probe.rst). Both builds gave the same log for seed 1001 with two cases, at 9.0 and 9.2 s. ``SWEEP_OUT`` sets the build folder and ``SWEEP_JOBS`` the number of processes (3), and a seventh argument runs a bench binary built already.

Summary rules
-------------

scripts/collision_sweep_summary.py reads the runs. A case owns the lines from its first MODEL line to its CASE line, and its own checks are the record checker's comparisons of the chip's records on its channel with the model's blocks (no record, wrong bytes, CRC status, level, first sample, lane, unmatched or aborted records) and its R-block count. These are the misses that the sweep measures. The summary prints SWEEP FAIL and exits 1 on any of these:

- a failed check outside a case's own (macro model, write-back, lane left busy, status, record format, watchdog)
- a run with no BENCH verdict, or one whose count differs from its CHECK FAIL lines, a ``%Error`` line or an exit status other than 0
- a CASE, CLASS, MODEL or FIGURE line that does not parse, a CLASS line that the run's CASE lines do not add up to, or a case count other than CASES
- a case whose pass or fail does not match its own failed checks, or a run with no ``window write-backs`` line
- no record of the sources that the bench was built from (``bench_source``, written before Verilator reads them, so that a commit made during the runs does not name the sweep)

We saw it fail on these inputs (folder /var/cache/girder/s12/sweep):

=========================================================  ===============================================================================
bad input                                                  summary
=========================================================  ===============================================================================
seed 1001 log with a write-back error line inserted        ``failed check that is not a case's own model check: ... 1 window write-back errors``
the same log without its BENCH line                        ``0 BENCH lines, none a verdict of random_collision``
the same log with ``result lost`` in case 1                ``unparsed case line``, with the class line and case count that then miss
the same log with its stronger_first CLASS line at 0 of 1  ``class line that its case lines do not add up to``
a bench built with the old script's kit wrappers           ``the bench's macro model runs in macros 0000000000 only`` (exit 1)
the earlier sweep's 50 logs                                ``no window write-backs line`` in each of the 50, and no other problem
sweep_s12's 50 logs without ``bench_source``               ``bench_source: the build left no record of its sources``
=========================================================  ===============================================================================

The old summary passes the kit-wrapper run (exit 0). The last row shows that the earlier file did not come from 73eb96e's bench, which prints that line. Its logs, still in main's build/collision_sweep, end the bench at ``tb/girder_tb.sv:181`` as main's bench did before the macro model was merged (55fcee5).

Result
------

The whole sweep (run sweep_s12, branch ``s12-sweep`` at c4a81e9 on the RTL and bench of 1040422, main's) took 1,041 s at three jobs, 52 to 68 s a run. Every run ends in ``BENCH FAIL`` with only its cases' own checks failed, and the macro model checked 6,830 to 9,510 window write-backs per run.

=================  =====  ================  ================
class              cases  earlier file      sweep_s12
=================  =====  ================  ================
stronger_first     100    89 (0.890), 9     89 (0.890), 9
weaker_first       80     45 (0.562), 32    45 (0.562), 32
weaker_first_band  20     10 (0.500), 9     10 (0.500), 9
rate_limit         100    56 (0.560), 35    56 (0.560), 35
sync_block0        100    80 (0.800), 16    80 (0.800), 16
sync_last_block    100    88 (0.880), 12    88 (0.880), 12
review_shift       100    29 (0.290), 71    29 (0.290), 71
=================  =====  ================  ================

Each cell gives the cases recovered and the cases with failed model checks. Case by case all 600 CASE lines are the same, with the same blocks read and predicted, result and verdict, and every CHECK FAIL line matches the earlier logs to its time stamp. The logs differ only in the ``window write-backs`` line, two more checks in the SUMMARY line and the line number of ``$finish``. So the bench's changes since that run do not reach the drawn cases, and the RTL is frozen. The memory models do not explain any case either, because the bench's model wraps the kit's array and holds stuck cells only in the BIST run.

Not run: sign-off's bench on the branch (the build inputs were read from run ``base2_bench`` of runs/bench_time.rst), gate-level runs of the sweep, and any seed beyond 1050.
