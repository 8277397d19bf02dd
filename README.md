# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time, and where two telegrams collide on one channel it recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip of run r18 without its core fill cells](doc/layout_routed.png)

The picture is the final database of run r18 with the core fill cells left out (`make -f Makefile.flow layout-image IMAGE_ODB=.../eco/6_final.odb IMAGE_FILE=doc/layout_routed.png`).

## Status

**The chip is not signed off.** Release 1.1 (commit 404296f) is the last release. Its rebuild, run s12a, gave SIGNOFF OPEN with every own check passing (runs/release_1_1.rst, runs/history.rst).

The last finished layout is run r18, `make signoff` from an empty build folder on commit d5d3927 (runs/r18.rst). Its sign-off gave SIGNOFF FAIL. 23 groups pass, among them slack, drc, lvs and rtl. The record group fails on the count of endpoints under timing exceptions (7,338 against the 7,250 recorded from r17), and size, bench, coverage, mutants, gatesim and electrical are open on their pending rows. That count is the RTL's 6,430 plus the input pins of the sink diodes that the placement puts on excepted nets, so it changes with every layout (runs/excepted_endpoints.rst), and the record is renewed from the next layout. Every own check passes but the routed floorplan check. The last layout whose sign-off did not fail is run r17 (commit 287413f, with the RTL of a8b545a), which gave SIGNOFF OPEN.

Main's RTL has four mends that r18 lacks, and none has a finished layout:

- A lane pass that ends before its block's last edge hands on the next sample, the chip in progress and the edge, so the next block of the same telegram no longer starts from an older pass's end (commit 385f4b1, runs/lane_short_pass.rst).
- The residual demodulator rounds its level step instead of flooring it, which had moved its slicing point towards the minus level (commit dbf1b95, runs/residual_decisions.rst).
- The lane sets a sample within 1/8 sample of a telegram's estimated first or final edge to zero in the cleaned window, where it had left the stronger telegram's edge sample at full level whenever the estimate fell on the wrong side of a sample instant (commit 8fc3f14, runs/lane_edge_guard.rst).
- The lane's acquisition measures the span's start in its phase read and moves the request's start by it, where the live demodulator had placed a stronger telegram's block-0 start 0.3 sample rms off with the weaker telegram first and the lane's edge loop took about 16 chips to pull the wave in (commit 13b6c3a, runs/lane_start_read.rst). Its synthesis in CI adds 30,638 um² of cells (runs/placed_utilization.rst), and it has not been timed or laid out.

At the flow's 8 threads the RTL of the first two mends reaches the end of global route with no overflow at -0.35 ns of setup, against r18's -0.25 ns there (run flowcheck_e275, runs/flowcheck_e275.rst). A respin of the first two mends (run r19, `make signoff` on 75ea6f0, runs/r19.rst) closed setup and hold in its first ECO round (+0.035 ns at slow, +0.011 ns at fast) and stopped in the ECO stage when its session ended, so it has no final database and no sign-off. With the edge guard, the RTL of 8fc3f14 reaches the end of global route with no overflow at -0.29 ns (run flowcheck_guard, runs/flowcheck_guard.rst). Run r20, `make signoff` on ab7e25e with the RTL of those three mends, was routed with 0 violations and after its first ECO round stood at -0.298 ns of setup at slow and +0.050 ns of hold at fast. It was in its second ECO round when the work landed, so it has no final database and no sign-off (runs/r20.rst). The span start read has been through CI's synthesis and global placement only.

The weaker telegram of a collision is recovered below the specification's figure of 11 in 12 runs. The collision sweep plays the specification's run lengths (a stronger telegram of L = 70 and a weaker one of L = 40, or 60 when it comes first). On main's RTL it meets the figure only with the weaker sync in the stronger telegram's last block (0.95), and misses it with the stronger first (0.83), the weaker first (0.725), the weaker sync in block 0 (0.74) and the shifted review cases (0.44), 434 of 600 in all against 411 before the span start read (runs rec_lane and sweep_guard, runs/lane_start_read.rst). The reference model itself reads only 57 of the 80 weaker-first cases, and every shifted review case that the chip loses it loses too. The bench run collision_stronger_onset, a weaker-first collision whose stronger telegram starts over the last data chips of the weaker block 0, failed before the span start read and passes with it. collision_rate_mix and collision_sync_block1, two stronger-first collisions inside the figure, fail and are listed as known misses, and collision_last_block passes (runs/collision_cases.rst). In collision_sync_block1 the residual search's rate term walks the period 4% short on the weaker preamble. A geared rate term reads it in full and gains 3 or 4 sweep cases on the model, but it loses case 3 of random_collision +seed=1, so it is not in the RTL (runs/residual_search_gear.rst). The bench run collision_start_edge places a weaker-first collision with the stronger leading edge on a whole sample at the second sample of a lane pair, and `make bench-start-edge` runs six of its draws, each of which must give both telegrams in full. All six pass on main's RTL and fail with the start guard of that sample removed (runs/start_edge_guard.rst). The draws were chosen by a scan with that fault, so they measure no figure. `make lane-model-ci` holds the lane's cleaned samples in mode_t, collision and resets to the fixed-point lane model, which also catches the removal of the first sample's start guard. No port-level run catches that second fault.

## Targets

Figures are from run r18 (commit d5d3927, runs/r18.rst) unless another run is named.

| target (the specification's) | limit | measured |
|---|---|---|
| setup at slow | 0 ns | +0.122 ns, worst of every mode, by sign-off's timing |
| hold at every corner | 0 ns | +0.051 ns at fast by sign-off's timing |
| slew, capacitance | Liberty's limits | no core pin over its limit (sign-off, make check-capacitance); the spi_miso pad at 10.25 pF against 10 pF |
| standard cells | 32,000 planned, at most 48,000 synthesised | a miss: 105,280 synthesised logic cells on main's RTL at 363f422 (run size_s21), 104,710 on r18's RTL (sign-off's size check, run size_s20) |
| core utilization | 52% | 55.06% routed on r18, with diodes and ECO cells; 53.35% expected after the tree on main's RTL with the span start read (CI run ci9), a listed miss of CI's floorplan check (runs/placed_utilization.rst) |
| routing | no overflow or violation | 0 violations after detailed route and after every ECO round |
| SRAM macros | 1,360,000 um² | 1,360,259 um² |
| memory BIST | every macro on the final netlist | all ten pass on r18's final netlist, 51,222 cycles |
| testbench | every run, under 60 s | on main's RTL 10 of 12 sign-off runs pass, and residual and random_collision fail; the 7 fault runs pass; of the 4 collision runs collision_last_block and collision_stronger_onset pass and 2 fail as listed misses; the 6 start-edge draws and the lane model on 3 runs pass (runs/lane_start_read.rst); 132 s in CI run ci10 beside a layout run, 391 s in ci5, 89.1 s in ci4, 70.7 s in ci3 |
| mutants, coverage | 85% and 70%; 90% of lines and branches | 26 of 30, 15 of 20; 99.01%, 98.01% without random_collision (mc16_base) |
| collision figure | 11 of 12, at L = 70 and 40 (60 first) | a miss on main's RTL (rec_lane, 434 of 600): stronger first 0.83, weaker first 0.725, sync in block 0 0.74, shifted review 0.44; sync in the last block 0.95 meets it. 411 of 600 before the span start read (sweep_guard) |
| DRC, LVS, grid, power, IR drop, antennas | clean, within limits | drc 3 of 3, lvs 26 of 26, grid, power, ir and antenna pass; the stricter antenna deck reports 0 markers, a zero not checked against its report; the kit's extra rules were not run on r18 (on r17 they marked nothing, r17_drc_die) |

## Open items

Each item stands in signoff/pending with its figure and record.

| item | figure |
|---|---|
| collision figure | 434 of 600 drawn cases at the specification's run lengths on main's RTL (rec_lane), stronger first 0.83, weaker first 0.725, sync in block 0 0.74, shifted review 0.44 |
| collision runs | on main's RTL collision_rate_mix reads 2 of the weaker telegram's 3 blocks, and collision_sync_block1 gives no record of the weaker telegram (runs/lane_start_read.rst) |
| random_collision | case 4 of seed 1 loses a block that the reference model recovers |
| quiet cancellation, mode T | 1.434 RMS against 1.3, so the residual run fails |
| coverage, mutants, gatesim | stopped or failing on the runs random_collision and residual; 99.01% and 98.01%, 26 of 30 and 15 of 20 without random_collision (mc16_base) |
| position sensitivity | 29 of 31 starts of the 9 dB collision on main's RTL (record_round), 28 before the level rounding (probe_s12) |
| size | 105,280 synthesised logic cells on main's RTL at 363f422 (size_s21) against at most 48,000 |
| testbench time | 132 s (ci10 on a774084, beside a layout run), 391 s (ci5), 89.1 s (ci4) and 70.7 s (ci3), against 60 s |
| spi_miso pad | 10.25 pF, the pad's own 0.25 pF on the board's 10 pF; 'tool:' capacitance items are per mode and corner |
| rtl check | 'tool:' the command's proof falls back in most whole runs (it passed in r18); the lockstep simulation stands in |
| routed utilization | 55.06% against 52% +- 1, and one of u_win_port5's cells away from its macro's pin edge (check_routed) |
| placed utilization | 53.35% expected after the tree on main's RTL against 52% +- 1 (ci9), listed as a known miss in `make ci-place` |

## Tools and use

The machine's `signoff` command is the project's sign-off, and only `SIGNOFF PASS` is signed off. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Magic, Netgen, KLayout with its Python module (`$PYTHON_EXE`) and ngspice.

| command | does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the seven fault runs, the collision runs collision_rate_mix, collision_last_block, collision_sync_block1 and collision_stronger_onset with their known misses (`make bench-collisions`), the six start-edge draws (`make bench-start-edge`), the lane model on mode_t, collision and resets (`make lane-model-ci`), the flow through global placement with the floorplan check, and `signoff run --early` |
| `make signoff` | the flow from a clean checkout to GDS and views, `signoff run` and the own checks |
| `make -f Makefile.flow synth floorplan place cts route eco` | the flow by stage, with the routed ECO rounds |
| `make handoff pinout FLOW_VARIANT=eco` | the hand-off views with their manifest, and doc/pinout.rst |
| `make collision-sweep`, `make position-probe` | 600 drawn collisions at the specification's run lengths scored by class, and the 9 dB collision over 31 starts |

rtl/ holds the RTL, tb/ the testbench, model/ the reference and fixed-point models, constraints/ the SDC by mode, flow/ the flow's hooks, scripts/ the own checks, doc/ the notes and runs/ the records. The test command of CI is `make ci`. CI (`.ci/run` on a clean clone, empty HOME) passed on a774084 in 39 minutes beside layout run r20 (run ci10, bench runs 132 s), with the span start read, collision_stronger_onset and the placed utilization listed as a known miss. Run ci9 on b00355f failed in `make ci-place` on that utilization (runs/placed_utilization.rst). Earlier, CI passed on c9a8687 in 31 minutes (run ci6) and on b816989 in 23 minutes (run ci4, bench 89.1 s). The commits after a774084 change only the README, one run record and the text of one pending row. The README's figures are those of the runs that it names, on the commits that it names.
