# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time and, where two telegrams collide on one channel, recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip: the window macros in two bands on the west, the frame-buffer pair on the east, the core rows full of cells, decap and fill, the keep-out in the north-east corner](doc/layout_routed.png)

The picture is the routed and filled database of run `rt4` (RTL 88ec4ac); doc/layout_placed.png shows the same chip after the clock tree (run `int_round9`), where the logic's spread is visible.

## Status

The RTL is frozen at commit 88ec4ac. The chip has had its first full pass: placed, clock trees built, routed (the detailed router reported no violation), filled, sealed and streamed to GDS, with its hand-off views written (run `rt4`). It is not signed off. Each figure names the run and commit that made it; the runs are in runs/.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| setup at slow, func and mbist | 0 ns | -2.060 ns routed, 56 endpoints, TNS -19.8 ns (window-port read data into the crossbar); -0.300 ns after the tree with placement parasitics | `rt4`, `int_round9`, 88ec4ac |
| setup, shift | 0 ns | +3.173 ns routed at slow | `rt4`, 88ec4ac |
| hold at every corner | 0 ns | -0.125 ns at slow (a scan input), -0.163 ns at fast (window-port write data), routed | `rt4`, 88ec4ac |
| slew and capacitance | Liberty's limits | 601 pins over the slew limit at slow, routed | `rt4`, 88ec4ac |
| standard cells | about 32,000 planned, synthesised logic at most 96,000 | 95,838 synthesised (buffers and ties aside), 141,175 routed (fill, decap and antenna cells aside) | `int_round9`, `rt4`, 88ec4ac |
| ten SRAM macros | 1,360,000 um² | 1,360,259 um² | `rt4`, 88ec4ac |
| core utilization | 52% | 51.21% routed; the frozen outline of 2,776.32 x 2,774.52 um gives 52% (doc/floorplan.rst, Outline at RTL freeze) | `rt4`, 88ec4ac |
| routing | no overflow, no violation | 1 overflowed gcell at global route, 0 violations after detailed routing and in sign-off's fresh check, no open or short, 9.84 m of wire; the 48 signal ports are bond-pad pins on TopMetal2, which the locked layer limit counts | `rt4`, 88ec4ac |
| antennas | none | 666 nets over the rule (router's repair off) | `rt4`, 88ec4ac |
| scan chains | six, by location, by clock | 4 x 4,693 on `core_clk`, 269 on `smp_clk`, 57 on `spi_sck`; flushed at gate level at 25 MHz | `rt4`, 88ec4ac |
| memory BIST on the final netlist | every macro | all ten pass (runs/bist_netlist.rst) | `rt4`, 88ec4ac |
| spares, decap | 2% within 200 um; 5% of rows | 2.38%, 155.4 um farthest; 5.60% | `rt4`, 88ec4ac |
| clock trees | balanced | `core_clk` insertion 1.98 to 2.57 ns at slow, spread 0.59 ns | `rt4`, 88ec4ac |
| whole-window pass | at most 1,040 cycles | 1,029 cycles | storm run, CI on e7e5e5e |
| testbench | every run passes, 40 s in all | all eleven runs pass, 42.6 s at a machine load of about 2.5 | bench of c6851e2 |
| mutants | 85% of all, 70% of control | 80% and 75% (24 and 15 caught of 30 and 20) | CI on e7e5e5e |
| coverage | 90% of lines and branches | 98.84% of lines, 97.85% of branches | `signoff --only coverage` on c0a409f |
| IR drop on the storm window, power | 1.6% | power 167.8 mW on the 17.4 us storm window; the drop could not be counted, since the spare cells' supply pins are on no net; the flow's estimate with its default activity read 4.5% | `rt4`, 88ec4ac |
| DRC, density, LVS, gate-level simulation of the final netlist | every target | not finished: the full run was stopped by the machine's memory limit | `rt4`, 88ec4ac |

What is closed:

- the specification (doc/spec.rst, doc/interface.rst, doc/units.rst), the reference model (doc/model.rst) and the review table (doc/design_review.rst), each row with its test or run
- the bench: all eleven runs pass, the review run's SIC cases and a residual run included; coverage 98.8% of lines and 97.9% of branches, in CI since the freeze
- `signoff run --only lock,design,bench,coverage` and `--early` pass in CI; size, structure, equiv, placement, parasitics and corners pass on the routed chip
- the flow from synthesis to a routed, filled and sealed GDS with its views (`make signoff`), scan chains stitched by location, setup within the trial netlist's -0.42 ns after the tree in every mode (run `int_round9`)
- crossings: every crossing has its scheme and reason, and the check passes on the routed chip (run `rt4`, two crossings of scheme other taken on their reasons)
- the project's own checks on the routed chip (utilization and outline, keep-out, chains, routing layers, spares, decap, clock skew and insertion, TM2.bR, scan flush, BIST on the netlist, the four-state reset check), each seen to fail on a bad input (runs `own_checks_fault` and `check_floorplan_fault`)
- RTL freeze, with the outline that 52% gives on the routed chip

What is open (signoff/pending lists each):

- setup on the routed chip, -2.06 ns at slow in func and mbist, slew on 601 pins and hold up to -0.16 ns: the repairs ran on placement estimates only, and no repair or ECO has run after routing (run `rt4`)
- antennas: 666 nets, since the router's antenna repair left 2,317 violations for the detailed router (run `rt3`) and is off
- the spare cells' supply pins are on no net (grid), so IR drop could not be counted; the spare hook joins them now, not yet rerun; the rtl check finds 1,515 registers differing from the RTL and 324 without a partner, not analysed yet; one clock pin misses the clock slew at the typical corner
- the locked routing limit counts the bond pads' TopMetal2 pins as signals above TopMetal1; it misstates the requirement and stands in signoff/pending
- DRC, density, LVS and the gate-level simulation of the final netlist: the full sign-off run was stopped by the machine's memory limit; the stricter antenna deck did not finish either
- mutants at 80% of 85%; of the six survivors two change no output, three change nothing at the pins and one needs 2^27 samples
- the residual path recovers the weaker telegram only at some sample positions and not at +12% chip rate, though the reference model recovers every block; the bench's runs pass at the positions they use, and the probes that fail are listed in signoff/pending
- a weaker mode-T telegram whose sync lies inside the stronger mode-T telegram's first block is not recovered
- the bench takes 42.6 s against the plan's 40 s
- the chip is about three times the planned 32,000 cells, because the reference model's per-channel context and the lane's residual demodulator are larger than the plan assumed, and one lane is built (`N_SIC` = 1, run `trial_synthesis`); the synthesised logic is 162 cells under signoff's ceiling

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
