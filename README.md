# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip: the window macros in two bands on the west, the frame-buffer pair on the east, the core rows full of cells, decap and fill, the keep-out in the north-east corner](doc/layout_routed.png)

The picture is the routed and filled base route of run `rt9` (RTL 5fd315f) after the final stage, before the ECO, made by `make -f Makefile.flow layout-image`; doc/layout_placed.png shows the chip of run `int_round9` after the clock tree, where the logic's spread is visible.

## Status

The RTL is frozen again at commit 5fd315f. It changed after the first freeze (88ec4ac) for the reasons below, each with its record:

| change | reason | record |
|---|---|---|
| the residual demodulator's search takes the telegram loop's gains and drops timing errors below the squelch, the lane runs one more pass after a last block that leaves nothing held, and a span's last word reaches the residual demodulator after cancellation | a weaker sync in or across the stronger telegram's last block was lost at every position tried, and one inside its first block at 28 of 63 | runs/residual_search.rst |
| the close header's constant lane bits are taken out of the register | the rtl check's one unpaired register (close_header[27], a constant in a register without reset) | runs/rt8.rst |
| a rate detector in the residual demodulator's search | at +12% chip rate the weaker telegram was never recovered, because the search's correction lands about three chips late | runs/residual_cause.rst |

The chip of the final RTL is run `rt9`: placed, clock trees built from the pads, routed, filled, sealed and streamed to GDS, and judged by the sign-off command in groups on its base route, since its ECO stopped. It is not signed off. Each figure names the run and commit that made it. The runs are in runs/, and runs/rt9.rst has the sign-off summary.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at slow, func and mbist | 0 ns | -0.278 ns (7 of 40,155 endpoints) on the base route, before the ECO, which stopped; the ECO rounds took rt7's base route from +0.049 to +0.107 ns | `rt9`, 5fd315f; `eco_rounds` |
| setup, shift | 0 ns | +1.373 ns at slow | `rt9`, 5fd315f |
| hold at every corner | 0 ns | -0.020 ns at fast (2 endpoints, a BIST enable into its macro) before the ECO, +0.062 ns at slow; the ECO rounds took rt7's base route from -0.021 to +0.050 ns | `rt9`, 5fd315f; `eco_rounds` |
| slew and capacitance | Liberty's limits | before the ECO 12 slew and 16 capacitance pins over in the window ports, which the ECO rounds repair (none left on rt7's base route); the spi_miso pad at 10.25 pF against its table's 10 pF | `rt9`, 5fd315f |
| clocks | built tree, 150 ps clock pins at typical, port skew | every item passes; worst clock pin 57 ps at typical; core_clk insertion 2.694 to 3.169 ns at slow (spread 0.475 ns, rt7 1.03 ns read the same way); 3,630 hold buffers after the tree (rt8's placement with the old tree 6,132) | `rt9`, 5fd315f |
| standard cells | about 32,000 planned, 192,000 in the corrected limit | 96,999 synthesised logic cells (buffers and ties aside) | `rt9`, 5fd315f |
| ten SRAM macros | 1,360,000 um² | 1,360,259 um² | `rt9`, 5fd315f |
| core utilization | 52% | 51.39% on the frozen outline of 2,776.32 x 2,774.52 um | `rt9`, 5fd315f |
| routing | no overflow, no violation | 0 overflowed gcells, 0 violations (9.48 m of wire); sign-off's routing check passes every rule | `rt9`, 5fd315f |
| antennas | none | 95 nets over the rule on the base route (rt7 106); sink diodes took rt7's tree to 9 (trial `ant1`, runs/antenna.rst) | `rt9`, 5fd315f |
| logic checks | equiv, rtl, structure, crossings | all pass, rtl with every register paired | `rt9`, 5fd315f |
| scan chains | six, by location, by clock | 4 x 4,755 to 4,756 on `core_clk`, 269 on `smp_clk`, 57 on `spi_sck`; flushed at gate level in 5,012 cycles | `rt9`, 5fd315f |
| spares, decap | 2% within 200 um; 5% of rows | 2.37%, 160.2 um farthest; 5.60% | `rt9`, 5fd315f |
| IR drop, power, DRC, LVS, gate-level simulation | | not run on rt9; on rt7 (RTL 88ec4ac) 1.30% and 1.26%, 168.33 mW, DRC clean on every counted rule, LVS 25 of 25, 44 of 44 gate-level runs on both netlists | `rt7`, 88ec4ac |
| testbench | every run passes, under 60 s | eleven of twelve runs pass; random_collision fails on two of its six drawn cases (signoff/pending); 48 to 60 s at machine loads of 15 to 25 | bench of 73eb96e |
| mutants | 85% of all, 70% of control | 80% and 75% (24 of 30, 15 of 20) without random_collision, which stops the check | runs/mutants.rst |
| coverage | 90% of lines and branches | 98.85% and 97.87% without random_collision | runs/mutants.rst |
| collision figure | every block in 11 of 12 runs | 0.80 to 0.89 of drawn cases per class, 0.56 with the weaker first (runs/collision_sweep.txt) | `make collision-sweep`, 73eb96e |

CI (`.ci/run` on a clean clone) passed on 105a21d and 04715f2; the commits after 04715f2 change only records and documents.

What is closed:

- the specification (doc/spec.rst, doc/interface.rst, doc/units.rst), the reference model (doc/model.rst), the review table (doc/design_review.rst), the pinout (doc/pinout.rst, written from the database) and the integration notes (doc/integration.rst)
- the bench's fixed runs, including the sync positions in and across the stronger telegram's first and last blocks, which the residual search recovers
- the flow's stages from synthesis to the finished GDS with its hand-off views (`make signoff`): scan chains by location, clock trees balanced from the pads (spread at slow 0.38 ns instead of 1.04 on rt7's placement, runs/clock_tree.rst), repair at placement, after the tree and at global routing, antenna repair at global routing, decap and spares, the project's fill on the 5 nm grid; rt9 ran them all but the ECO, whose incremental rounds finished on rt7's base route (runs/eco_rounds.rst) and stalled on rt9's
- the hand-off views from the final database, each read back in a fresh session in every mode, with their manifest (`make handoff`)
- the project's own checks, each seen to fail on a bad input (runs `own_checks_fault` and `check_floorplan_fault`, the pinout's swapped pads, the views' cut SPEF)

What is open (signoff/pending lists each, with its figure):

- rt9's ECO: its first round's detailed route stalled at 92 violations, shorts and spacing between VDD and window-port nets on Metal4 and TopMetal1 in the north port channel, and was stopped; setup, hold, slew and capacitance therefore stand as on the base route (runs/rt9.rst), and power, ir, drc, lvs and gatesim have not run on rt9
- antennas: 95 nets on rt9's base route; the strict deck had 1,544 markers over its allowance on rt7 and has not run on rt9
- the bench's drawn collisions: two of the six cases of seed 1 lose a block that the reference model recovers (a weaker sync across the stronger telegram's last block, review case 2 moved by one sample), and the collision sweep (runs/collision_sweep.txt) recovers fewer cases than the specification's figure in five classes: stronger first 0.89 against 0.917, weaker first 0.56 against 0.833, sync in block 0 0.80, sync in the last block 0.88, review cases moved 0.29
- one sample of shift changes the outcome of a collision, because the lane's phase and amplitude loops follow the weaker preamble under the stronger telegram differently from the model's (runs/residual_cause.rst); not fixed
- a noiseless mode-T telegram leaves 1.43 RMS in the window after cancellation against the model's bound of 1.3, and a noiseless mode-T telegram at +12% and +8 kHz is not decoded live
- with random_collision failing, the coverage and mutants checks stop, and gatesim fails on that run; without it the other eleven runs reach 98.85% of lines and 97.87% of branches, and the mutants 24 of 30 (bar 26) and 15 of 20 (runs/mutants.rst)
- the spi_miso pad reads 10.25 pF against its tables' 10 pF, because the timer adds the three-state pad's own 0.25 pF to the board's 10 pF; every three-state and bidirectional pad of the kit has tables that end at 10 pF (runs/pad_load.rst)
- the kit's extra DRC rules are not run (decks.extra_rules = false, as at a release above 10,000 cells)
- the chip is about three times the planned 32,000 cells, because the reference model's per-channel context and the lane's residual demodulator are larger than the plan assumed, and one lane is built (`N_SIC` = 1, run `trial_synthesis`)

The flow of main carries two changes that came after rt9's route and have not run through a whole chip: the clock nets on Metal4 to TopMetal1 for the global route (rt8's placement: hold endpoints before repair at global route 581 to 16, one overflowed gcell, runs/clock_tree.rst), and diodes at long-net sinks before the repair at global route (rt7's tree: antenna nets after the detailed route 106 to 9, setup at global route -0.40 ns against -0.03 ns, runs/antenna.rst).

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
