# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time, and where two telegrams collide on one channel it recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip of run r18 without its core fill cells](doc/layout_routed.png)

The picture is the final database of run r18 with the core fill cells left out (`make -f Makefile.flow layout-image IMAGE_ODB=.../eco/6_final.odb IMAGE_FILE=doc/layout_routed.png`).

## Status

**The chip is not signed off.** Release 1.1 (commit 404296f) is the last release. Its rebuild, run s12a, gave SIGNOFF OPEN with every own check passing (runs/release_1_1.rst, runs/history.rst).

Run r18 (runs/r18.rst) is `make signoff` from an empty build folder on d5d3927, whose RTL has the handover mend below, so the layout now matches the RTL up to that commit. It ended its ECO at +0.122 ns of setup at slow and +0.051 ns of hold at fast. The command gave SIGNOFF FAIL: 23 groups pass, rtl among them, and record fails on the count of endpoints under exceptions (7,338 against the 7,250 recorded from r17), whose cause was not traced. Every own check passes but the routed floorplan check (55.06%). Main's RTL since then has one mend more, not laid out: a lane pass that ends before its block's last edge hands on the next sample, chip and edge, as the lane model's `+unfinished_end` does. The joined model replays it with zero mismatches, and the collision sweep recovers 423 of 600 cases against 412, with review_shift at 40 of 100 and sync_last_block at 0.92, which meets the specification (run sweep_short, runs/lane_short_pass.rst). The figures below are r17's unless r18 is named.

The laid-out chip's RTL is that of a8b545a. Since the release it has these mends:

- blocks that end together wait for the live estimator instead of closing as aborted records;
- block 16 reaches the lane with its full index;
- the lane's whole-window pass keeps its pace after a sample write (1,030 cycles);
- the search loop moves half a chip after seven alike chips and takes a measured rate at the chip-rate limits, and neither move acts on the chip at which the sync matches.

The bench runs block_ends, last_block, pass_stall, rate_offset and sync_chip test them (`make bench-faults`). Main's RTL (c6918a4) has one mend more, not laid out yet: a preempted telegram's earlier block is handed to the lane only if it failed its CRC, because a passed block has been cancelled from the window. The bench run handover_passed fails without it and passes with it (runs/handover_passed.rst). Run r16 (`make signoff` on a clean clone of a8b545a) laid this RTL out once and ended its ECO at -0.084 ns of setup. Run r17 is r16 with the ECO stage's third round of 287413f, which sizes the stages of the paths that the extraction still finds short and buffers a net left over the slew limit. It took r16's databases up to the second round, which 287413f does not change, and `make signoff` on 287413f from an empty build folder was not run. The sign-off command and the own checks ran on r17 from a clean clone of 287413f: setup +0.130 ns at slow and hold +0.051 ns at fast in every mode, routed with no violation, DRC and LVS clean. One whole run of the command on r17 from 4212af1 (run r17_whole) gave SIGNOFF OPEN: 23 groups pass, and bench, coverage, mutants, gatesim, size, rtl and electrical are open on their pending rows alone. Every own check passes but the routed floorplan check (runs/r17.rst). The weaker telegram of a collision is still recovered below the specification's figure. The fixed-point models of the lane and the residual demodulator show that no span estimate closes that gap. With every span exact and every known lane weakness removed together, the weaker-first and sync-in-block-0 classes stay below the specification, and they meet it only once the reference model's residual demodulator reads the same cleaned samples (runs/lane_redesign.rst, runs/lane_bound.rst, runs/lane_edge_gate.rst, runs/lane_reference_gap.rst, runs/lane_residual_split.rst).

## Targets

Figures are from run r17 (commit 287413f, runs/r17.rst) unless another run is named.

| target (the specification's) | limit | measured |
|---|---|---|
| setup at slow | 0 ns | +0.130 ns in func and mbist, +1.260 ns in shift, by sign-off's timing (r16 before the third ECO round: -0.084 ns) |
| hold at every corner | 0 ns | +0.051 ns at fast by sign-off's timing |
| slew, capacitance | Liberty's limits | no core pin over its slew limit by sign-off or over its capacitance limit (make check-capacitance); the spi_miso pad at 10.25 pF against 10 pF |
| standard cells | 32,000 planned, at most 48,000 synthesised | a miss: 98,457 synthesised logic cells on main (size_probe) |
| core utilization | 52% | 52.68% after the tree (r16), 55.34% routed with diodes and ECO cells |
| routing | no overflow or violation | 0 overflow, 0 violations after every ECO round |
| SRAM macros | 1,360,000 um² | 1,360,259 um² |
| memory BIST | every macro on the final netlist | all ten pass on r17's final netlist; 51,216 cycles from a rising tst_bist (s16_bist_edges, RTL) |
| testbench | every run, under 60 s | 10 of 12 sign-off runs pass on a8b545a and on main's RTL (bench_fix), residual and random_collision fail; the 7 fault runs pass on main (record_level since 1940928); 66 s (ci30) |
| mutants, coverage | 85% and 70%; 90% of lines and branches | 26 of 30, 15 of 20; 99.01%, 98.01% without random_collision (mc16_base) |
| collision figure | 11 of 12 | 0.82 to 0.91 in three classes, 0.29 shifted review, weaker first 0.59 on the laid-out RTL (sweep_r16) and 0.64 on main's (sweep_s18) |
| DRC, LVS, grid, power, IR drop, antennas | clean, within limits | drc 3 of 3, lvs 26 of 26, grid 11 of 11, power 5 of 5, ir 2 of 2, antenna 1 of 1 (r17_whole); the kit's extra rules mark nothing in the die's 81 tiles (r17_drc_die); the stricter antenna deck 10 markers, largest ratio 201.7 against 220 |

## Open items

Each item stands in signoff/pending with its figure and record.

| item | figure |
|---|---|
| collision figure | 423 of 600 drawn cases on main's RTL (sweep_short; 412 on r18's RTL, sweep_s18), weaker first 0.61, sync in block 0 0.82, shifted review 0.40 |
| random_collision | cases 4 and 5 of seed 1 each lose a block that the reference model recovers |
| quiet cancellation, mode T | 1.434 RMS against 1.3, so the residual run fails |
| coverage, mutants, gatesim | stopped or failing on those two runs; 99.01% and 98.01%, 26 of 30 and 15 of 20 without random_collision (mc16_base) |
| position sensitivity | 28 of 31 starts of the 9 dB collision (probe_s12) |
| size | 98,457 synthesised logic cells against at most 48,000 |
| testbench time | 66 s (ci30) against 60 s |
| spi_miso pad | 10.25 pF, the pad's own 0.25 pF on the board's 10 pF; 'tool:' capacitance items are per mode and corner |
| rtl check | 'tool:' the command's proof falls back in most whole runs; the lockstep simulation stands in |
| routed utilization | 55.34% against 52% +- 1, and a tie cell of u_win_port3 0.96 um west of its macro's edge (check_floorplan) |

## Tools and use

The machine's `signoff` command is the project's sign-off, and only `SIGNOFF PASS` is signed off. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform, OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Magic, Netgen, KLayout with its Python module (`$PYTHON_EXE`) and ngspice.

| command | does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the seven fault runs, the collision runs collision_rate_mix and collision_last_block with their known misses (`make bench-collisions`), the flow through global placement with the floorplan check, and `signoff run --early` |
| `make signoff` | the flow from a clean checkout to GDS and views, `signoff run` and the own checks |
| `make -f Makefile.flow synth floorplan place cts route eco` | the flow by stage, with the routed ECO rounds |
| `make handoff pinout FLOW_VARIANT=eco` | the hand-off views with their manifest, and doc/pinout.rst |
| `make collision-sweep`, `make position-probe` | 600 drawn collisions scored by class, and the 9 dB collision over 31 starts |

rtl/ holds the RTL, tb/ the testbench, model/ the reference and fixed-point models, constraints/ the SDC by mode, flow/ the flow's hooks, scripts/ the own checks, doc/ the notes and runs/ the records. The test command of CI is `make ci`. CI (`.ci/run` on a clean clone, empty HOME) passed on fec446a in 15 minutes (run ci1 of the second session of 2026-12-30, bench 64.8 s). Run ci2 on 54bd8ec, with the lane mend, was started before landing.
