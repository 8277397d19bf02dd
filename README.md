# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Placed chip: eight window macros in two bands on the west, the frame-buffer pair on the east, logic in the centre, the keep-out in the north-east corner](doc/layout_placed.png)

The picture is the database after the clock tree of run `int_round9` (commit 88ec4ac).

## Status

This is the trial netlist, placed and through the clock tree within the trial limit in every mode, on its way through the first full pass. The route of the present RTL and its sign-off run are recorded in runs/ as they finish; the RTL is not frozen. Each figure names the run and commit that made it.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at slow, func and mbist | 0 ns (trial: -0.42 ns) | WNS -0.300 ns, TNS -0.30 ns after the tree, placement parasitics, one window-port wire into the crossbar | `int_round9`, 88ec4ac |
| setup at slow, shift | 0 ns | +0.349 ns after the tree | `int_round9`, 88ec4ac |
| hold at slow and fast | 0 ns | +0.144 ns at slow, -0.032 ns at fast (a scan input into its first flop) | `int_round9`, 88ec4ac |
| standard cells | about 32,000 planned, synthesised logic at most 96,000 | 95,838 synthesised (buffers and ties aside), 132,103 placed after the tree | `int_round9`, 88ec4ac |
| ten SRAM macros | 1,360,000 um² | 1,360,259 um² placed | `int_round9`, 88ec4ac |
| core utilization | 52% | 52% after the tree by the measured growth of 1.277, core 2,785.44 x 2,785.86 um, die 3,572.10 um | `int_round7`, ba7d48c |
| scan chains | six, by location, by clock | 4 x 4,693 on `core_clk`, 269 on `smp_clk`, 57 on `spi_sck`, 0.44 m of scan wire | `int_round7`, ba7d48c; CI on 3d94b51 |
| whole-window pass | at most 1,040 cycles | 1,029 cycles | storm run, CI on 3d94b51 |
| testbench | every run passes, 40 s in all | all eleven runs pass, 42.6 s at a machine load of about 2.5 | bench of c6851e2 on c3b6733 |
| mutants | 85% of all, 70% of control | 80% and 75% (24 and 15 caught of 30 and 20) | CI on 3d94b51 |
| coverage | 90% of lines and branches | 98.8% of lines, 97.8% of branches | `signoff --only coverage` on c3b6733 |
| constraints (`signoff --early`) | pass in every mode | pass | CI on 3d94b51 |
| global routing | no overflow | 0 overflowed gcells, 12.4 m of wire | `rt3`, 66325a2 (tree of `int_round8`) |
| detailed routing, GDS, IR drop, fill, seal ring, DRC, LVS, antennas | every target | run `rt4` on 88ec4ac is in progress; on 66325a2 the detailed route reached 0 violations before antenna repair (run `rt3`) | `rt3`, 66325a2 |

What is closed:

- the specification (doc/spec.rst, doc/interface.rst, doc/units.rst), the reference model (doc/model.rst) and the review table (doc/design_review.rst), each row with its test or run
- the bench: all eleven runs pass, the review run's SIC cases and a residual run included
- `signoff run --only lock,design,bench` and `--early` pass in CI; size and coverage pass
- synthesis, floorplan, power grid, scan insertion with chains stitched by location on the final placement, placement and the clock tree with setup and hold repair in func and shift mode; setup within the trial netlist's -0.42 ns in every mode (run `int_round9`)
- global routing with no overflow; the route stage's hooks (tracks, SRAM antenna diodes, spares, decap) and the GDS finishing and view targets
- the project's own checks (utilization and outline, scan wire between flops, spares, decap, clock skew and slew, TM2.bR, the stricter antenna deck, scan flush, BIST on the netlist, the four-state reset check), each seen to fail on a bad input (runs `own_checks_fault` and `check_floorplan_fault`), and `make signoff`

What is open (signoff/pending lists each):

- setup at the slow corner: -0.30 ns after the tree in func and mbist on one window-port wire (run `int_round9`); sign-off needs 0 ns after routing
- hold at the fast corner: 32 ps short on a scan input after the tree
- antennas: the router's antenna repair is off, because its diodes and their legalisation left 2,279 violations that the detailed router did not clear (run `rt3`); the antennas are counted at sign-off
- mutants at 80% of 85%; of the six survivors two change no output, three change nothing at the pins and one needs 2^27 samples
- the residual path recovers the weaker telegram only at some sample positions and not at +12% chip rate, though the reference model recovers every block; the bench's runs pass at the positions they use, and the probes that fail are listed in signoff/pending
- a weaker mode-T telegram whose sync lies inside the stronger mode-T telegram's first block is not recovered
- the bench takes 42.6 s against the plan's 40 s
- the chip is about three times the planned 32,000 cells, because the reference model's per-channel context and the lane's residual demodulator are larger than the plan assumed, and one lane is built (`N_SIC` = 1, run `trial_synthesis`); the synthesised logic is 162 cells under signoff's ceiling
- the full signoff run on a routed GDS, and RTL freeze

## Tools

The project needs the installed `signoff` command (the project's sign-off, read `signoff help`), OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform and `$PDK_ROOT/ihp-sg13g2`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD and KLayout. `signoff` is the only judge of sign-off: only `SIGNOFF PASS` is signed off.

## Use

| command | does |
|---|---|
| `make ci` | the CI test: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make -f Makefile.flow synth floorplan place cts cts-timing` | the flow by stage to the clock tree, each from the saved database of the stage before, and the timing of each mode |
| `make -f Makefile.flow global-route detail-route final gds density views` | the stages after the tree, the GDS finishing and the hand-off views |
| `make signoff` | the whole flow from a clean checkout to GDS and views, `signoff run`, and the project's own checks |
| `scripts/xcheck_reset.sh` | the four-state reset check in Icarus |

Build output goes to `build/`. The test command of CI is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench |
| model/ | the reference model |
| constraints/ | the SDC, by clock and interface, for the modes func, shift and mbist |
| flow/ | the flow's settings and hooks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | the specification and the engineering notes |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the project's own test inputs and the bad inputs of the own checks |
