SIGNOFF_CONFIG := signoff/girder.toml
SIGNOFF_OUT := build/signoff

.PHONY: ci check-function bench-build bench-faults bench-collisions bench-start-edge check-early signoff clean

# CI
ci: check-function bench-faults bench-collisions bench-start-edge lane-model-ci ci-place check-early

# Sign-off's bench holds at most twelve runs, so the runs for block ends that meet, a stalled pass, the
# search limits, block 16, a sync with one chip wrong, the handover of a preempted telegram whose
# earlier block has passed and the level of live and residual records are built and run here, from
# the same bench build.
FAULT_RUNS = block_ends pass_stall rate_offset last_block sync_chip handover_passed record_level
FAULT_BENCH ?= build/bench_faults
BENCH_JOBS ?= 4

bench-build:
	scripts/bench_build.sh $(FAULT_BENCH) $(BENCH_JOBS)

bench-faults: bench-build
	failed=0; for run in $(FAULT_RUNS); do \
	  $(FAULT_BENCH)/obj/bench +verilator+seed+1 +test=$$run > $(FAULT_BENCH)/$$run.log 2>&1; \
	  result=$$(grep -h '^BENCH' $(FAULT_BENCH)/$$run.log || echo "BENCH FAIL no verdict"); \
	  echo "$$run: $$result"; \
	  case "$$result" in "BENCH PASS"*) ;; *) failed=1 ;; esac; \
	done; exit $$failed

# Collisions inside the specification's collision figure, from the same bench build. A run in
# COLLISION_MISSES is a known miss, whose failure is printed and kept out of the exit status. The
# target fails on a run outside the list that fails, a listed run that passes (the list is then
# shortened) and a run with no BENCH verdict. A listed run that is not in COLLISION_RUNS is run too.
COLLISION_RUNS = collision_rate_mix collision_last_block collision_sync_block1 collision_stronger_onset

# Both miss on the RTL of 13b6c3a (runs/lane_start_read.rst, runs/collision_cases.rst).
# collision_rate_mix reads 2 of the weaker telegram's 3 blocks with a good CRC, where the
# specification's collision figure needs every block, and in collision_sync_block1 the residual
# demodulator writes no record of the weaker telegram, where its three blocks must all be read.
COLLISION_MISSES = collision_rate_mix collision_sync_block1

bench-collisions: bench-build
	failed=0; for run in $(COLLISION_RUNS) $(filter-out $(COLLISION_RUNS),$(COLLISION_MISSES)); do \
	  $(FAULT_BENCH)/obj/bench +verilator+seed+1 +test=$$run > $(FAULT_BENCH)/$$run.log 2>&1; \
	  result=$$(grep -h '^BENCH' $(FAULT_BENCH)/$$run.log || echo "BENCH FAIL no verdict"); \
	  case " $(COLLISION_MISSES) " in *" $$run "*) listed=1 ;; *) listed=0 ;; esac; \
	  case "$$result" in \
	    "BENCH FAIL no verdict"|"BENCH FAIL watchdog") echo "$$run: $$result"; failed=1 ;; \
	    "BENCH PASS") if [ $$listed = 1 ]; then echo "$$run: $$result, but it is listed as a known miss"; failed=1; \
	                  else echo "$$run: $$result"; fi ;; \
	    *) if [ $$listed = 1 ]; then echo "$$run: $$result (known miss)"; \
	       else echo "$$run: $$result"; failed=1; fi ;; \
	  esac; \
	done; exit $$failed

# Weaker-first collisions whose stronger leading edge lies on a whole sample, the second of a lane
# sample pair (the bench's case 4 of the collision runs). Each draw, as seed:number, runs from
# power-on, and each must give both telegrams in full.
START_EDGE_DRAWS = 15:3 28:5 40:3 43:5 48:3 49:1

bench-start-edge: bench-build
	failed=0; for draw in $(START_EDGE_DRAWS); do \
	  seed=$${draw%%:*}; number=$${draw#*:}; log=$(FAULT_BENCH)/start_edge_$${seed}_$$number.log; \
	  $(FAULT_BENCH)/obj/bench +verilator+seed+1 +test=collision_start_edge +seed=$$seed +first=$$number +draws=1 > $$log 2>&1; \
	  result=$$(grep -h '^BENCH' $$log || echo "BENCH FAIL no verdict"); \
	  echo "collision_start_edge draw $$number of seed $$seed: $$result"; \
	  case "$$result" in "BENCH PASS"*) ;; *) grep -h '^DRAW' $$log; failed=1 ;; esac; \
	done; exit $$failed

check-function: bond-pad-views
	signoff run $(SIGNOFF_CONFIG) -D bond_pad=$(patsubst $(CURDIR)/%,%,$(BOND_PAD_DIR)) --only lock,design,bench,coverage,mutants -j 4

check-early: ci-place
	signoff run $(SIGNOFF_CONFIG) -D bond_pad=$(patsubst $(CURDIR)/%,%,$(BOND_PAD_DIR)) --early $(PLACED_ODB)

-include Makefile.flow
-include handoff.mk

clean: clean-flow
	rm -rf build/signoff

# SIGNOFF
# The chip is rebuilt in a flow folder of its own from synthesis to the finished GDS and its views, then
# judged by the command and by the project's own checks. Every check runs (make -k) before the target
# fails on any of them. GDS_FINISH_TARGETS names the Makefile.flow targets after final that add the
# seal ring and fill, and SIGNOFF_RUN the run that the hand-off manifest names.
SIGNOFF_FLOW_WORK ?= $(CURDIR)/build/signoff_flow
GDS_FINISH_TARGETS ?= gds
SIGNOFF_RUN ?= signoff_flow
CHECKS_OUT ?= build/own_checks
CHECK_THREADS ?= 2
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
STITCH_LOG ?= $(FLOW_WORK)/logs/ihp-sg13g2/girder/base/3_3_place_gp.log
CHECK_SDC ?= $(CURDIR)/constraints/girder.sdc
# The command and the strict antenna deck take the longest, so they start first, side by side
# (CHECK_JOBS); the other checks follow in the second slot.
CHECK_JOBS ?= 2
OWN_CHECKS = signoff-command bench-faults bench-collisions check-antenna check-rtl-lockstep check-routed check-spares check-decap clock-report check-tm2 \
  scan-flush bist-netlist xcheck-reset check-bond-pad check-spi-miso check-capacitance

.PHONY: signoff signoff-flow signoff-checks extra-drc extra-drc-deep extra-drc-windows extra-drc-die extra-drc-ring $(OWN_CHECKS)

signoff:
	rm -rf $(SIGNOFF_FLOW_WORK)
	$(MAKE) signoff-flow FLOW_WORK=$(SIGNOFF_FLOW_WORK)
	$(MAKE) -k -j $(CHECK_JOBS) signoff-checks FLOW_WORK=$(SIGNOFF_FLOW_WORK) FLOW_VARIANT=eco

# The route is repaired in the eco variant, which the final stage, the GDS and the hand-off views then take.
signoff-flow:
	$(MAKE) -f Makefile.flow synth floorplan place cts route eco
	$(MAKE) -f Makefile.flow final bond-pads $(GDS_FINISH_TARGETS) FLOW_VARIANT=eco
	$(MAKE) handoff FLOW_VARIANT=eco HANDOFF_RUN=$(SIGNOFF_RUN)

signoff-checks: $(OWN_CHECKS)

# Each check keeps its log in CHECKS_OUT, prints its own lines and passes its exit status on.
run_check = mkdir -p $(CHECKS_OUT); ($(1)) > $(CHECKS_OUT)/$(2).log 2>&1; status=$$?; \
  grep -v '^\[INFO\|^\[WARNING STA-1' $(CHECKS_OUT)/$(2).log; echo "$(2): exit $$status"; exit $$status

# With six checks at once the run outgrew the machine's 47 GB (run rt4): the DRC decks take up to
# 10 GB each beside the command's own 16 GB.
SIGNOFF_THREADS ?= 2

signoff-command:
	signoff run $(SIGNOFF_CONFIG) -D results=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS)) \
	  -D bond_pad=$(patsubst $(CURDIR)/%,%,$(BOND_PAD_DIR)) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS)

# The kit's extra DRC rules, once on the released GDS and outside make signoff: the command runs them
# flat on one thread.
EXTRA_DRC_OUT ?= build/signoff_extra_drc

extra-drc:
	signoff run signoff/girder_extra_drc.toml --only drc -D results=$(patsubst $(CURDIR)/%,%,$(FLOW_RESULTS)) \
	  -D bond_pad=$(patsubst $(CURDIR)/%,%,$(BOND_PAD_DIR)) --out $(EXTRA_DRC_OUT) -j 2

# The same deck in deep mode on several threads, with its markers counted by scripts/extra_drc.sh. The
# command's flat run above had given no result after 3 h 47 min on this die.
EXTRA_DRC_THREADS ?= 4

extra-drc-deep:
	$(call run_check,scripts/extra_drc.sh $(FINAL_GDS) girder $(CHECKS_OUT)/extra_drc $(EXTRA_DRC_THREADS),extra_drc)

# The deck on windows of the die, three at a time: the core's centre, a window macro's lower edge, the
# frame-buffer pair, the south-west corner, a south output pad, the three-state pad and the core's west edge.
EXTRA_DRC_WINDOWS ?= 1400,1400,1700,1700 1600,2600,1900,2900 2850,1650,3150,1950 0,0,450,450 \
  1630,0,1930,400 3150,2320,3562.56,2620 300,1400,600,1700

extra-drc-windows:
	$(call run_check,$(PYTHON_EXE) scripts/extra_drc_windows.py $(FINAL_GDS) girder $(CHECKS_OUT)/extra_drc_windows 3 $(EXTRA_DRC_WINDOWS),extra_drc_windows)

# The same on the whole die, in equal tiles of at most EXTRA_DRC_TILE um, EXTRA_DRC_JOBS at a time.
EXTRA_DRC_TILE ?= 400
EXTRA_DRC_JOBS ?= 6

extra-drc-die:
	$(call run_check,$(PYTHON_EXE) scripts/extra_drc_windows.py $(FINAL_GDS) girder $(CHECKS_OUT)/extra_drc_die $(EXTRA_DRC_JOBS) tile=$(EXTRA_DRC_TILE),extra_drc_die)

# The same tiles on the die's edge only, for a chip that differs from one judged whole only there
# (scripts/gds_compare.py names the tiles that hold a difference).
extra-drc-ring:
	$(call run_check,$(PYTHON_EXE) scripts/extra_drc_windows.py $(FINAL_GDS) girder $(CHECKS_OUT)/extra_drc_ring $(EXTRA_DRC_JOBS) tile=$(EXTRA_DRC_TILE) ring,extra_drc_ring)

# The bond pad's LEF and GDS agree, and its opening has no TopVia2 under it and 7 um of exit metal.
check-bond-pad:
	$(call run_check,$(PYTHON_EXE) scripts/check_bond_pad.py $(BOND_PAD_DIR)/girder_bondpad.lef $(BOND_PAD_DIR)/girder_bondpad.gds,check_bond_pad)

# SPI_MISO PAD
# The kit's tables for the three-state pad end at 10 pF, below the board's load plus the bond pad, so the
# pad is simulated in SPICE at every corner and the chip's clock-to-output from the hand-off views is
# held to the SPI output budget (runs/spi_miso_spice.rst). The bond pad's plate and the repeater's wire
# on c2p are estimates made there.
SPI_MISO_OUT ?= $(CHECKS_OUT)/spi_miso_spice
SPI_MISO_VIEWS ?= $(HANDOFF_DIR)
SPI_MISO_NETLIST ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/spice/sg13g2_io.spi
SPI_MISO_BOARD_PF ?= 10.0
SPI_MISO_BOND_PF ?= 0.12
SPI_MISO_WIRE_PF ?= 0.09

check-spi-miso:
	$(call run_check,python3 scripts/spi_miso_spice.py $(SPI_MISO_OUT) $(SPI_MISO_VIEWS) $(SPI_MISO_NETLIST) \
	  $(SPI_MISO_BOARD_PF) $(SPI_MISO_BOND_PF) $(SPI_MISO_WIRE_PF),check_spi_miso)

check-routed:
	$(MAKE) -f Makefile.flow check-floorplan CHECK_ODB=$(FINAL_ODB) FLOW_THREADS=$(CHECK_THREADS)

check-spares:
	$(call run_check,CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_spares.tcl,check_spares)

check-decap:
	$(call run_check,CHECK_ODB=$(FINAL_ODB) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_decap.tcl,check_decap)

clock-report:
	$(call run_check,for corner in slow typ fast; do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SDC="$(CHECK_SDC)" CHECK_CORNER=$$corner CLOCK_REPORT=$(CHECKS_OUT)/clock_pins_$$corner.txt \
	  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/clock_report.tcl || failed=1; done; exit $${failed:-0},clock_report)

check-capacitance:
	$(call run_check,for corner in slow typ fast; do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_SDC="$(CHECK_SDC)" CHECK_CORNER=$$corner CHECK_SPEF_OUT=$(CHECKS_OUT)/capacitance_$$corner.spef \
	  CHECK_EXEMPT=pad_spi_miso/pad openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_capacitance.tcl || failed=1; \
	done; exit $${failed:-0},check_capacitance)

check-tm2:
	$(call run_check,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL_GDS) $(CHECKS_OUT)/tm2_spacing.txt,check_tm2)

# The strict antenna deck takes over half an hour on the whole chip.
check-antenna:
	$(call run_check,scripts/antenna_strict.sh $(FINAL_GDS) girder $(CHECKS_OUT)/antenna,check_antenna)

scan-flush:
	$(call run_check,scripts/scan_flush.sh $(FINAL_NETLIST) $(STITCH_LOG) $(CHECKS_OUT)/scan_flush,scan_flush)

# The BIST result on the final netlist is a deliverable: $(CHECKS_OUT)/bist/bist_result.rst.
bist-netlist:
	$(call run_check,scripts/bist_netlist.sh $(FINAL_NETLIST) $(CHECKS_OUT)/bist,bist_netlist)

xcheck-reset:
	$(call run_check,scripts/xcheck_reset.sh rtl $(CHECKS_OUT)/xcheck,xcheck_reset)

# RTL LOCKSTEP
# The final netlist and the RTL run side by side in the bench, which sees the RTL's outputs, and
# every output is compared after each clock edge. It stands in for the command's rtl check, whose
# proof has not given one verdict on this design (runs/rtl_lockstep.rst).
LOCKSTEP_OUT ?= build/rtl_lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_RUNS ?= mode_t mode_c collision spi resets residual storm sample_port bist fb_wrap review 'random_collision +seed=1'

.PHONY: check-rtl-lockstep check-rtl-lockstep-fault

check-rtl-lockstep:
	$(call run_check,scripts/rtl_lockstep.sh $(FINAL_NETLIST) $(LOCKSTEP_OUT) $(LOCKSTEP_JOBS) $(LOCKSTEP_RUNS),rtl_lockstep)

# The same on a copy of the netlist with one gate turned from NAND to NOR (release 1.0's _208018_,
# the select of spi_if's shift_out loads), which must end in a lockstep mismatch and not in a
# failed build.
LOCKSTEP_FAULT_CELL ?= _208018_

check-rtl-lockstep-fault:
	mkdir -p $(LOCKSTEP_OUT)_fault
	python3 scripts/lockstep_bad_netlist.py $(FINAL_NETLIST) $(LOCKSTEP_OUT)_fault/6_final_bad.v $(LOCKSTEP_FAULT_CELL)
	! scripts/rtl_lockstep.sh $(LOCKSTEP_OUT)_fault/6_final_bad.v $(LOCKSTEP_OUT)_fault $(LOCKSTEP_JOBS) spi
	grep -q 'LOCKSTEP MISMATCH' $(LOCKSTEP_OUT)_fault/summary.txt

# COLLISION SWEEP
# Outside CI: SWEEP_SEEDS runs of the bench's random_collision run on SWEEP_JOBS processes at the
# collision figure's run lengths (+figure_lengths), with the recovered fraction per case class against
# the specification's figure in SWEEP_OUT/summary.txt. The sweep keeps the nominal 2,500 ns per
# sample, since the results move with the pace and the CI run takes 1,000 ns to stay short.
SWEEP_SEEDS ?= 50
SWEEP_CASES ?= 12
SWEEP_JOBS ?= 3
SWEEP_PACE_NS ?= 2500
SWEEP_OUT ?= build/collision_sweep

.PHONY: collision-sweep

collision-sweep:
	scripts/collision_sweep.sh $(SWEEP_SEEDS) $(SWEEP_CASES) $(SWEEP_JOBS) $(SWEEP_PACE_NS) 1001 $(abspath $(SWEEP_OUT))

# POSITION PROBE
# Outside CI: the sync_position run's first collision at PROBE_DB with the weaker telegram started at
# each offset from PROBE_FIRST to PROBE_LAST, on the RTL in PROBE_RTL, with the blocks read per
# offset and the cancellation against the model's in PROBE_OUT/summary.txt.
PROBE_FIRST ?= 505
PROBE_LAST ?= 535
PROBE_DB ?= 9.0
PROBE_RTL ?= rtl
PROBE_JOBS ?= 3
PROBE_OUT ?= build/position_probe

.PHONY: position-probe

position-probe:
	scripts/position_probe.sh $(PROBE_FIRST) $(PROBE_LAST) $(PROBE_JOBS) $(PROBE_DB) $(PROBE_RTL) $(abspath $(PROBE_OUT))

# RESIDUAL DEMODULATOR MODEL
# Outside CI: sign-off's bench with a recorder bound into res_dmd runs the collision, review,
# residual and random_collision runs, and the fixed-point model (model/res_dmd_model_pkg.sv) replays
# each trace and must reproduce every record, in RES_MODEL_OUT/summary.txt. res-model-fault edits
# one of those traces three ways, and the replay must fail on each. res-model-reference runs the
# reference model's residual demodulator beside the fixed-point model on the cleaned samples of
# random_collision's case 4 (channel 4), in the check's run and in the case run alone.
RES_MODEL_OUT ?= build/res_model
RES_MODEL_JOBS ?= 3
RES_MODEL_RUNS ?= collision review residual 'random_collision +seed=1'

.PHONY: res-model-check res-model-fault res-model-reference

res-model-check:
	scripts/res_model_check.sh $(abspath $(RES_MODEL_OUT)) $(RES_MODEL_JOBS) $(RES_MODEL_RUNS)

res-model-fault:
	scripts/res_model_check.sh fault $(abspath $(RES_MODEL_OUT))

res-model-reference:
	scripts/res_model_check.sh reference $(abspath $(RES_MODEL_OUT)) 4 random_collision_seed1
	scripts/res_model_check.sh reference $(abspath $(RES_MODEL_OUT)) 4 case4_alone 'random_collision +seed=1 +first=4 +cases=1 +drawn_only'

# RESIDUAL TIMING STUDY
# Outside CI, after res-model-check and res-model-reference: option sets of the residual model replayed
# on their traces, with the blocks that each closes and its chip boundaries against the reference
# model's demodulator on channel 4, in RES_TIMING_OUT/summary.txt
RES_TIMING_OUT ?= build/res_timing
RES_TIMING_VARIANTS ?= release candidate_a:FIX_LATENCY=4,LAND_NEXT=1,SEARCH_GAINS=1,RATE_TERM=0 \
  candidate_b:FIX_LATENCY=4,LAND_NEXT=1,LAND_REGISTERED=1 candidate_c:COMPENSATE=1

.PHONY: res-timing-study

res-timing-study:
	scripts/res_timing_study.sh $(abspath $(RES_TIMING_OUT)) $(abspath $(RES_MODEL_OUT)) $(RES_MODEL_JOBS) $(RES_TIMING_VARIANTS)

# LANE MODEL CHECK
# Outside CI: the collision, review, residual and random_collision runs on sign-off's bench with the
# lane recorder added (tb/trace/lane_trace.sv), and the fixed-point lane model compared with each
# trace word by word, in LANE_MODEL_OUT/summary.txt. LANE_MODEL_ARGS gives the model bench plusargs.
LANE_MODEL_JOBS ?= 3
LANE_MODEL_OUT ?= build/lane_model

.PHONY: lane-model-check

lane-model-check:
	LANE_MODEL_ARGS='$(LANE_MODEL_ARGS)' scripts/lane_model_check.sh $(abspath $(LANE_MODEL_OUT)) $(LANE_MODEL_JOBS)

# In CI: the same comparison on three short runs. The traces of mode_t and collision hold the guard at a
# telegram's first edge on the second sample of a pair, and those of resets on both samples.
LANE_MODEL_CI_RUNS = mode_t collision resets
LANE_MODEL_CI_OUT ?= build/lane_model_ci

.PHONY: lane-model-ci

lane-model-ci:
	scripts/lane_model_check.sh $(abspath $(LANE_MODEL_CI_OUT)) $(BENCH_JOBS) $(LANE_MODEL_CI_RUNS)

# After lane-model-check: the model bench on the predicted schedule with six edited copies of
# the collision trace, each of which must end in LANE MODEL FAIL, and on a trace that does not exist
LANE_MODEL_FAULTS ?= clean field record end write sample

.PHONY: lane-model-check-fault

lane-model-check-fault:
	mkdir -p $(LANE_MODEL_OUT)/faults
	for fault in $(LANE_MODEL_FAULTS); do \
	  python3 tests/own_checks/lane_trace_fault.py $(LANE_MODEL_OUT)/runs/collision_lane0.txt \
	    $(LANE_MODEL_OUT)/faults/$$fault.txt $$fault || exit 1; \
	  $(LANE_MODEL_OUT)/model/model_tb +trace=$(LANE_MODEL_OUT)/faults/$$fault.txt +schedule=predicted \
	    > $(LANE_MODEL_OUT)/faults/$$fault.log 2>&1; \
	  grep -q '^LANE MODEL FAIL' $(LANE_MODEL_OUT)/faults/$$fault.log || { echo "$$fault: no LANE MODEL FAIL"; exit 1; }; \
	  grep -m 3 'MISMATCH\|TRACE ERROR' $(LANE_MODEL_OUT)/faults/$$fault.log; \
	done
	$(LANE_MODEL_OUT)/model/model_tb +trace=$(LANE_MODEL_OUT)/faults/missing.txt > $(LANE_MODEL_OUT)/faults/missing.log 2>&1; \
	  grep -q '^LANE MODEL FAIL' $(LANE_MODEL_OUT)/faults/missing.log && grep 'TRACE ERROR' $(LANE_MODEL_OUT)/faults/missing.log

# JOINED LANE MODEL
# Outside CI. lane-join-check traces the collision, review, residual and random_collision runs on
# sign-off's bench with the lane, residual, gate and score recorders, and the joined lane and
# residual models must reproduce every word, stream input and residual record. lane-model-record
# records the collision sweep, the position probe and random_collision +seed=1 once, and
# lane-model-sweep replays them through the joined model and scores every case as the bench does,
# in LANE_SWEEP_OUT/summary.txt. LANE_MODEL_PKG, RES_MODEL_PKG, JOIN_PARAMETERS and JOIN_ARGS plug
# in a changed model. lane-model-sweep-fault runs the sweep on an edited copy of the record, which
# must fail and name each edit.
LANE_JOIN_OUT ?= build/lane_join
LANE_SWEEP_RECORD ?= build/lane_model_record
LANE_SWEEP_OUT ?= build/lane_model_sweep
LANE_SWEEP_JOBS ?= 4

.PHONY: lane-join-check lane-model-record lane-model-sweep lane-model-sweep-fault

lane-join-check:
	scripts/lane_model_sweep.sh check $(abspath $(LANE_JOIN_OUT)) 3

lane-model-record:
	scripts/lane_model_sweep.sh record $(abspath $(LANE_SWEEP_RECORD)) 3

lane-model-sweep:
	scripts/lane_model_sweep.sh $(abspath $(LANE_SWEEP_RECORD)) $(abspath $(LANE_SWEEP_OUT)) $(LANE_SWEEP_JOBS)

lane-model-sweep-fault:
	scripts/lane_model_sweep.sh fault $(abspath $(LANE_SWEEP_RECORD)) $(abspath $(LANE_SWEEP_OUT))_fault $(LANE_SWEEP_JOBS)

# SPAN REPLAY
# Outside CI: sign-off's bench with the lane recorder and the live demodulator's span recorder
# (tb/trace/span_trace.sv) runs SPAN_RUNS, then the lane model replays each trace with every
# request's span as traced, as a line fit through the measured edges in several forms, and as the
# stronger telegram's true span. The regenerated wave is measured against the true telegram.
SPAN_OUT ?= build/span
SPAN_JOBS ?= 2
SPAN_RUNS ?= collision 'random_collision +seed=1' residual

.PHONY: span-replay

span-replay:
	scripts/span_trace.sh $(abspath $(SPAN_OUT))/trace $(SPAN_JOBS) $(SPAN_RUNS)
	mkdir -p $(SPAN_OUT)/model
	verilator --binary -j $(SPAN_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module sic_lane_model_tb \
	  --Mdir $(SPAN_OUT)/model -o model_tb model/sic_lane_model_pkg.sv model/sic_lane_model_tb.sv \
	  > $(SPAN_OUT)/model/build.log 2>&1
	python3 scripts/span_replay.py $(SPAN_OUT)/trace/runs $(SPAN_OUT)/model/model_tb $(SPAN_OUT)/replay \
	  $$(for run in $(SPAN_RUNS); do echo "$$run"; done | tr -d '+' | tr ' =' '_-') | tee $(SPAN_OUT)/summary.txt

# LANDING INDEX PROOF
# Outside CI: the SIC lane's landing index, kept in three parts with carry flags, against the single
# 32-bit sum that it replaces, on abc pdr (tests/formal/land_index.sby). The lane's submodules and
# its clock gate are cut, so the proof holds for any behaviour of theirs.
PROOF_OUT ?= build/land_index_proof

.PHONY: land-proof

land-proof:
	cd tests/formal && sby -f -d $(abspath $(PROOF_OUT)) land_index.sby

# LANE LOOPS
# Outside CI: the trace bench with both recorders on the model check's runs, the probe's starts and
# the collision sweep (lane-loops-trace), the three model benches (lane-loops-bin), and one lane
# candidate given by LOOPS_ARGS (lane model plusargs) scored through the residual model on LOOPS_SET
LOOPS_OUT ?= build/lane_loops
LOOPS_JOBS ?= 3
LOOPS_SET ?= runs
LOOPS_NAME ?= release
LOOPS_ARGS ?=

.PHONY: lane-loops-trace lane-loops-bin lane-loops

lane-loops-trace:
	scripts/lane_loops_trace.sh $(abspath $(LOOPS_OUT)) $(LOOPS_JOBS)
	scripts/lane_loops_trace.sh $(abspath $(LOOPS_OUT)) $(LOOPS_JOBS) sweep

lane-loops-bin:
	mkdir -p $(LOOPS_OUT)/bin
	verilator --binary -j $(LOOPS_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module sic_lane_model_tb \
	  --Mdir $(LOOPS_OUT)/bin/obj_lane -o model_tb model/sic_lane_model_pkg.sv model/sic_lane_model_tb.sv > $(LOOPS_OUT)/bin/lane.log 2>&1
	verilator --binary -j $(LOOPS_JOBS) -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style --top-module res_dmd_model_tb \
	  --Mdir $(LOOPS_OUT)/bin/obj_res -o res_model rtl/girder_pkg.sv rtl/dmd_pkg.sv model/wmbus_model_pkg.sv \
	  model/res_dmd_model_pkg.sv model/res_dmd_model_tb.sv > $(LOOPS_OUT)/bin/res.log 2>&1
	verilator --binary -j $(LOOPS_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module telegram_render_tb \
	  --Mdir $(LOOPS_OUT)/bin/obj_render -o render model/wmbus_model_pkg.sv model/telegram_render_tb.sv > $(LOOPS_OUT)/bin/render.log 2>&1
	cp $(LOOPS_OUT)/bin/obj_lane/model_tb $(LOOPS_OUT)/bin/obj_res/res_model $(LOOPS_OUT)/bin/obj_render/render $(LOOPS_OUT)/bin/

lane-loops:
	LOOPS_JOBS=$(LOOPS_JOBS) scripts/lane_loops_chain.sh $(abspath $(LOOPS_OUT))/$(LOOPS_SET) $(abspath $(LOOPS_OUT))/bin \
	  $(abspath $(LOOPS_OUT))/chain_$(LOOPS_SET) $(LOOPS_NAME) $(LOOPS_ARGS)

# REFERENCE GAP
# Outside CI: every sweep case that the reference model recovers in full and a joined sweep loses.
# The reference receiver runs each case again with its trace, and again on the joined model's
# cleaned samples, and the joined model reruns the seeds concerned with +pass_dump. REFERENCE_SWEEP
# is the folder of that joined sweep, REFERENCE_RECORD the record or copy that it replayed and
# REFERENCE_JOIN_ARGS its plusargs.
REFERENCE_OUT ?= build/reference_gap
REFERENCE_RECORD ?= $(LANE_SWEEP_RECORD)
REFERENCE_SWEEP ?= $(LANE_SWEEP_OUT)
REFERENCE_JOIN_ARGS ?=

.PHONY: reference-gap

reference-gap:
	mkdir -p $(REFERENCE_OUT)
	verilator --binary -j 2 -O3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module reference_trace_tb \
	  --Mdir $(REFERENCE_OUT)/obj -o reference_trace model/wmbus_model_pkg.sv model/reference_trace_tb.sv \
	  > $(REFERENCE_OUT)/build.log 2>&1
	cd scripts && python3 reference_gap_cases.py $(abspath $(REFERENCE_OUT))/obj/reference_trace \
	  $(abspath $(REFERENCE_RECORD)) $(abspath $(REFERENCE_SWEEP)) $(abspath $(REFERENCE_OUT))/dumps $(abspath $(REFERENCE_OUT))/cases \
	  --join $(abspath $(REFERENCE_SWEEP))/join/lane_join --join-args "$(REFERENCE_JOIN_ARGS)" \
	  > $(abspath $(REFERENCE_OUT))/cases.txt
	cat $(REFERENCE_OUT)/cases.txt

# Outside CI: every drawn case of a joined sweep scored again with the reference's residual
# demodulator on the joined model's cleaned samples in place of the joined model's residual reads.
# The joined model reruns every seed with +pass_dump. Takes the REFERENCE_ variables above.
SPLIT_OUT ?= build/reference_split
SPLIT_JOBS ?= 4

.PHONY: reference-split

reference-split:
	mkdir -p $(SPLIT_OUT)/score
	verilator --binary -j 2 -O3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module reference_trace_tb \
	  --Mdir $(SPLIT_OUT)/obj -o reference_trace model/wmbus_model_pkg.sv model/reference_trace_tb.sv \
	  > $(SPLIT_OUT)/build.log 2>&1
	verilator --binary -j 2 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --Mdir $(SPLIT_OUT)/score \
	  --top-module lane_score_tb -o lane_score rtl/girder_pkg.sv model/wmbus_model_pkg.sv tb/girder_tb_pkg.sv \
	  tb/record_checker.sv model/lane_score_tb.sv > $(SPLIT_OUT)/score/build.log 2>&1
	cd scripts && python3 reference_residual_split.py $(abspath $(SPLIT_OUT))/obj/reference_trace \
	  $(abspath $(REFERENCE_RECORD)) $(abspath $(REFERENCE_SWEEP)) $(abspath $(SPLIT_OUT)) \
	  --score $(abspath $(SPLIT_OUT))/score/lane_score --join-args "$(REFERENCE_JOIN_ARGS)" --jobs $(SPLIT_JOBS) \
	  > $(abspath $(SPLIT_OUT))/split.txt
	tail -9 $(SPLIT_OUT)/split.txt
