# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip of release 1.1: the window macros in two bands on the west, the frame-buffer pair on the east, the core rows full of cells, decap and fill, the keep-out in the north-east corner, and the bond pads outside the pad ring](doc/layout_routed.png)

The picture is release 1.1's final database, made by `make -f Makefile.flow layout-image IMAGE_ODB=.../eco/6_final.odb IMAGE_FILE=doc/layout_routed.png`; doc/layout_placed.png shows the chip of run `int_round9` after the clock tree, where the logic's spread is visible.

## Release 1.1

Release 1.1 is commit 404296f (RTL 5fd315f). It is release 1.0's chip with the project's own bond pad in place of the platform's (runs/release_1_1.rst, runs/bond_pads.rst). The flow's stage `bond-pads` exchanged the 68 bond pads on release 1.0's final database, the database that `make signoff` built from 2365545 (runs/release_1_0.rst), and the GDS, the hand-off views and the pinout were written again. Inside the pad ring nothing changed. The kit's extra DRC rules, which marked every bond pad of release 1.0 with two recommended rules, now find no marker on the die. `make signoff` on a clean clone of 96d8775, whose flow inputs are 404296f's, then rebuilt the release exactly in 2 h 15 min of flow (run s12a): the final netlist and DEF are release 1.0's, the GDS is release 1.1's cell by cell, and the hand-off views differ only in their dates (runs/release_1_1.rst, Clean build).

**The chip is not signed off.** `make signoff` on a clean clone (run s12a, 96d8775) gave SIGNOFF OPEN: 25 groups passed, rtl and LVS with the new cell among them (26 of 26), and bench, coverage, mutants, gatesim and electrical were open, each on its pending rows only, and every one of the project's own checks passed. The run s11b on the kept database (404296f) had given the same with rtl falling back. Over ten whole runs on the same inputs, rtl passed in s9a, s11a and s12a and fell back in the other seven to a reading of the RTL whose registers do not pair (runs/release_1_0.rst, runs/release_1_1.rst), so it stands under its 'tool:' rows. The release bar's run (`--release`, s12b on s12a's database) gave SIGNOFF FAIL on rtl and every open item below, as s11c and s10b had.

Open items of the release, each with its best figure and cause:

| item | best figure | cause |
|---|---|---|
| testbench run random_collision | four of six drawn cases recovered (seed 1) | case 4 (a weaker sync 78 samples into the stronger telegram's last block) reads block 1 with the right byte and a bad CRC, at one marginal chip in the residual demodulator; case 5 (review case 2 moved by one sample) loses its preempted block, because the live estimator takes the block's start and period from two loop edges, 0.47 sample early, where the model fits a line through every edge (runs/random_collision_cause.rst). On the branches `s8-rtl` and `s9-rtl` the line fit recovers case 5 and a gate on the residual search's rate steps recovers a sweep case, but collision B and case 3 are lost there; a slow start of each span recovers both and breaks the storm run's window-pass bound, so none is merged |
| coverage, mutants | 98.90% of lines, 97.92% of branches; 26 of 30 mutants (bar 26), 15 of 20 (bar 14) | both checks stop on the failing random_collision run; the figures come from a run without it, with the bench of 504018e (runs/mutants.rst) |
| gate-level simulation | 22 of 24 items: every run passes on both netlists from all four starting states but random_collision | random_collision fails on both netlists as at RTL |
| collision figure | 0.80 to 0.89 of drawn cases in the stronger-first and sync-position classes, 0.56 with the weaker first and 0.29 for the review cases moved by one to three samples, against 11 of 12 (runs/collision_sweep.txt) | of 17 traced cases below the model, 7 are lost in the residual demodulator (the model's demodulator recovers them from the chip's own cleaned samples) and 5 in the lane's cancellation (runs/random_collision_cause.rst, traced on the RTL of the branch `s8-rtl`); one sample of start position can decide a case (runs/position_probe.rst) |
| quiet cancellation in mode T | 1.434 RMS per component against 1.3 | the lane's carrier and edge updates cancel on a common phase error in mode T, so the phase rings by about 2 degrees; three changes of the loops each lose bench collisions (runs/quiet_cancellation.rst) |
| spi_miso pad load | 10.25 pF against 10 pF | the three-state pad's own 0.25 pF comes on top of the board's 10 pF, and every three-state pad of the kit has tables that end at 10 pF (runs/pad_load.rst) |
| testbench time | 57 to 61 s for the twelve runs on main's bench at two threads (runs final1 to final3 of runs/bench_time.rst), against 60 s (65 to 117 s on the release's bench in the whole runs s9a to s11b) | random_collision (16 s) takes the most, and its pace must stay while its cases 4 and 5 fail as they do; the review run's lane goes at 1,300 ns a round, the collision and residual runs go at the fast pace while no lane is busy, and fb_wrap drains its ring with core_clk at 25 MHz, the interface's slowest clock for SPI reads; what is left is bound by the port's and SPI's rates and by coverage (runs/bench_time.rst) |
| rtl check | 7 of 7, every register paired, in the whole runs s9a, s11a and s12a and alone (s10c, 458 s; s10d, 353 s); the lockstep simulation of the final netlist against the RTL (runs/rtl_lockstep.rst) | in seven of ten whole runs (s9b, s9c, s10a, s10b on release 1.0, s11b, s11c and s12b on release 1.1) the check fell back after about an hour to an optimising reading in which 231 RTL registers have no partner, and failed; patience 8, a run with nothing beside it and a loaded machine did not decide it, so it is a 'tool:' row |
| the release bar's run | s12b on s12a's database (80 minutes): SIGNOFF FAIL; 24 groups pass, and bench, coverage, mutants, gatesim, electrical and rtl fail (s11c, and s10b on release 1.0, alike) | every open item of this table fails under `--release`, and rtl fell back as above |

## Targets

| target (the specification's) | limit | measured on release 1.1 (run s12a, `make signoff` on a clean clone of 96d8775; s11b on 404296f gave the same figures) |
|---|---|---|
| setup at slow, func and mbist | 0 ns | +0.081 ns |
| setup, shift | 0 ns | +1.399 ns at slow |
| hold at every corner | 0 ns | +0.050 ns at fast in every mode, +0.172 ns at slow |
| slew, fanout and capacitance | Liberty's limits | every slew and fanout item passes; one pin over its capacitance limit: the spi_miso pad at 10.25 pF against its table's 10 pF (pending) |
| clocks | built tree, 150 ps clock pins at typical, port skew | all 27 items pass; core_clk insertion 2.711 to 3.239 ns at slow (spread 0.528 ns, the project's clock report) |
| standard cells | about 32,000 planned, 192,000 in the corrected limit | size check passes (rt10's figure on the same netlist: 96,999 synthesised logic cells, buffers and ties aside) |
| ten SRAM macros | 1,360,000 um² | 1,360,259 um² |
| core utilization | 52% | 52.58% on the frozen outline of 2,776.32 x 2,774.52 um |
| routing | no overflow, no violation | 0 overflowed gcells, 0 violations after the detailed route and each ECO route; sign-off's routing check passes its five items |
| antennas | none | no net over the rule (sign-off's check); the strict deck finds no marker (rt10: 12 over the allowance of 220) |
| logic checks | equiv, rtl, structure, crossings | equiv, structure and crossings pass; rtl passes 7 of 7 with every register paired alone (s10c) and in the whole runs s9a, s11a and s12a, and fails in seven other whole runs, s11b, s11c and s12b among them, on a fallback of the command ('tool:' row) |
| scan chains | six, by location, by clock | 4 x 4,755 to 4,756 on `core_clk`, 269 on `smp_clk`, 57 on `spi_sck`; flushed at gate level in 5,012 cycles |
| memory BIST | every macro passes on the final netlist | all ten pass in 50,525 cycles (421 us) on the released netlist, and the bench model's stuck cells are reported (runs/bist_netlist.rst) |
| spares, decap | 2% within 200 um; 5% of rows | 2.37%, 162.9 um farthest; 5.60% |
| power, IR drop | 2% drop at 1.25 times the power | power passes its five items, 144.79 mW at typical on the storm window; static drop 1.06% on VDD and 1.12% on VSS |
| DRC, LVS | clean | DRC clean on every counted rule (the kit's extra rules left out, as at a release above 10,000 cells); the extra rules in tiles over the whole die mark nothing (the 32 edge tiles run on release 1.1, the 49 inner ones unchanged since release 1.0's run); LVS 26 of 26 |
| gate-level simulation | every bench run on both netlists | 22 of 24 items; every run passes on both netlists but random_collision, which fails as at RTL (s12a, and so_gatesim with main's bench of e4505a3) |
| testbench | every run passes, under 60 s | eleven of twelve runs pass; the runs took 65 to 117 s in all in the whole runs s9a to s11b, and 57 to 61 s at two threads with main's bench, which runs its idle stretches and fb_wrap's drain faster (runs/bench_time.rst); random_collision fails on two of its six drawn cases (pending) |
| mutants | 85% of all, 70% of control | the check stops on random_collision; 86.7% and 75% (26 of 30, 15 of 20) without it, with the bench of 504018e (runs/mutants.rst) |
| coverage | 90% of lines and branches | the check stops on random_collision; 98.90% and 97.92% without it (runs/mutants.rst) |
| collision figure | every block in 11 of 12 runs | 0.80 to 0.89 of drawn cases in four classes, 0.56 with the weaker first, 0.29 for the shifted review cases (runs/collision_sweep.txt, run sweep_s12) |

CI (`.ci/run` on a clean clone) passed on aee5621 in 11 minutes (its bench 59 s) and on ab0f11c in 10.5 minutes. The commits after aee5621 change only records and this file. The figures of this README come from s12a on 96d8775, whose RTL, constraints and flow are those of every later commit, and from the runs that each line names.

What is closed:

- the specification (doc/spec.rst, doc/interface.rst, doc/units.rst), the reference model (doc/model.rst), the review table (doc/design_review.rst), the pinout (doc/pinout.rst, written from the database) and the integration notes (doc/integration.rst)
- the bench's fixed runs, including the sync positions in and across the stronger telegram's first and last blocks, which the residual search recovers; fb_wrap drains the frame buffer with core_clk at 25 MHz, the interface's slowest clock for SPI reads, which the chip meets with under 5% to spare (a scratch copy failed from 42 ns, runs/bench_time.rst)
- the flow from synthesis to the finished GDS with its hand-off views in one command (`make signoff`): scan chains by location, clock trees balanced from the pads with clock nets on Metal4 and above (runs/clock_tree.rst), repair at placement, after the tree and at global routing, diodes at long-net sinks and antenna repair (runs/antenna.rst), decap and spares, two ECO rounds with the macro crossings closed to their global route, a capacitance step and up to three antenna passes (runs/rt10.rst), the project's fill on the 5 nm grid
- on the release: setup, hold, slew, fanout, antennas, clocks, DRC on the counted rules, LVS, power and IR drop, equiv, structure and crossings, and the project's own checks (runs/release_1_1.rst, runs/release_1_0.rst)
- the kit's extra DRC rules over the whole die in 81 tiles, required and recommended: no marker on release 1.1, whose bond pads have no via under the opening and 7 um of exit metal (runs/release_1_1.rst, runs/bond_pads.rst)
- the final netlist against the RTL in lockstep on every bench run, 0 mismatches over 8,283,780 core_clk cycles (s11b) and over 8,056,539 with the faster review run (s12a; runs/rtl_lockstep.rst, runs/release_1_1.rst)
- the hand-off views from the released database, each read back in a fresh session in every mode, with their manifest (runs/release_1_1_handoff_manifest.txt)
- `make collision-sweep` and `make position-probe` built as sign-off's bench by one script (scripts/bench_build.sh), with each macro in the bench's own model, and failing on any failed check outside what they measure, on a run without its verdict and on a line that does not parse (seen to fail on bad inputs); run sweep_s12 on main's RTL and bench gave every class and all 600 cases of the earlier file (runs/collision_sweep.rst), and probe_s12 the earlier 28 and 27 of 31 starts (runs/position_probe.rst)
- the project's own checks, each seen to fail on a bad input (runs `own_checks_fault` and `check_floorplan_fault`, the pinout's swapped pads, the views' cut SPEF)

What is open is the table of the release above; signoff/pending lists each item with its figure. Besides:

- one sample of shift changes the outcome of a collision: over starts 505 to 535 of the 9 dB probe the chip recovers every block at 28 of 31 and the model at 27 (runs/position_probe.rst)
- the collision sweep and the position probe know their own checks by lists of message patterns, so a new bench message inside a case fails them until the lists have it (runs/collision_sweep.rst, runs/position_probe.rst)
- after noise at 26 and 30 RMS the RTL missed 7 of 45 telegrams at the chip-rate limit that the model reads, found while the level-gate test was built (runs/mutants.rst); in a second scan it missed 13 of 44, and the one miss traced is the acquisition fault of the row quiet_live_mode_t_rate_limit (runs/live_faults.rst)
- the comment on the loop gains in `sic_engine` is wrong: the carrier gain is half the model's and the amplitude and edge gains 0.64 of it, not as the comment says (runs/position_probe.rst, runs/quiet_cancellation.rst); the released RTL is left as it is
- a chip-rate-limit collision can leave a channel's live demodulator unable to take the next telegram, since the search loop keeps the chip period that the fast telegram left. Three changes were tried (runs/live_faults.rst). The period written back to nominal on the branch `s9-live` fails today's mode_t run, whose next fast telegram then meets the fault below, and a restart of the whole search loop loses collision A. A one-time rate estimate at the next preamble (branches `s12-history` and `s12-estimate`) recovers 402 of the sweep's 600 cases against 397 and loses none, with every bench run, coverage and the mutants as on main. Its compare was 36 gate levels deep, and with it registered (branch `s12-estimate2`) every result stays the same and no path from the search loop has less than +0.254 ns after the clock tree, for 1,303 logic cells more than release 1.0. It has had no route, sign-off timing, gate-level run or equivalence check and is not in the released RTL
- the SIC lane's `land_index` path is 53 gate levels deep, beyond the specification's rule that paths deeper than about 30 levels are pipelined; on the placements of the branches `s12-estimate` and `s12-estimate2`, which leave the lane as released, it is the chip's worst path after the clock tree (+0.000 to +0.005 ns, runs/live_faults.rst). The released chip closes it after the route's repair
- a noiseless mode-T telegram at +12% and +8 kHz is not decoded live, because the search loop meets its preamble half a chip off; the reference model fails the same way at that phase (41 of 720 single telegrams over 40 start positions), and the four changes that recover it each lose other bench runs or sweep cases (runs/live_faults.rst)
- the chip is about three times the planned 32,000 cells, because the reference model's per-channel context and the lane's residual demodulator are larger than the plan assumed, and one lane is built (`N_SIC` = 1, run `trial_synthesis`)
- the global route's repair still counts the SRAM diodes as fanout (80 of its 221 violations on rt10, runs/rt10.rst), which the ECO's run-time Liberty copy does not change

## Tools

The project needs the installed `signoff` command (the project's sign-off, read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform and `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD and KLayout. `signoff` is the only judge of sign-off: only `SIGNOFF PASS` is signed off. One of its checks cannot serve this design as it stands: in seven of ten whole runs, rtl fell back to a reading of the RTL whose registers do not pair and failed, where it passes alone, and passed in the other three, on the same inputs. Its two rows in signoff/pending begin with 'tool:', and the project's lockstep simulation of the final netlist against the RTL (runs/rtl_lockstep.rst) stands in.

## Use

| command | does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make -f Makefile.flow synth floorplan place cts cts-timing` | the flow by stage to the clock tree, each from the saved database of the stage before, and the timing of each mode |
| `make -f Makefile.flow route eco` | global and detailed routing, then the ECO rounds on the routed chip, which write the `eco` variant |
| `make -f Makefile.flow final bond-pads gds density FLOW_VARIANT=eco` | the final stage, the exchange of the bond pads for the project's own (flow/bond_pads.tcl) and the GDS finishing of the repaired chip |
| `make handoff pinout FLOW_VARIANT=eco` | the hand-off views with their manifest, read back in every mode, and doc/pinout.rst from the database |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run`, and the project's own checks |
| `make extra-drc FLOW_VARIANT=eco` | the kit's extra DRC rules on the final GDS through the sign-off command, once for the release and outside `make signoff` (signoff/girder_extra_drc.toml) |
| `make extra-drc-deep` / `make extra-drc-windows FLOW_VARIANT=eco` / `make extra-drc-die FLOW_VARIANT=eco` / `make extra-drc-ring FLOW_VARIANT=eco` | the same deck in deep mode on the whole GDS, on seven windows of it, on the whole die in 81 tiles, or on the 32 tiles on the die's edge, with the markers counted by the project's scripts |
| `scripts/gds_compare.py OLD.gds NEW.gds girder 400` | where two finished GDS files differ, cell by cell, and which extra DRC tiles hold a difference |
| `make check-bond-pad` | the bond pad's LEF against its GDS, no TopVia2 under its opening and 7 um of exit metal; part of `make signoff`'s own checks |
| `make check-rtl-lockstep FLOW_VARIANT=eco` | the final netlist and the RTL side by side in the bench's runs, every output compared after each clock edge (runs/rtl_lockstep.rst); part of `make signoff`'s own checks |
| `make collision-sweep` | 600 drawn collisions outside CI, with the recovered fraction per class against the specification's figure |
| `make position-probe` | the 9 dB collision with the weaker start moved over samples 505 to 535, each block of the chip and the model per start (runs/position_probe.rst) |
| `scripts/xcheck_reset.sh` | the four-state reset check in Icarus |
| `scripts/worst_paths.py` | the worst setup and hold path of each mode from sign-off's timing reports |

Build output goes to `build/`. The test command of CI is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model |
| constraints/ | the SDC, by clock and interface, for the modes func, shift and mbist |
| flow/ | the flow's settings and hooks |
| signoff/ | the sign-off configuration (girder.toml, which takes girder_setup.toml), the locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | the specification and the engineering notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the project's own test inputs and the bad inputs of the own checks |
