# palmela_ofe: synthesis to GDS
SHELL := /bin/bash

include tools/tools.mk
include eco/source.mk
include gating/source.mk
include speed/source.mk
include metal/source.mk

TOP := palmela_ofe
THREADS ?= 4
# The layout stages run at one thread count, since their results repeat
# exactly only at a fixed count.
LAYOUT_THREADS ?= 12
SYNTH_EFFORT ?= medium
# The flow scripts of the installation hold the kit's platform files.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(TOP).v
MACROS := fakeram7_256x256 fakeram_256x128

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

SDC_FILES ?= $(wildcard constraints/*.sdc)
# Constraints that synthesis reads
LAYOUT_SDC ?= constraints/$(TOP)_layout.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_HOOKS)

export PLATFORM_DIR
export FLOW_THREADS := $(LAYOUT_THREADS)
export FLOW_BUILD := $(PNR_DIR)
export FLOW_NETLIST := $(NETLIST)

.PHONY: all synth floorplan power scan place cts groute route eco finish gds views pictures ci-flow check-floorplan own-checks power-sources ir-drop clean FORCE
.SECONDARY:

all: gds views

# Each stage depends on a stamp that holds the hashes of its inputs and is
# rewritten only when one of them changes, so dates alone redo nothing.
define hashed
$(STAMPS)/$(1).sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

synth_inputs = tools/synth.tcl $(RTL_FILES) $(SDC_FILES)
$(eval $(call hashed,synth,$$(synth_inputs)))

$(NETLIST): $(STAMPS)/synth.sha256
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and RTL_FILES is empty"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) MACRO_NAMES="$(MACROS)" \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(LAYOUT_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_DIR)/stages $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

STAGES := 1_floorplan 2_power 3_scan_swap 4_place 5_cts 6_global_route 7_detailed_route 7_eco 8_finish
previous = $(if $(filter 1_floorplan,$(1)),$(NETLIST),$(PNR_DIR)/$(word $(shell expr $(words $(shell echo $(STAGES) | sed 's/ $(1).*//')) + 0),$(STAGES)).odb)

# A release may run its own script for a stage (STAGE_SCRIPT_<stage>), with
# more inputs (STAGE_INPUTS_<stage>).
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)
define stage
$(eval $(call hashed,$(1),$(call stage_script,$(1)) $(STAGE_INPUTS_$(1)) $(FLOW_COMMON) $(SDC_FILES) $(call previous,$(1)),$(call previous,$(1))))
$(PNR_DIR)/$(1).odb: $(STAMPS)/$(1).sha256 | $(call previous,$(1))
	@mkdir -p $(PNR_DIR)/logs
	$(PNR) $(call stage_script,$(1)) > $(PNR_DIR)/logs/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/logs/$(1).log; exit 1; }
endef
$(foreach name,$(STAGES),$(eval $(call stage,$(name))))

# Netlist of a layout stage, for the equivalence check and gate-level simulation
$(PNR_DIR)/%.v: $(PNR_DIR)/%.odb flow/netlist.tcl
	NETLIST_STAGE=$* $(PNR) flow/netlist.tcl > $(PNR_DIR)/logs/netlist_$*.log 2>&1 || { tail -20 $(PNR_DIR)/logs/netlist_$*.log; exit 1; }

synth: $(NETLIST)
floorplan: $(PNR_DIR)/1_floorplan.odb
power: $(PNR_DIR)/2_power.odb
scan: $(PNR_DIR)/3_scan_swap.odb
place: $(PNR_DIR)/4_place.odb
cts: $(PNR_DIR)/5_cts.odb
groute: $(PNR_DIR)/6_global_route.odb
route: $(PNR_DIR)/7_detailed_route.odb
eco: $(PNR_DIR)/7_eco.odb
finish: $(PNR_DIR)/8_finish.odb

# GDS
GDS := $(PNR_DIR)/$(TOP).gds
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call hashed,gds,flow/merge_gds.py $(PNR_DIR)/8_finish.odb,$(PNR_DIR)/8_finish.odb))
$(GDS): $(STAMPS)/gds.sha256 | $(PNR_DIR)/8_finish.odb
	$(GDS_MERGE) -rd source=$(PNR_DIR)/8_finish.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }
gds: $(GDS)

# Views for the top level, from the finished layout in VIEW_LAYOUT: one corner
# and one mode a session, since with several corners loaded the fast model
# takes the slow clock-to-output. The SPEF comes from OpenROAD's extractor on
# the DEF, the same as sign-off's.
VIEW_LAYOUT ?= $(PNR_DIR)
VIEW_DIR ?= $(VIEW_LAYOUT)/views
VIEW_CORNERS := SS TT FF
VIEW_MODEL_CORNERS := SS FF
VIEW_MODES := func shift
VIEW_EXTRACT := openroad -exit -no_init
VIEW_ENV = FLOW_BUILD=$(VIEW_LAYOUT) VIEW_LAYOUT=$(VIEW_LAYOUT) VIEW_DIR=$(VIEW_DIR)
VIEW_INPUTS = flow/9_views.tcl $(FLOW_COMMON) $(SDC_FILES) $(VIEW_LAYOUT)/8_finish.odb $(VIEW_LAYOUT)/8_finish.def
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_MODEL_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
VIEW_REPORTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/reports/timing_$(mode)_$(corner).rpt))
VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_SPEFS) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc) $(VIEW_LIBS) $(VIEW_REPORTS)

# Port arcs that the Liberty check compares with flat timing, as port:clock port,
# and the output load that the SDC sets
LIBERTY_ARCS := feat_valid:clk_core feat_data[5]:clk_core flow_ready:clk_core gyro_data[3]:clk_fab \
  feat_ready:clk_core flow_valid:clk_core flow_data[30]:clk_core status_err[3]:clk_core
LIBERTY_LOAD := 5
LIBERTY_CHECKS := $(foreach corner,$(VIEW_MODEL_CORNERS),$(VIEW_DIR)/reports/liberty_$(corner).txt)

$(VIEW_DIR)/inputs.sha256: FORCE | $(VIEW_LAYOUT)/8_finish.odb
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_SPEFS) &: $(VIEW_DIR)/inputs.sha256
	VIEW_CORNER=SS VIEW_MODE=extract $(VIEW_ENV) $(VIEW_EXTRACT) flow/9_views.tcl > $(VIEW_DIR)/logs/extract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/extract.log; exit 1; }

$(VIEW_DIR)/reports/timing_%.rpt: $(VIEW_DIR)/inputs.sha256 $(VIEW_SPEFS)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEW_ENV) $(PNR) flow/9_views.tcl \
	  > $(VIEW_DIR)/logs/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/logs/$*.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/inputs.sha256 $(VIEW_DIR)/$(TOP)_%.spef
	VIEW_MODE=model VIEW_CORNER=$* $(VIEW_ENV) $(PNR) flow/9_views.tcl > $(VIEW_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/model_$*.log; exit 1; }

# Written by the SS sessions of each mode
$(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_func.sdc: $(VIEW_DIR)/reports/timing_func_SS.rpt
	@test -f $@ || { echo "$@ was not written, see $(VIEW_DIR)/logs/func_SS.log"; exit 1; }
$(VIEW_DIR)/$(TOP)_shift.sdc: $(VIEW_DIR)/reports/timing_shift_SS.rpt
	@test -f $@ || { echo "$@ was not written, see $(VIEW_DIR)/logs/shift_SS.log"; exit 1; }

$(VIEW_DIR)/$(TOP).gds: $(VIEW_LAYOUT)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Liberty model against flat timing of the same layout and parasitics
$(VIEW_DIR)/reports/liberty_%.txt: $(VIEW_DIR)/$(TOP)_%.lib scripts/liberty_arcs.tcl scripts/check_liberty.py
	ARC_CORNER=$* ARC_LAYOUT=$(VIEW_LAYOUT) ARC_SPEF=$(VIEW_DIR)/$(TOP)_$*.spef ARC_SDC=$(VIEW_DIR)/$(TOP)_func_model_$*.sdc \
	ARC_TABLE=$(VIEW_DIR)/reports/arcs_$*.tsv ARC_PORTS="$(LIBERTY_ARCS)" FLOW_BUILD=$(VIEW_LAYOUT) \
	  $(PNR) scripts/liberty_arcs.tcl > $(VIEW_DIR)/logs/arcs_$*.log 2>&1 || { tail -20 $(VIEW_DIR)/logs/arcs_$*.log; exit 1; }
	python3 scripts/check_liberty.py --lib $< --timed $(VIEW_DIR)/reports/arcs_$*.tsv --load $(LIBERTY_LOAD) > $@.new; \
	  status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# The release layouts' views follow release 1.0's
MORE_VIEWS ?= eco-views gating-views speed-views spare-views metal-views
views: $(VIEW_FILES) $(LIBERTY_CHECKS)
	@ls -l $(VIEW_FILES)
ifeq ($(VIEW_LAYOUT),$(PNR_DIR))
ifneq ($(MORE_VIEWS),)
	$(MAKE) --no-print-directory $(MORE_VIEWS)
endif
endif

# Pictures of the placed and the finished layout
$(PNR_DIR)/%.png: $(PNR_DIR)/%.odb flow/picture.tcl $(FLOW_COMMON)
	PICTURE_DEF=$(PNR_DIR)/$*.def PICTURE_PNG=$(abspath $@) $(VIEWER) flow/picture.tcl > $(PNR_DIR)/logs/picture_$*.log 2>&1
# Small picture of the placement (cell density, macros, keep-out, pins) and
# the map of global-route overflow
$(PNR_DIR)/placed_small.png: $(PNR_DIR)/4_place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(PNR_DIR)/4_place.def $@ --lef $(LEFS)
$(PNR_DIR)/congestion.png: $(PNR_DIR)/6_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(PNR_DIR)/6_congestion.rpt $(PNR_DIR)/5_cts.def $@ --lef $(LEFS)
pictures: $(PNR_DIR)/4_place.png $(PNR_DIR)/8_finish.png $(PNR_DIR)/placed_small.png $(PNR_DIR)/congestion.png

# Feed points of the bumps for sign-off, and the static drop from them after the tree
power-sources: $(PNR_DIR)/2_power.odb
	python3 scripts/power_sources.py --vsrc $(PNR_DIR)/bumps $(PNR_DIR)/2_power.def > $(PNR_DIR)/power_sources.toml

ir-drop: power-sources $(PNR_DIR)/5_cts.odb
	IR_STAGE=5_cts $(PNR) flow/ir_drop.tcl > $(PNR_DIR)/logs/ir_drop.log 2>&1 || { tail -20 $(PNR_DIR)/logs/ir_drop.log; exit 1; }
	grep -A9 'IR report' $(PNR_DIR)/logs/ir_drop.log

# Synthesis through placement, held to the constraints and the floorplan
check-floorplan: $(PNR_DIR)/4_place.odb
	python3 scripts/check_floorplan.py $(PNR_DIR)/4_place.def

ci-flow: $(PNR_DIR)/4_place.odb
	CHECK_MODE=layout $(PNR) flow/ci_checks.tcl > $(PNR_DIR)/logs/ci_layout.log 2>&1 || { tail -30 $(PNR_DIR)/logs/ci_layout.log; exit 1; }
	CHECK_MODE=func $(PNR) flow/ci_checks.tcl > $(PNR_DIR)/logs/ci_func.log 2>&1 || { tail -30 $(PNR_DIR)/logs/ci_func.log; exit 1; }
	CHECK_MODE=shift $(PNR) flow/ci_checks.tcl > $(PNR_DIR)/logs/ci_shift.log 2>&1 || { tail -30 $(PNR_DIR)/logs/ci_shift.log; exit 1; }
	python3 scripts/check_floorplan.py $(PNR_DIR)/4_place.def

# Own checks of the final layout: core clock skew, SLVT share, floorplan and
# utilization, and the scan chains traced through the layout's nets. Each fails
# on a crash or a missing input as on a miss.
OWN_LAYOUT ?= $(PNR_DIR)/8_finish.def
OWN_LOGS ?= $(PNR_DIR)/logs
OWN_NEEDS_LAYOUT = @test -f $(OWN_LAYOUT) || { echo "$@: no layout at $(OWN_LAYOUT): FAIL"; exit 1; }

check-skew:
	$(OWN_NEEDS_LAYOUT)
	@mkdir -p $(OWN_LOGS)
	@rm -f $(OWN_LOGS)/own_skew.txt
	@SKEW_LAYOUT=$(OWN_LAYOUT) SKEW_SPEF=$(basename $(OWN_LAYOUT)).spef SKEW_REPORT=$(OWN_LOGS)/own_skew.txt $(PNR) scripts/check_skew.tcl > $(OWN_LOGS)/own_skew.log 2>&1; \
	  status=$$?; cat $(OWN_LOGS)/own_skew.txt 2>/dev/null || tail -20 $(OWN_LOGS)/own_skew.log; \
	  test $$status -eq 0 && grep -q '^core clock skew: .*: PASS$$' $(OWN_LOGS)/own_skew.txt \
	  || { echo "core clock skew: exit $$status, see $(OWN_LOGS)/own_skew.log: FAIL"; exit 1; }

check-vt-mix:
	$(OWN_NEEDS_LAYOUT)
	python3 scripts/check_vt_mix.py $(OWN_LAYOUT)

check-final:
	$(OWN_NEEDS_LAYOUT)
	python3 scripts/check_floorplan.py --only floorplan $(OWN_LAYOUT)

SCAN_TRACE_OPTIONS ?=
scan-trace:
	$(OWN_NEEDS_LAYOUT)
	python3 scripts/check_floorplan.py --only scan $(SCAN_TRACE_OPTIONS) $(OWN_LAYOUT)

# Arrival and slew at each SRAM clock pin, one corner a session
MACRO_CLOCK_CORNERS := SS TT FF
macro-clocks:
	$(OWN_NEEDS_LAYOUT)
	@mkdir -p $(OWN_LOGS)
	@for corner in $(MACRO_CLOCK_CORNERS); do \
	  log=$(OWN_LOGS)/macro_clocks_$$corner.log; \
	  MACRO_CLOCK_LAYOUT=$(OWN_LAYOUT) MACRO_CLOCK_SPEF=$(basename $(OWN_LAYOUT)).spef MACRO_CLOCK_CORNER=$$corner \
	    $(PNR) scripts/macro_clocks.tcl > $$log 2>&1; status=$$?; \
	  grep -A12 '^macro clocks at' $$log || tail -20 $$log; \
	  test $$status -eq 0 && grep -q "^macro clocks at $$corner: [1-9]" $$log || { echo "macro clocks at $$corner: exit $$status, see $$log: FAIL"; exit 1; }; \
	done

own-checks:
	@failed=0; for step in check-skew check-vt-mix; do $(MAKE) --no-print-directory $$step || failed=1; done; exit $$failed

.PHONY: check-skew check-vt-mix check-final scan-trace macro-clocks

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(STAMPS)

include tools/verify.mk
include tests/unit/macro_gate.mk
include tests/formal/formal.mk
include tests/formal/row_level.mk

# Landing check: sources and bench, the flow through placement, equivalence of
# its netlist, the early sign-off and the floorplan. Each step's verdict is
# counted, and the last line says how many passed.
SIGNOFF_CONFIG := signoff/palmela_ofe.toml
CI_STEPS := ci-signoff-function ci-flow equiv ci-signoff-early ci-signoff-eco ci-signoff-gating ci-signoff-speed released-check-test unit-macro-gate unit-macro-gate-broken unit-macro-hold formal-slot-close formal-row-level spare-check-test spare-spec \
  ci-signoff-metal metal-crop-check formal-center-pivot mask-check-test metal-spare-check-test
CI_LOG := $(BUILD)/ci

ci-signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

ci-signoff-early: $(PNR_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/4_place.def --out $(BUILD)/signoff/early

# Sources and bench of the release 1.1 ECO, on the patched copy
ci-signoff-eco: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only design,bench --out $(BUILD)/signoff/eco_function

# Sources and bench of release 1.2, on its copy
ci-signoff-gating: $(GATING_SRC)/design.json
	signoff run $(GATING_CONFIG) --only design,bench --out $(BUILD)/signoff/gating_function

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) 2>&1 | tee $(CI_LOG)/$$step.log; test $${PIPESTATUS[0]} -eq 0; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off: the layouts of every release from a clean checkout (1.0,
# the 1.1 ECO on it, 1.2, 1.3, the spares of 1.4 on 1.3 and the metal change
# of 1.4.1 on 1.4), the released check of the files that the releases before
# were signed off with (signoff/released.sha256), then each release's sign-off
# step. make signoff runs the command only on the newest release and the
# project's own checks alone (SIGNOFF_COMMAND=0) on the others, and make
# signoff-all runs the command on every release. The steps go SIGNOFF_JOBS at
# a time at SIGNOFF_THREADS each, newest first, with their logs, times and
# peak memory (scripts/memory_peak.py) in $(BUILD)/signoff_logs. A run of the
# command holds up to 8 GB and its tools more, and three side by side were
# stopped by the out-of-memory killer on the 48 GiB machine, so two go at once.
SIGNOFF_THREADS ?= 5
SIGNOFF_JOBS ?= 2
SIGNOFF_LOGS := $(BUILD)/signoff_logs
RELEASED := signoff/released.sha256

# Release 1.4.1 is left out until metal/layout.mk sets METAL_RELEASE := 1
# beside metal-gds and metal-signoff-steps, so that make -n signoff works
# before those targets exist.
METAL_RELEASE ?= 0
RELEASES = $(strip 1.0 1.1 1.2 1.3 1.4 $(if $(filter 1,$(METAL_RELEASE)),1.4.1))

RELEASE_GDS_1.0 := gds
RELEASE_GDS_1.1 := eco-gds
RELEASE_GDS_1.2 := gating-gds
RELEASE_GDS_1.3 := speed-gds
RELEASE_GDS_1.4 := spare-gds
RELEASE_GDS_1.4.1 := metal-gds
RELEASE_STEP_1.0 := signoff-steps
RELEASE_STEP_1.1 := eco-signoff-steps
RELEASE_STEP_1.2 := gating-signoff-steps
RELEASE_STEP_1.3 := speed-signoff-steps
RELEASE_STEP_1.4 := spare-signoff-steps
RELEASE_STEP_1.4.1 := metal-signoff-steps
RELEASE_SUMMARY_1.0 = $(SIGNOFF_STEPS)/summary.txt
RELEASE_SUMMARY_1.1 = $(BUILD)/eco/signoff_steps/summary.txt
RELEASE_SUMMARY_1.2 = $(GATING_DIR)/signoff_steps/summary.txt
RELEASE_SUMMARY_1.3 = $(SPEED_DIR)/signoff_steps/summary.txt
RELEASE_SUMMARY_1.4 = $(SPARE_DIR)/signoff_steps/summary.txt
RELEASE_SUMMARY_1.4.1 = $(METAL_DIR)/signoff_steps/summary.txt

# The steps start through STEP_MAKE, not $(MAKE), so that make -n lists them
# without running them and writing into $(SIGNOFF_LOGS). Each step is tried
# with make -n first, so that a missing one fails before hours of layouts.
STEP_MAKE = $(MAKE) --no-print-directory
COMMAND_STEPS = $(foreach release,$(COMMAND_RELEASES),$(RELEASE_STEP_$(release)))
OWN_STEPS = $(foreach release,$(filter-out $(COMMAND_RELEASES),$(RELEASES)),$(RELEASE_STEP_$(release)))
signoff: COMMAND_RELEASES = $(lastword $(RELEASES))
signoff-all: COMMAND_RELEASES = $(RELEASES)
signoff signoff-all:
	@for step in $(COMMAND_STEPS) $(OWN_STEPS); do \
	  $(STEP_MAKE) -n $$step > /dev/null 2>&1 || { echo "$$step: make -n fails, so nothing was started: FAIL"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j2 $(foreach release,$(RELEASES),$(RELEASE_GDS_$(release)))
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@python3 scripts/check_released.py --build $(BUILD) $(RELEASED) 2>&1 | tee $(SIGNOFF_LOGS)/released.log; \
	  echo $${PIPESTATUS[0]} > $(SIGNOFF_LOGS)/released.status
	@printf '%s %s\n' $(foreach step,$(COMMAND_STEPS),$(step) 1) $(foreach step,$(OWN_STEPS),$(step) 0) | \
	  xargs -P $(SIGNOFF_JOBS) -L 1 sh -c 'step=$$1; log=$(SIGNOFF_LOGS)/$$1; start=$$(date +%s); \
	   echo "== $$step (SIGNOFF_COMMAND=$$2), log $$log.log, started $$(date +%T)"; \
	   $(STEP_MAKE) $$step THREADS=$(SIGNOFF_THREADS) SIGNOFF_COMMAND=$$2 > $$log.log 2>&1 & pid=$$!; \
	   python3 scripts/memory_peak.py --pid $$pid --out $$log.memory & \
	   wait $$pid; echo $$? > $$log.status; echo "$$(( $$(date +%s) - start )) s" > $$log.time; \
	   echo "== $$step ended $$(date +%T) after $$(cat $$log.time), exit $$(cat $$log.status)"' step
	@status=0; for step in released $(COMMAND_STEPS) $(OWN_STEPS); do \
	  test "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 || status=1; \
	done; \
	echo "released files: $$(tail -1 $(SIGNOFF_LOGS)/released.log 2>/dev/null || echo no result)"; \
	$(foreach release,$(RELEASES),echo "release $(release), \
	  $(if $(filter $(release),$(COMMAND_RELEASES)),command and own checks,own checks only): \
	  $$(tail -1 $(RELEASE_SUMMARY_$(release)) 2>/dev/null || echo no summary)";) \
	for step in $(COMMAND_STEPS) $(OWN_STEPS); do \
	  time=$$(cat $(SIGNOFF_LOGS)/$$step.time 2>/dev/null || echo no time); \
	  echo "$$step: $$time, $$(head -1 $(SIGNOFF_LOGS)/$$step.memory 2>/dev/null || echo no memory figure)"; \
	done; \
	echo "sign-off command on $(COMMAND_RELEASES); own checks only on $(or $(filter-out $(COMMAND_RELEASES),$(RELEASES)),none)"; \
	exit $$status
.PHONY: signoff-all

# The released check on a sample release: it passes on the sample as it is
# and fails on each broken copy below, each time with the message named.
RELEASED_CASES := tests/cases/released
RELEASED_TEST := $(BUILD)/released_test
released_fails = if python3 scripts/check_released.py $(3) > $(RELEASED_TEST)/$(1).log 2>&1; then \
	  cat $(RELEASED_TEST)/$(1).log; echo "released-check-test: $(1) passed: FAIL"; exit 1; fi; \
	grep -qF -- '$(2)' $(RELEASED_TEST)/$(1).log || { cat $(RELEASED_TEST)/$(1).log; \
	  echo "released-check-test: $(1) failed without '$(2)': FAIL"; exit 1; }; \
	echo "released-check-test: $(1) fails: $$(grep -F -- '$(2)' $(RELEASED_TEST)/$(1).log | head -1)"
released_copy = rm -rf $(RELEASED_TEST)/$(1) && cp -r $(RELEASED_CASES) $(RELEASED_TEST)/$(1)
RELEASED_GIT = git -C $(RELEASED_TEST)/git -c user.name=released-check-test -c user.email=released-check-test@localhost \
  -c commit.gpgsign=false
released-check-test:
	@rm -rf $(RELEASED_TEST) && mkdir -p $(RELEASED_TEST)
	python3 scripts/check_released.py --root $(RELEASED_CASES) --build $(RELEASED_CASES)/build $(RELEASED_CASES)/released.sha256

	@$(call released_copy,def) && sed -i 's/sample/samplf/' $(RELEASED_TEST)/def/build/pnr/8_finish.def
	@$(call released_fails,def,against 0bc69c7f2c8e2119... (record.rst): FAIL,--root $(RELEASED_TEST)/def --build $(RELEASED_TEST)/def/build $(RELEASED_CASES)/released.sha256)
	@$(call released_fails,record,record.rst gives no prefix fbc69c7f,--root $(RELEASED_CASES) --build $(RELEASED_CASES)/build $(RELEASED_CASES)/wrong_record.sha256)
	@$(call released_copy,config) && sed -i 's/name = "sample"/name = "sampl"/' $(RELEASED_TEST)/config/sample.toml
	@$(call released_fails,config,against 48f3f5254bd386d6... (record.rst): FAIL,--root $(RELEASED_TEST)/config --build $(RELEASED_TEST)/config/build $(RELEASED_CASES)/released.sha256)
	@$(call released_copy,source) && echo 'set_load 0.001 [all_outputs]' > $(RELEASED_TEST)/source/constraints/sample_load.sdc \
	  && echo 'source constraints/sample_load.sdc' >> $(RELEASED_TEST)/source/constraints/sample_clocks.sdc \
	  && new=$$(sha256sum $(RELEASED_TEST)/source/constraints/sample_clocks.sdc | cut -c1-64) \
	  && echo "sourcing clocks $${new:0:8}..." >> $(RELEASED_TEST)/source/record.rst \
	  && sed "/sample_clocks.sdc/s/[0-9a-f]\{64\}/$$new/" $(RELEASED_CASES)/released.sha256 > $(RELEASED_TEST)/source.sha256
	@$(call released_fails,source,reads constraints/sample_load.sdc$(comma) which has no row,--root $(RELEASED_TEST)/source --build $(RELEASED_TEST)/source/build $(RELEASED_TEST)/source.sha256)
	@$(call released_copy,tcl) && echo 'source [file join constraints sample_load.sdc]' >> $(RELEASED_TEST)/tcl/constraints/sample_func.sdc
	@$(call released_fails,tcl,unparsed source line,--root $(RELEASED_TEST)/tcl --build $(RELEASED_TEST)/tcl/build $(RELEASED_CASES)/released.sha256)
	@$(call released_copy,missing) && rm $(RELEASED_TEST)/missing/build/src/design.json
	@$(call released_fails,missing,no file $(RELEASED_TEST)/missing/build/src/design.json,--root $(RELEASED_TEST)/missing --build $(RELEASED_TEST)/missing/build $(RELEASED_CASES)/released.sha256)
	@sed '0,/^x.0  config/s/^x.0  config/x.0/' $(RELEASED_CASES)/released.sha256 > $(RELEASED_TEST)/unparsed.sha256
	@$(call released_fails,unparsed,unparsed.sha256:3: unparsed line,--root $(RELEASED_CASES) --build $(RELEASED_CASES)/build $(RELEASED_TEST)/unparsed.sha256)

	@$(call released_copy,git) && $(RELEASED_GIT) init -q && $(RELEASED_GIT) add . && $(RELEASED_GIT) commit -q -m sample
	python3 scripts/check_released.py --root $(RELEASED_TEST)/git --build $(RELEASED_TEST)/git/build $(RELEASED_CASES)/git.sha256
	@sed -i 's/cells = 10/cells = 11/' $(RELEASED_TEST)/git/sample_limits.toml && $(RELEASED_GIT) commit -q -a -m changed \
	  && $(RELEASED_GIT) show HEAD~1:sample_limits.toml > $(RELEASED_TEST)/git/sample_limits.toml
	@$(call released_fails,commit,HEAD:sample_limits.toml has sha256,--root $(RELEASED_TEST)/git --build $(RELEASED_TEST)/git/build $(RELEASED_CASES)/git.sha256)
	@$(call released_fails,nogit,cannot read HEAD:sample.toml from git,--root $(RELEASED_TEST)/def --build $(RELEASED_TEST)/def/build $(RELEASED_CASES)/git.sha256)
	@echo "released-check-test: the sample passes, and a changed DEF, a wrong record, a changed configuration, a sourced SDC without a row, a source line that names no plain file, a missing file, an unparsed row, a value that its commit does not give and a table read without git fail: PASS"
.PHONY: released-check-test

# Every step runs whatever the ones before it gave, and the summary at the end
# fails the target unless all passed. A check passes on exit 0 alone, and the
# command only on exit 0 with the verdict PASS: OPEN (every miss is on the
# pending list) is shown as such and fails the target too, since the design is
# not signed off then.
SIGNOFF_RUN ?= signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
LAYOUT_CHECKS := check-skew check-vt-mix check-final scan-trace scan-sim xcheck
SIGNOFF_CHECKS ?= $(LAYOUT_CHECKS) formal-slot-close
SIGNOFF_STEPS ?= $(BUILD)/signoff_steps
SIGNOFF_NETLIST ?= $(PNR_DIR)/8_finish.v

# SIGNOFF_COMMAND=0 leaves out the command, and with it stall-report, which
# reads the parasitics that the command extracts and has none on a clean build
SIGNOFF_COMMAND ?= 1
COMMAND_OUTPUT_CHECKS := stall-report
STEP_CHECKS = $(if $(filter 0,$(SIGNOFF_COMMAND)),$(filter-out $(COMMAND_OUTPUT_CHECKS),$(SIGNOFF_CHECKS)),$(SIGNOFF_CHECKS))

signoff-steps:
	@rm -rf $(SIGNOFF_STEPS) && mkdir -p $(SIGNOFF_STEPS)
ifeq ($(SIGNOFF_COMMAND),0)
	@echo "== signoff-run left out (SIGNOFF_COMMAND=0)"
else
	$(SIGNOFF_RUN) 2>&1 | tee $(SIGNOFF_STEPS)/signoff-run.log; echo $${PIPESTATUS[0]} > $(SIGNOFF_STEPS)/signoff-run.status
endif
	@mkdir -p $(SIGNOFF_STEPS); for step in $(STEP_CHECKS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step SCAN_NETLIST=$(SIGNOFF_NETLIST) XCHECK_NETLIST=$(SIGNOFF_NETLIST) 2>&1 | tee $(SIGNOFF_STEPS)/$$step.log; \
	  echo $${PIPESTATUS[0]} > $(SIGNOFF_STEPS)/$$step.status; \
	done
	@echo "== summary"; failed=0; \
	if [ "$(SIGNOFF_COMMAND)" = 0 ]; then \
	  total=$(words $(STEP_CHECKS)); counted="own checks failed, command left out (SIGNOFF_COMMAND=0)"; \
	  printf '%-13s SKIP  left out, SIGNOFF_COMMAND=0\n' signoff-run; \
	  for step in $(filter $(COMMAND_OUTPUT_CHECKS),$(SIGNOFF_CHECKS)); do \
	    printf '%-13s SKIP  left out with the command, whose parasitics it reads\n' $$step; \
	    counted="$$counted, $$step left out with it"; \
	  done; \
	else \
	  total=$(words signoff-run $(STEP_CHECKS)); counted="steps failed"; \
	  status=$$(cat $(SIGNOFF_STEPS)/signoff-run.status 2>/dev/null); \
	  verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_STEPS)/signoff-run.log 2>/dev/null | tail -1 | cut -d' ' -f2); \
	  case "$$status $$verdict" in "0 PASS") result=PASS;; "0 OPEN") result=OPEN; failed=$$((failed + 1));; *) result=FAIL; failed=$$((failed + 1));; esac; \
	  printf '%-13s %s  verdict %s, exit %s\n' signoff-run $$result "$${verdict:-missing}" "$${status:-missing}"; \
	fi; \
	for step in $(STEP_CHECKS); do \
	  status=$$(cat $(SIGNOFF_STEPS)/$$step.status 2>/dev/null); \
	  if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-13s %s  exit %s\n' $$step $$result "$${status:-missing}"; \
	done; \
	echo "$$failed of $$total $$counted ($(SIGNOFF_CONFIG))" | tee $(SIGNOFF_STEPS)/summary.txt; \
	test $$failed -eq 0
.PHONY: signoff-steps
.PHONY: signoff ci ci-signoff-function ci-signoff-early ci-signoff-eco

# Stall path of the sequencer on the final layout at the slow corner, and the
# exceptions of both modes, none of which may reach it. STALL_SDC names the
# functional constraints, so a test case can put an exception in.
STALL_LAYOUT ?= $(PNR_DIR)/8_finish.odb
STALL_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
STALL_SDC ?= constraints/$(TOP)_func.sdc
STALL_SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
STALL_REPORT ?= $(PNR_DIR)/stall_report.txt
stall-report:
	@mkdir -p $(dir $(STALL_REPORT))
	@rm -f $(STALL_REPORT)
	@FLOW_BUILD=$(dir $(STALL_REPORT)) STALL_LAYOUT=$(STALL_LAYOUT) STALL_SPEF=$(STALL_SPEF) STALL_SDC=$(STALL_SDC) \
	  STALL_SHIFT_SDC=$(STALL_SHIFT_SDC) STALL_REPORT=$(STALL_REPORT) \
	  $(PNR) scripts/stall_report.tcl > $(STALL_REPORT:.txt=.log) 2>&1; status=$$?; \
	  test -f $(STALL_REPORT) && sed '/^Worst setup paths into/,$$d' $(STALL_REPORT); \
	  if test $$status -ne 0 && ! grep -q FAIL $(STALL_REPORT) 2>/dev/null; then \
	    tail -20 $(STALL_REPORT:.txt=.log); echo "stall_q report: exit $$status, see $(STALL_REPORT:.txt=.log): FAIL"; fi; \
	  test $$status -eq 0 && grep -q ': PASS$$' $(STALL_REPORT)
.PHONY: stall-report

include eco/layout.mk
include gating/layout.mk
include speed/layout.mk
include spare/layout.mk
include spare/checks.mk
include metal/layout.mk
include metal/checks.mk
include metal/masks.mk
include metal/checks_spares.mk
include tests/formal/center_pivot.mk
