# Girder-SIC

Girder-SIC is an eight-channel Wireless M-Bus receiver for data collectors in dense metering. It demodulates eight baseband channels from an external transceiver in real time, and where two telegrams collide on one channel it recovers the weaker one by successive interference cancellation (SIC). It is one flat chip in IHP SG13G2 with a 120 MHz core, ten SRAM macros and a 68-pad ring, built from RTL to GDS on OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed chip of release 1.1 without its core fill cells](doc/layout_routed.png)

The picture is the final database of run s12a with the core fill cells left out (`make -f Makefile.flow layout-image IMAGE_ODB=.../eco/6_final.odb IMAGE_FILE=doc/layout_routed.png`).

## Release 1.1

Release 1.1 is commit 404296f (RTL 5fd315f). It is release 1.0's chip with the project's own bond pad (runs/release_1_1.rst). `make signoff` on a clean clone of 96d8775, whose RTL, constraints and flow are those of 404296f, rebuilt it exactly (run s12a). Release 1.1 stays buildable from its commit.

**The chip is not signed off.** Run s12a gave SIGNOFF OPEN, with 25 groups passing and bench, coverage, mutants, gatesim and electrical open on their pending rows only, and every own check passed. The release bar's run on the same database (`--release`, run s12b) gave SIGNOFF FAIL on every open item and on rtl. The history of the releases and of each item is in runs/history.rst.

## Main after release 1.1

Main's RTL differs from the release by these changes. None is signed off. Run r14 (`make signoff` on a clean clone of df0b0fb) routed them with 0 violations but ended at -1.193 ns setup at slow after its second ECO round, 52.51% utilization after the tree and 55.00% routed, and its sign-off had not ended at landing (runs/r14.rst). Over the collision sweep df0b0fb recovers 406 of 600 (run sweep_r14, runs/collision_sweep_r14.txt) against 397 in the release.

- Blocks of up to eight channels that end in one round of slots wait in order for the live estimate instead of closing as aborted records, and block 16 of a 17-block telegram reaches the lane with its full index (runs/block_end_queue.rst; bench runs block_ends and last_block).
- The live search loop moves half a chip after six alike chips with no telegram framed, so a telegram at -7 to -10 kHz is no longer lost (runs/search_retry.rst), and it takes its measured rate whenever two estimates agree, so strong mode-T telegrams at +12% and -12% are no longer lost (runs/search_rate.rst; bench run rate_offset). This replaces the one-time rate estimate after a quiet channel.
- The lane's landing index steps in three 10-bit parts with registered carries (runs/land_index.rst, proof by `make land-proof`).
- The flow stitches each scan chain tree by tree, which takes the hold buffers after the tree from 3,630 to 1,589, and puts a buf_16 beside each clock pad (runs/scan_tree.rst, runs/clock_trunk.rst). The synthesized cells grow by 6%, mostly the estimator's waiting jobs, and the floorplan check predicts 52.66% after the tree on the frozen outline.

After r14's commit, the window port keeps the lane's stream a cycle late after a sample write until the lane's free slot, so a whole-window pass met by a write at its start takes 1,030 cycles where it took 1,085 against the limit of 1,040 (runs/pass_stall.rst, runs/pass_stall_slot.rst; bench run pass_stall). That change is not laid out yet. The weaker telegram of a collision is still recovered below the specification's figure. Fixed-point models of the SIC lane and the residual demodulator reproduce the RTL word by word and replay the collision sweep in about two minutes (doc/lane_model.rst), and the lane redesign that the collision figure needs is settled on them first (runs/lane_redesign.rst). The true span with the lane's edge loop held passes the reference model there (448 of 552 replayed cases against the chip's 369), so the span estimate is its next step.

## Targets

| target (the specification's) | limit | measured (s12a unless named) |
|---|---|---|
| setup at slow | 0 ns | +0.081 ns in func and mbist, +1.399 ns in shift |
| hold at every corner | 0 ns | +0.050 ns at fast, +0.172 ns at slow |
| slew, fanout, capacitance | Liberty's limits | s12a: one pin over, the spi_miso pad at 10.25 pF against 10 pF; r14: also two SRAM data outputs at 0.16 and 0.13 pF against 0.064 pF (`make check-capacitance`) |
| clocks | built tree, 150 ps clock pins at typical, port skew | 27 of 27 items, core_clk insertion 2.711 to 3.239 ns at slow |
| standard cells | 32,000 planned, at most 48,000 synthesised | a miss: 96,999 synthesised logic cells (main 98,457, run size_probe) |
| SRAM macros | 1,360,000 um² | 1,360,259 um² |
| core utilization | 52% | 52.58% |
| routing | no overflow or violation | 0 and 0 |
| antennas | none | none, 0 markers from the strict deck |
| logic checks | equiv, rtl, structure, crossings | all pass (rtl falls back in 8 of 11 whole runs, the last s13r) |
| scan chains | six, by location and clock | 4 x 4,755 to 4,756 flops on core_clk, 269 on smp_clk, 57 on spi_sck, flushed in 5,012 cycles |
| memory BIST | every macro on the final netlist | all ten pass; 51,216 cycles from a rising tst_bist (d14_bist, RTL) |
| spares, decap | 2% within 200 um, 5% of rows | 2.37% within 162.9 um, 5.60% |
| IR drop | 2% at 1.25 times the storm power | 1.06% on VDD, 1.12% on VSS (144.79 mW) |
| DRC, LVS | clean | clean, LVS 26 of 26, the extra rules unmarked (runs/release_1_1.rst) |
| gate-level simulation | every run on both netlists | 22 of 24 items, random_collision fails |
| testbench | every run, under 60 s | 10 of 12 sign-off runs and the 4 fault runs on 3d95887, residual and random_collision fail (main_bench5); 66 s (ci30) |
| mutants | 85% of all, 70% of control | 86.7%, 75% (so_new, without random_collision) |
| coverage | 90% of lines and branches | 98.90%, 97.92% (so_new, likewise) |
| collision figure | 11 of 12 | 0.80 to 0.89 in three classes, 0.56 weaker first, 0.29 shifted review (sweep_s12) |

## Open items

Each item of this table stands in signoff/pending with its figure.

| item | figure and cause | record |
|---|---|---|
| random_collision | cases 4 and 5 of seed 1 each lose a block that the model recovers | runs/random_collision_cause.rst |
| coverage, mutants | both checks stop on random_collision and the residual run | runs/mutants.rst |
| gate-level simulation | random_collision fails on both netlists as at RTL, and the residual run will with the mode-T quiet check | runs/release_1_1.rst |
| collision figure | below 11 of 12 in every class (sweep_s12), losses in the residual demodulator and lane | runs/collision_sweep.rst |
| position sensitivity | 28 of 31 starts (probe_s12), one sample of start can decide a collision | runs/position_probe.rst |
| quiet cancellation, mode T | 1.434 RMS against 1.3 (s11q_base), the common phase is undamped; the residual run fails on it (s13q_bench1) | runs/quiet_cancellation.rst |
| capacitance row | 'tool:' sign-off's capacitance items are per mode and corner, so the spi_miso row covers every pin; `make check-capacitance` stands in for the others and fails on r14 | runs/r14.rst |
| spi_miso pad load | 10.25 pF, the pad's own 0.25 pF on the board's 10 pF; SPICE at 10.37 pF gives 6.185 ns against the 24.75 ns budget (spi_pass) | runs/pad_load.rst, runs/spi_miso_spice.rst |
| testbench time | 66 s in ci30, bound by random_collision and the port's rates | runs/bench_time.rst |
| size | 98,457 synthesised logic cells on main (96,999 in release 1.1) against at most 48,000, 1.5 times the planned 32,000; one lane is the smallest count allowed | runs/trial_synthesis.rst |
| rtl check | the command's proof falls back in 8 of 11 whole runs, again in s13r ('tool:' rows) | runs/release_1_0.rst |

Also open, outside the pending list: r14's setup at -1.193 ns on two SRAM data output nets and its routed utilization of 55.00% (runs/r14.rst), the residual records' header level bits, which read 0, the sweep's and probe's message pattern lists, a wrong gain comment in `sic_engine`, 361 endpoints deeper than about 30 levels at placement on main (runs/land_index.rst; the `land_index` path among them in the release), the acquisition's early landing after a stalled read (runs/lane_model.rst), and the SRAM diodes counted as fanout (runs/history.rst).

Everything else is closed: the specification and the reference model, the flow from RTL to the finished GDS and its views in one command, every other target above, and the final netlist against the RTL in lockstep with 0 mismatches (s12a, runs/rtl_lockstep.rst).

## Tools

The machine's `signoff` command is the project's sign-off, and only `SIGNOFF PASS` is signed off. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the IHP SG13G2 platform and `$PDK_ROOT/ihp-sg13g2`, OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Magic, Netgen, KLayout with its Python module (`$PYTHON_EXE`) and ngspice.

## Use

| command | does |
|---|---|
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | the flow from a clean checkout to GDS and views, `signoff run` and the own checks |
| `make -f Makefile.flow synth floorplan place cts cts-timing route eco` | the flow by stage, and the ECO rounds that write the `eco` variant |
| `make -f Makefile.flow final bond-pads gds density FLOW_VARIANT=eco` | the final stage, the bond pad exchange and the GDS finishing |
| `make handoff pinout FLOW_VARIANT=eco` | the hand-off views with their manifest, and doc/pinout.rst |
| `make extra-drc FLOW_VARIANT=eco` | the kit's extra DRC rules by signoff/girder_extra_drc.toml (also `extra-drc-deep`, `-windows`, `-die`, `-ring`) |
| `make check-bond-pad`, `make check-rtl-lockstep FLOW_VARIANT=eco` | two of the own checks of `make signoff` |
| `make collision-sweep`, `make position-probe` | 600 drawn collisions scored by class, and the 9 dB collision over starts 505 to 535 |
| `make lane-model-check`, `make res-model-check`, `make lane-join-check` | the fixed-point lane and residual models, alone and joined, against traces of the RTL bench |
| `make lane-model-record`, `make lane-model-sweep` | the collision sweep, the probe and random_collision recorded once on the RTL, then replayed through the joined model and scored |
| `make check-spi-miso`, `make land-proof` | the spi_miso pad in SPICE into the board's load, and the landing index proof |
| `scripts/xcheck_reset.sh`, `worst_paths.py`, `gds_compare.py` | the four-state reset check, the worst paths per mode, two GDS files compared by cell |

rtl/ holds the RTL (one module per file), tb/ the testbench (tb/trace/ the recorders of the model checks), model/ the reference model and the fixed-point lane, residual and joined models, constraints/ the SDC by mode, flow/ the flow's hooks, scripts/ the own checks, doc/ the notes, runs/ the records and tests/ the own test inputs. signoff/girder.toml takes girder_setup.toml and the locked limits. Build output goes to `build/`. The test command of CI is `make ci`, which also runs the bench's five fault runs (`make bench-faults`), since sign-off's bench holds twelve. CI (`.ci/run` on a clean clone) passed on 68536ef in 20 minutes (run ci30); the commits after it change documents and records only.
