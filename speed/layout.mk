# Release 1.3: release 1.2's RTL at 1,200 MHz, synthesized and laid out anew
# with the stages of flow/, release 1.2's floorplan stage and a clock tree
# stage of its own, inside release 1.2's outline and pins. The stages run in
# a make of their own on $(SPEED_DIR), with release 1.3's constraints, so
# that the databases of the releases before stay as they are.

SPEED_PNR := $(SPEED_DIR)/pnr
SPEED_CONFIG := signoff/palmela_ofe_speed.toml
SPEED_SDC_DIR := constraints/speed
SPEED_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SPEED_SRC)/design.json 2>/dev/null)
SPEED_STAGE_SCRIPTS ?= STAGE_SCRIPT_1_floorplan=flow/gating/1_floorplan.tcl \
  STAGE_INPUTS_1_floorplan="flow/1_floorplan.tcl $(GATING_PIN_DEF)" STAGE_SCRIPT_5_cts=flow/speed/5_cts.tcl \
  STAGE_INPUTS_5_cts=flow/gating/5_cts.tcl
SPEED_MAKE = FLOW_PIN_DEF=$(GATING_PIN_DEF) FLOW_SDC_LAYOUT=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc \
  FLOW_SDC_FUNC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc FLOW_SDC_SHIFT=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc \
  $(MAKE) --no-print-directory BUILD=$(SPEED_DIR) RTL_FILES="$(SPEED_RTL_FILES)" \
  LAYOUT_SDC=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc SDC_FILES="$(wildcard constraints/*.sdc $(SPEED_SDC_DIR)/*.sdc)" \
  $(SPEED_STAGE_SCRIPTS) MORE_VIEWS= ECO_SRC=$(ECO_SRC) GATING_SRC=$(GATING_SRC) SPEED_SRC=$(SPEED_SRC)

.PHONY: speed-synth speed-place speed-cts speed-groute speed-layout speed-gds speed-views speed-signoff-steps

speed-synth: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) synth
speed-place: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) place
speed-cts: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) cts
speed-groute: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) groute
speed-layout: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) finish
speed-gds: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) gds
speed-views: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) views VIEW_LAYOUT=$(SPEED_PNR)

# Sources and bench of release 1.3, on its copy
ci-signoff-speed: $(SPEED_SRC)/design.json
	signoff run $(SPEED_CONFIG) --only design,bench --out $(BUILD)/signoff/speed_function
.PHONY: ci-signoff-speed

# Sign-off of release 1.3 and the own checks on its layout, as for release
# 1.2, with the stall path report and the workload on the final netlist at
# release 1.3's clock and constraints.
SPEED_CHECKS := $(LAYOUT_CHECKS) macro-clocks stall-report gatesim-final formal-row-level
SPEED_CHECK_VARS = SCAN_TRACE_OPTIONS=--gated-macros STALL_SPEF=$(BUILD)/signoff/palmela_ofe_speed/parasitics/SS.spef \
  STALL_SDC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc STALL_SHIFT_SDC=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc \
  GATESIM_FINAL_DESIGN=$(SPEED_SRC)/design.json GATESIM_FINAL_BENCH=$(SPEED_SRC)/tb/ofe_tb.sv
speed-signoff-steps: $(SPEED_SRC)/design.json
	$(SPEED_MAKE) signoff-steps SIGNOFF_CONFIG=$(SPEED_CONFIG) SIGNOFF_STEPS=$(SPEED_DIR)/signoff_steps \
	  SIGNOFF_CHECKS="$(SPEED_CHECKS)" $(SPEED_CHECK_VARS)

# The own checks alone, for work between layouts; each runs whatever the ones
# before it gave, and the target fails if any failed. SPEED_OWN_CHECKS picks
# some of them.
SPEED_OWN_CHECKS ?= $(SPEED_CHECKS)
speed-own-checks: $(SPEED_SRC)/design.json
	@failed=""; for step in $(SPEED_OWN_CHECKS); do \
	  $(SPEED_MAKE) $$step SCAN_NETLIST=$(SPEED_PNR)/8_finish.v XCHECK_NETLIST=$(SPEED_PNR)/8_finish.v $(SPEED_CHECK_VARS) \
	    || failed="$$failed $$step"; \
	done; test -z "$$failed" || { echo "speed-own-checks failed:$$failed"; exit 1; }
.PHONY: speed-own-checks

# Endpoints by class and slack at SS (setup) and FF (hold) on sign-off's
# parasitics of the final layout, and the picture with the cells of the worst
# setup paths and the copied clock gates marked
SPEED_TIMING := $(SPEED_PNR)/timing
SPEED_SIGNOFF_SPEF := $(BUILD)/signoff/palmela_ofe_speed/parasitics
speed-timing: $(SPEED_PNR)/8_finish.def
	@mkdir -p $(SPEED_TIMING)
	@for check in "SS setup" "FF hold"; do set -- $$check; \
	  TIMING_LAYOUT=$< TIMING_SPEF=$(SPEED_SIGNOFF_SPEF)/$$1.spef TIMING_SDC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc \
	  TIMING_CORNER=$$1 TIMING_CHECK=$$2 TIMING_LIMIT=25 TIMING_OUT=$(SPEED_TIMING)/$$2_$$1.tsv \
	    $(PNR) scripts/timing_classes.tcl > $(SPEED_TIMING)/$$2_$$1.log 2>&1 || { tail -5 $(SPEED_TIMING)/$$2_$$1.log; exit 1; }; \
	  grep -h 'endpoints timed\|worst slack' $(SPEED_TIMING)/$$2_$$1.log; \
	  python3 scripts/timing_classes.py $(SPEED_TIMING)/$$2_$$1.tsv || exit 1; \
	done
$(SPEED_PNR)/layout_1v3.png: $(SPEED_PNR)/8_finish.def flow/speed/picture.tcl scripts/critical_cells.py
	python3 scripts/critical_cells.py $(SPEED_TIMING)/setup_SS.rpt --out $(SPEED_TIMING)/critical.txt
	PICTURE_DEF=$< PICTURE_MARKED=$(SPEED_TIMING)/critical.txt PICTURE_PNG=$(abspath $@) $(VIEWER) flow/speed/picture.tcl \
	  > $(SPEED_PNR)/logs/picture_1v3.log 2>&1 || { tail -20 $(SPEED_PNR)/logs/picture_1v3.log; exit 1; }
speed-picture: $(SPEED_PNR)/layout_1v3.png
.PHONY: speed-timing speed-picture
