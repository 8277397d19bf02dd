# HAND-OFF VIEWS
# Every view is written from the one final database of FLOW_WORK and FLOW_VARIANT into HANDOFF_DIR, read
# back in fresh OpenROAD sessions, and listed with its size and checksum in MANIFEST. A view that does
# not load fails the target.
HANDOFF_DIR ?= $(FLOW_WORK)/handoff/$(FLOW_VARIANT)
HANDOFF_LOGS ?= $(FLOW_WORK)/logs/handoff/$(FLOW_VARIANT)
HANDOFF_RUN ?= $(notdir $(FLOW_WORK))
HANDOFF_THREADS ?= 4
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_MODES = func shift mbist
HANDOFF_CORNERS = slow typ fast
HANDOFF_FILES = girder.gds girder.lef girder_slow.lib girder_typ.lib girder_fast.lib girder.v girder_pg.v \
  girder_max.spef girder_nom.spef girder_min.spef girder_func.sdc girder_shift.sdc girder_mbist.sdc

HANDOFF_PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HANDOFF_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
# Databases built before the project's bond pad hold the platform's, and a build folder of theirs has no
# bond pad views, so both LEFs are read where they exist.
HANDOFF_LEFS = $(HANDOFF_PLATFORM_LEF)/sg13g2_tech.lef $(HANDOFF_PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(HANDOFF_PLATFORM_LEF)/sg13g2_io.lef $(HANDOFF_PLATFORM_LEF)/bondpad_70x70.lef $(wildcard $(BOND_PAD_DIR)/girder_bondpad.lef) \
  $(HANDOFF_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(HANDOFF_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_ENV = VIEWS_DIR=$(HANDOFF_DIR) VIEWS_ODB=$(HANDOFF_ODB) FLOW_HOME=$(FLOW_HOME)

# Runs one OpenROAD session into its log, prints the script's own lines and fails with the session.
handoff_session = $(HANDOFF_ENV) $(1) $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1; status=$$?; \
  grep -h '^VIEWS\|^PINOUT\|^FAIL\|^Error' $(HANDOFF_LOGS)/$(3).log; \
  if [ $$status -ne 0 ]; then echo "$(3): exit $$status, see $(HANDOFF_LOGS)/$(3).log"; exit 1; fi

.PHONY: handoff handoff-write handoff-read handoff-manifest pinout pinout-fault

handoff: handoff-write .WAIT handoff-read .WAIT handoff-manifest

handoff-write:
	test -f $(HANDOFF_ODB) && test -f $(HANDOFF_GDS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/girder.gds
	@$(call handoff_session,VIEWS_STEP=layout,scripts/write_views.tcl,write_layout)
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,VIEWS_STEP=sdc VIEWS_MODE=$$mode VIEWS_SDC=$(CURDIR)/constraints/girder.sdc,scripts/write_views.tcl,write_sdc_$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,VIEWS_STEP=liberty VIEWS_CORNER=$$corner,scripts/write_views.tcl,write_liberty_$$corner); \
	done

# The GDS is not an OpenROAD view. KLayout reads it and compares its top cell and outline with the LEF.
handoff-read:
	@for check in $(HANDOFF_MODES) abstract; do \
	  $(call handoff_session,VIEWS_CHECK=$$check VIEWS_LEFS="$(HANDOFF_LEFS)",scripts/read_views.tcl,read_$$check); \
	done
	@$(PYTHON_EXE) -c 'import re, sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cell().dbbox(); \
	  size = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", open(sys.argv[2]).read()).groups()]; \
	  print("VIEWS girder.gds: top cells %s, %.3f x %.3f um, LEF %.3f x %.3f um" % (" ".join(tops), box.width(), box.height(), *size)); \
	  good = tops == ["girder"] and abs(box.width() - size[0]) < 0.01 and abs(box.height() - size[1]) < 0.01; \
	  sys.exit(0 if good else "FAIL girder.gds does not match girder.lef")' \
	  $(HANDOFF_DIR)/girder.gds $(HANDOFF_DIR)/girder.lef

handoff-manifest:
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_FILES); do test -s $$file || { echo "FAIL no view $$file"; exit 1; }; done
	cd $(HANDOFF_DIR) && { \
	  echo "commit $$(git -C $(CURDIR) rev-parse HEAD)$$(git -C $(CURDIR) status --porcelain --untracked-files=no | grep -q . && echo ', working tree modified')"; \
	  echo "run $(HANDOFF_RUN)"; \
	  echo "database $(HANDOFF_ODB)"; \
	  echo; \
	  printf '%-18s %12s  %s\n' file bytes sha256; \
	  for file in $(HANDOFF_FILES); do \
	    printf '%-18s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; \
	} > MANIFEST
	cat $(HANDOFF_DIR)/MANIFEST

# PINOUT
# doc/pinout.rst is written from the final database and the hand-off's SDC views, and replaced only
# when the pinout matches the specification.
pinout:
	mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_session,PINOUT_ODB=$(HANDOFF_ODB) PINOUT_SDC_DIR=$(HANDOFF_DIR) PINOUT_FILE=$(HANDOFF_LOGS)/pinout.rst PINOUT_RUN=$(HANDOFF_RUN),scripts/pinout.tcl,pinout)
	cp $(HANDOFF_LOGS)/pinout.rst doc/pinout.rst

# The check must fail on a copy of the database with smp_d[0] and smp_d[1] swapped.
PINOUT_FAULT = $(HANDOFF_LOGS)/pinout_fault

pinout-fault:
	mkdir -p $(PINOUT_FAULT)
	printf '%s\n' 'read_db $(HANDOFF_ODB)' 'set block [ord::get_db_block]' \
	  'set first [$$block findInst pad_smp_d_0]' 'set second [$$block findInst pad_smp_d_1]' \
	  '$$first setPlacementStatus PLACED' '$$second setPlacementStatus PLACED' \
	  'set place [$$first getLocation]' 'set orient [$$first getOrient]' \
	  '$$first setLocation {*}[$$second getLocation]' '$$first setOrient [$$second getOrient]' \
	  '$$second setLocation {*}$$place' '$$second setOrient $$orient' \
	  'write_db $(PINOUT_FAULT)/swapped.odb' > $(PINOUT_FAULT)/swap.tcl
	$(HANDOFF_OPENROAD) $(PINOUT_FAULT)/swap.tcl > $(PINOUT_FAULT)/swap.log 2>&1
	if PINOUT_ODB=$(PINOUT_FAULT)/swapped.odb PINOUT_SDC_DIR=$(HANDOFF_DIR) PINOUT_FILE=$(PINOUT_FAULT)/pinout.rst \
	  PINOUT_RUN=swapped $(HANDOFF_OPENROAD) scripts/pinout.tcl > $(PINOUT_FAULT)/pinout.log 2>&1; then \
	  echo "FAIL the pinout check passed on swapped pads"; exit 1; fi
	grep '^FAIL' $(PINOUT_FAULT)/pinout.log
