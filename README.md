# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip: the window macros in two bands on the west, the frame-buffer pair on the east, the core rows full of cells, decap and fill, the keep-out in the north-east corner](doc/layout_routed.png)

The picture is the routed, filled and repaired chip of run `rt10` (RTL 5fd315f, flow fa6323e) after the final stage, made by `make -f Makefile.flow layout-image`; doc/layout_placed.png shows the chip of run `int_round9` after the clock tree, where the logic's spread is visible.

## Status

The RTL is frozen again at commit 5fd315f. It changed after the first freeze (88ec4ac) for the reasons below, each with its record:

| change | reason | record |
|---|---|---|
| the residual demodulator's search takes the telegram loop's gains and drops timing errors below the squelch, the lane runs one more pass after a last block that leaves nothing held, and a span's last word reaches the residual demodulator after cancellation | a weaker sync in or across the stronger telegram's last block was lost at every position tried, and one inside its first block at 28 of 63 | runs/residual_search.rst |
| the close header's constant lane bits are taken out of the register | the rtl check's one unpaired register (close_header[27], a constant in a register without reset) | runs/rt8.rst |
| a rate detector in the residual demodulator's search | at +12% chip rate the weaker telegram was never recovered, because the search's correction lands about three chips late | runs/residual_cause.rst |

The chip of the final RTL is run `rt10`: placed, clock trees built from the pads, routed, repaired by the ECO rounds, filled, sealed and streamed to GDS, with its hand-off views, then judged by the whole sign-off command (`signoff run signoff/girder.toml -j 3`) and by the project's own checks. It is not signed off. The command was stopped after 152 minutes with every group ended but gatesim, goals and record (rtl ended in a run of its own), and no verdict: every group that ended passes, or fails only on items that signoff/pending lists, but slack, which failed only because five pending rows from rt9 had nothing left under them (removed since). runs/rt10.rst has the run, and runs/rt10_paths.txt the worst path of each mode. The release run of `make signoff` from a clean checkout (issue 12, section 6) has not been made yet, since its flow now carries the ECO changes of 4d45df6 and 07ed15b, which only rt10's base route has taken (variant `eco2`).

| target (the specification's) | limit | measured on `rt10` (RTL 5fd315f, flow fa6323e) |
|---|---|---|
| setup at slow, func and mbist | 0 ns | +0.081 ns (sign-off) |
| setup, shift | 0 ns | +1.399 ns at slow |
| hold at every corner | 0 ns | +0.050 ns at fast in every mode, +0.170 ns at slow |
| slew, fanout and capacitance | Liberty's limits | every slew and fanout item passes; two pins over their capacitance limit: the spi_miso pad at 10.25 pF against its table's 10 pF, and `_244719_/Y` at 355.6 fF against 300 fF |
| clocks | built tree, 150 ps clock pins at typical, port skew | every item passes; clock latency 2.789 ns, skew 0.543 ns and port skew 0.116 ns at slow, worst clock-pin slew 60 ps; core_clk insertion 2.702 to 3.239 ns at slow (spread 0.537 ns); 3,630 hold buffers after the tree |
| standard cells | about 32,000 planned, 192,000 in the corrected limit | 96,999 synthesised logic cells (buffers and ties aside, sign-off's size check) |
| ten SRAM macros | 1,360,000 um² | 1,360,259 um² |
| core utilization | 52% | 52.58% on the frozen outline of 2,776.32 x 2,774.52 um |
| routing | no overflow, no violation | 0 overflowed gcells, 0 violations (9.53 m of wire on the base route); sign-off's routing check passes every rule |
| antennas | none | 2 nets over the rule (ratios 203.9 and 258.3 against 200; rt9 95); strict deck 12 markers over the allowance of 220, all on one gate at 259.1 (rt7 1,544) |
| logic checks | equiv, rtl, structure, crossings | equiv, rtl (every register paired), structure and crossings pass |
| scan chains | six, by location, by clock | 4 x 4,755 to 4,756 on `core_clk`, 269 on `smp_clk`, 57 on `spi_sck`; flushed at gate level in 5,012 cycles |
| memory BIST | every macro passes on the final netlist | all ten pass in 50,525 cycles (421 us); the bench model's stuck cells are reported |
| spares, decap | 2% within 200 um; 5% of rows | 2.37%, 162.9 um farthest; 5.60% |
| power, IR drop | 2% drop at 1.25 times the power | 144.78 mW at typical on the storm window (clock 56.90 mW); static drop 1.06% on VDD and 1.12% on VSS with the supply pads as sources; both pass |
| DRC, LVS | clean | DRC clean on every counted rule (the kit's extra rules left out, as at a release above 10,000 cells); LVS 25 of 25 |
| gate-level simulation | every bench run on both netlists | synthesised netlist: 44 of 48 pass, the 4 of random_collision fail (pending); final netlist: 37 of 37 ended pass, 11 had not ended when the run was stopped |
| testbench | every run passes, under 60 s | eleven of twelve runs pass; random_collision fails on two of its six drawn cases (signoff/pending) |
| mutants | 85% of all, 70% of control | 80% and 75% (24 of 30, 15 of 20) without random_collision, which stops the check (runs/mutants.rst) |
| coverage | 90% of lines and branches | 98.85% and 97.87% without random_collision, which stops the check (runs/mutants.rst) |
| collision figure | every block in 11 of 12 runs | 0.80 to 0.89 of drawn cases per class, 0.56 with the weaker first (runs/collision_sweep.txt, 73eb96e) |

CI (`.ci/run` on a clean clone) passed on 4d6613c and on 0d857d2 (11 minutes each); the commit after 0d857d2 changes only this line.

What is closed:

- the specification (doc/spec.rst, doc/interface.rst, doc/units.rst), the reference model (doc/model.rst), the review table (doc/design_review.rst), the pinout (doc/pinout.rst, written from the database) and the integration notes (doc/integration.rst)
- the bench's fixed runs, including the sync positions in and across the stronger telegram's first and last blocks, which the residual search recovers
- the flow's stages from synthesis to the finished GDS with its hand-off views (`make signoff`): scan chains by location, clock trees balanced from the pads with clock nets on Metal4 and above (runs/clock_tree.rst), repair at placement, after the tree and at global routing, diodes at long-net sinks and antenna repair at global routing (runs/antenna.rst), decap and spares, the ECO rounds with the macro crossings closed to their global route (runs/rt10.rst), the project's fill on the 5 nm grid; rt10 ran them all, and its sign-off passes setup, hold, slew, fanout, clocks, DRC, LVS, power and IR drop
- the hand-off views from the final database, each read back in a fresh session in every mode, with their manifest (`make handoff`)
- the project's own checks, each seen to fail on a bad input (runs `own_checks_fault` and `check_floorplan_fault`, the pinout's swapped pads, the views' cut SPEF)

What is open (signoff/pending lists each, with its figure):

- capacitance: `_244719_/Y` on rt10 at 355.6 fF against 300 fF, which repair_design left; the ECO's step of 07ed15b buffers it, and on rt10's base route that ECO (`eco2`) routed with no antenna net and only the spi_miso pad over its capacitance (sign-off's antenna, electrical and slack groups only, runs/rt10.rst)
- antennas: 2 nets over the rule on rt10 (ratios 203.9 and 258.3 against 200), 12 strict-deck markers on one gate; the ECO's antenna passes of 4d45df6 left none on `eco2`
- the release run of `make signoff` from a clean checkout, and `signoff run --release` on it (issue 12, section 6), with the flow of 07ed15b, which no whole chip has taken from synthesis
- the bench's drawn collisions: two of the six cases of seed 1 lose a block that the reference model recovers (a weaker sync across the stronger telegram's last block, review case 2 moved by one sample), and the collision sweep (runs/collision_sweep.txt) recovers fewer cases than the specification's figure in five classes: stronger first 0.89 against 0.917, weaker first 0.56 against 0.833, sync in block 0 0.80, sync in the last block 0.88, review cases moved 0.29
- one sample of shift changes the outcome of a collision, because the lane's phase and amplitude loops follow the weaker preamble under the stronger telegram differently from the model's (runs/residual_cause.rst); not fixed
- a noiseless mode-T telegram leaves 1.43 RMS in the window after cancellation against the model's bound of 1.3, and a noiseless mode-T telegram at +12% and +8 kHz is not decoded live
- with random_collision failing, the coverage and mutants checks stop, and gatesim fails on that run; without it the other eleven runs reach 98.85% of lines and 97.87% of branches, and the mutants 24 of 30 (bar 26) and 15 of 20 (runs/mutants.rst)
- the spi_miso pad reads 10.25 pF against its tables' 10 pF, because the timer adds the three-state pad's own 0.25 pF to the board's 10 pF; every three-state and bidirectional pad of the kit has tables that end at 10 pF (runs/pad_load.rst)
- the kit's extra DRC rules (`make extra-drc`, signoff/girder_extra_drc.toml): started twice on rt10's GDS and stopped each time by a SIGTERM, after 26 and 13 minutes of its flat run (the first most likely from a memory guard kept beside the sign-off run, whose log was lost, the second from a source not found); no result yet
- the chip is about three times the planned 32,000 cells, because the reference model's per-channel context and the lane's residual demodulator are larger than the plan assumed, and one lane is built (`N_SIC` = 1, run `trial_synthesis`)

The flow of main differs from rt10's in the ECO alone: the capacitance step and up to three antenna passes in the last round (07ed15b, 4d45df6), tried on rt10's base route (`eco2`, runs/rt10.rst), and the sign-off checks of `make signoff` run two at a time. The global route's repair still counts the SRAM diodes as fanout (80 nets buffered on rt10), which the ECO's run-time Liberty copy does not change.

## Tools

The project needs the installed `signoff` command (the project's sign-off, read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform and `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD and KLayout. `signoff` is the only judge of sign-off: only `SIGNOFF PASS` is signed off.

## Use

| command | does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make -f Makefile.flow synth floorplan place cts cts-timing` | the flow by stage to the clock tree, each from the saved database of the stage before, and the timing of each mode |
| `make -f Makefile.flow route eco` | global and detailed routing, then the ECO rounds on the routed chip, which write the `eco` variant |
| `make -f Makefile.flow final gds density FLOW_VARIANT=eco` | the final stage and the GDS finishing of the repaired chip |
| `make handoff pinout FLOW_VARIANT=eco` | the hand-off views with their manifest, read back in every mode, and doc/pinout.rst from the database |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run`, and the project's own checks |
| `make extra-drc FLOW_VARIANT=eco` | the kit's extra DRC rules on the final GDS, once for the release and outside `make signoff` (signoff/girder_extra_drc.toml) |
| `make collision-sweep` | 600 drawn collisions outside CI, with the recovered fraction per class against the specification's figure |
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
