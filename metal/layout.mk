# Release 1.4.1: a metal-only change on release 1.4's final database. The
# patched RTL is synthesized with release 1.3's settings for the equivalence
# check; the layout is 1.4's with spare cells and old cells rewired and new
# wires and vias, every cell where it was.

METAL_PNR := $(METAL_DIR)/pnr
# make signoff and signoff-all take release 1.4.1
METAL_RELEASE := 1
METAL_CONFIG := signoff/palmela_ofe_metal.toml
METAL_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(METAL_SRC)/design.json 2>/dev/null)
METAL_MAKE = FLOW_PIN_DEF=$(GATING_PIN_DEF) FLOW_SDC_LAYOUT=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc \
  FLOW_SDC_FUNC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc FLOW_SDC_SHIFT=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc \
  $(MAKE) --no-print-directory BUILD=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
  LAYOUT_SDC=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc SDC_FILES="$(wildcard constraints/*.sdc $(SPEED_SDC_DIR)/*.sdc)" \
  MORE_VIEWS= ECO_SRC=$(ECO_SRC) GATING_SRC=$(GATING_SRC) SPEED_SRC=$(SPEED_SRC) METAL_SRC=$(METAL_SRC)

.PHONY: metal-synth

# Synthesis of the patched RTL, with release 1.3's script, constraints and clock
metal-synth: $(METAL_SRC)/design.json
	$(METAL_MAKE) synth

METAL_START := $(SPARE_PNR)/8_finish
METAL_NETLIST := $(METAL_DIR)/synth/$(TOP).v
# Setup slack that the new paths must keep at SS on the stage's own parasitics (ps)
METAL_SETUP_BUDGET := 50
METAL_ENV = FLOW_BUILD=$(METAL_PNR) FLOW_SDC_LAYOUT=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc \
  FLOW_SDC_FUNC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc FLOW_SDC_SHIFT=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc \
  METAL_START=$(METAL_START).odb METAL_PATCH=$(METAL_PNR)/patch.tcl METAL_SETUP_BUDGET=$(METAL_SETUP_BUDGET)

.PHONY: metal-patch metal-layout metal-gds metal-views

# The layout rules stay out of the makes that run the own checks inside
# release 1.3's build (METAL_RULES=0), as for release 1.4.
ifneq ($(METAL_RULES),0)

$(METAL_NETLIST): $(METAL_SRC)/design.json
	$(METAL_MAKE) synth

# Patch: the spares of metal/plan.json and the pins that they drive, checked
# against the resynthesized patched RTL
METAL_PATCH_INPUTS = scripts/metal_patch.py scripts/eco_patch.py metal/plan.json $(METAL_NETLIST) $(METAL_START).v $(METAL_START).def
$(eval $(call hashed,metal_patch,$$(METAL_PATCH_INPUTS),$(METAL_NETLIST) $(METAL_START).v))
$(METAL_PNR)/patch.tcl: $(STAMPS)/metal_patch.sha256
	@mkdir -p $(METAL_PNR)/logs
	python3 scripts/metal_patch.py --layout $(METAL_START).v --def $(METAL_START).def --new $(METAL_NETLIST) --plan metal/plan.json \
	  $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	  --ignore-sink '*/SE' --ignore-sink '*/SI' --ignore-sink 'PORT/scan_out*' \
	  --layout-only '*.u_icg_east/ENA' --layout-only '*.u_icg_west/ENA' \
	  --tcl $@.part --report $(METAL_PNR)/patch.json > $(METAL_PNR)/logs/patch.log 2>&1 || { tail -20 $(METAL_PNR)/logs/patch.log; exit 1; }
	@cat $(METAL_PNR)/logs/patch.log
	@mv $@.part $@
metal-patch: spare-gds
	$(MAKE) --no-print-directory $(METAL_PNR)/patch.tcl

$(eval $(call hashed,metal_1_metal,flow/metal/1_metal.tcl $(FLOW_COMMON) $(SPARE_SDC_FILES) $(METAL_START).odb $$(METAL_PNR)/patch.tcl,$(METAL_PNR)/patch.tcl))
$(eval $(call hashed,metal_2_finish,flow/metal/2_finish.tcl $(FLOW_COMMON) $$(METAL_PNR)/7_metal.odb,$(METAL_PNR)/7_metal.odb))
$(METAL_PNR)/7_metal.odb: $(STAMPS)/metal_1_metal.sha256 | $(METAL_PNR)/patch.tcl
	$(METAL_ENV) $(PNR) flow/metal/1_metal.tcl > $(METAL_PNR)/logs/1_metal.log 2>&1 || { tail -30 $(METAL_PNR)/logs/1_metal.log; exit 1; }
	@grep -E '^metal' $(METAL_PNR)/logs/1_metal.log
$(METAL_PNR)/8_finish.odb: $(STAMPS)/metal_2_finish.sha256 | $(METAL_PNR)/7_metal.odb
	$(METAL_ENV) $(PNR) flow/metal/2_finish.tcl > $(METAL_PNR)/logs/2_finish.log 2>&1 || { tail -30 $(METAL_PNR)/logs/2_finish.log; exit 1; }
$(METAL_PNR)/8_finish.def $(METAL_PNR)/8_finish.v $(METAL_PNR)/8_finish.spef: $(METAL_PNR)/8_finish.odb
	@test -f $@ || { echo "$@ was not written, see $(METAL_PNR)/logs/2_finish.log"; exit 1; }

# Nets of release 1.4 that the router changed, and the new ones
$(METAL_PNR)/rerouted_nets.txt: $(METAL_PNR)/8_finish.odb scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py $(METAL_START).def $(METAL_PNR)/8_finish.def > $@.part && mv $@.part $@
	@head -1 $@

# The layout runs only after spare-gds, so that a parallel make never builds
# release 1.4 twice at once
metal-layout: metal-patch
	$(MAKE) --no-print-directory $(METAL_PNR)/8_finish.odb $(METAL_PNR)/rerouted_nets.txt

$(eval $(call hashed,metal_gds,flow/merge_gds.py $$(METAL_PNR)/8_finish.odb,$(METAL_PNR)/8_finish.odb))
$(METAL_PNR)/$(TOP).gds: $(STAMPS)/metal_gds.sha256 | $(METAL_PNR)/8_finish.odb
	$(GDS_MERGE) -rd source=$(METAL_PNR)/8_finish.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(METAL_PNR)/logs/gds.log 2>&1 || { tail -20 $(METAL_PNR)/logs/gds.log; exit 1; }
metal-gds: spare-gds
	$(MAKE) --no-print-directory metal-layout
	$(MAKE) --no-print-directory $(METAL_PNR)/$(TOP).gds

endif

metal-views: metal-gds
	$(SPEED_MAKE) views VIEW_LAYOUT=$(METAL_PNR)

# Sign-off of release 1.4.1 and the own checks on its layout: release 1.4's,
# with the spare check allowing the used spares, the 1.4.1 inventory, the
# mask list against 1.4's GDS and the configuration run with the crop cases
# on the final netlist
METAL_CHECKS := $(LAYOUT_CHECKS) macro-clocks stall-report gatesim-final metal-gatesim-crop formal-row-level \
  metal-check-spares check-metal-spare-inventory metal-mask-check
METAL_CHECK_VARS = SPARE_RULES=0 METAL_RULES=0 SPARE_DIR=$(SPARE_DIR) SPARE_PNR=$(SPARE_PNR) METAL_DIR=$(METAL_DIR) \
  METAL_PNR=$(METAL_PNR) METAL_SRC=$(METAL_SRC) FORMAL_DIR=$(METAL_DIR)/formal OWN_LAYOUT=$(METAL_PNR)/8_finish.def \
  OWN_LOGS=$(METAL_PNR)/logs SCAN_TRACE_OPTIONS="--gated-macros --spare-prefix spare_" \
  SCAN_CHAIN_OPTIONS="--spare-prefix spare_" SCAN_DIR=$(METAL_DIR)/scan XCHECK_DIR=$(METAL_DIR)/xcheck \
  STALL_LAYOUT=$(METAL_PNR)/8_finish.odb STALL_SPEF=$(BUILD)/signoff/palmela_ofe_metal/parasitics/SS.spef \
  STALL_REPORT=$(METAL_PNR)/stall_report.txt STALL_SDC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc \
  STALL_SHIFT_SDC=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc GATESIM_FINAL_NETLIST=$(METAL_PNR)/8_finish.v \
  GATESIM_FINAL_DIR=$(METAL_DIR)/gatesim_final GATESIM_FINAL_DESIGN=$(METAL_SRC)/design.json \
  GATESIM_FINAL_BENCH=$(METAL_SRC)/tb/ofe_tb.sv
metal-signoff-steps: $(METAL_SRC)/design.json
	$(SPEED_MAKE) signoff-steps SIGNOFF_CONFIG=$(METAL_CONFIG) SIGNOFF_STEPS=$(METAL_DIR)/signoff_steps \
	  SIGNOFF_CHECKS="$(METAL_CHECKS)" SIGNOFF_NETLIST=$(METAL_PNR)/8_finish.v $(METAL_CHECK_VARS)

# Configuration run, with the crop cases, on the final netlist at 830 ps
metal-gatesim-crop:
	$(MAKE) --no-print-directory gatesim-final GATESIM_FINAL_TEST=config GATESIM_FINAL_DIR=$(METAL_DIR)/gatesim_crop

# The own checks alone, for work between layouts; METAL_OWN_CHECKS picks some
METAL_OWN_CHECKS ?= $(METAL_CHECKS)
metal-own-checks: $(METAL_SRC)/design.json
	@failed=""; for step in $(METAL_OWN_CHECKS); do \
	  $(SPEED_MAKE) $$step SCAN_NETLIST=$(METAL_PNR)/8_finish.v XCHECK_NETLIST=$(METAL_PNR)/8_finish.v $(METAL_CHECK_VARS) \
	    || failed="$$failed $$step"; \
	done; test -z "$$failed" || { echo "metal-own-checks failed:$$failed"; exit 1; }
.PHONY: metal-signoff-steps metal-own-checks metal-gatesim-crop

# Sources and bench of release 1.4.1, on its copy
ci-signoff-metal: $(METAL_SRC)/design.json
	signoff run $(METAL_CONFIG) --only design,bench --out $(BUILD)/signoff/metal_function
.PHONY: ci-signoff-metal

# Pictures of the layout, whole and round the change, with the used spares,
# the free ones and the nets that the change routed marked
METAL_PICTURE_WINDOW := 15 0 60 55
$(METAL_PNR)/layout_1v4v1.png: $(METAL_PNR)/8_finish.def $(METAL_PNR)/rerouted_nets.txt flow/metal/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_ZOOM_PNG=$(abspath $(@:.png=_zoom.png)) PICTURE_WINDOW="$(METAL_PICTURE_WINDOW)" \
	PICTURE_USED="$$(python3 -c 'import json, sys; print(" ".join(s["instance"] for s in json.load(open(sys.argv[1]))["spares"]))' $(METAL_PNR)/patch.json)" \
	PICTURE_NETS="$$(awk '$$1 == "rerouted" {print $$2}' $(METAL_PNR)/rerouted_nets.txt) \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["new_nets"]))' $(METAL_PNR)/patch.json)" \
	  $(VIEWER) flow/metal/picture.tcl > $(METAL_PNR)/logs/picture_1v4v1.log 2>&1 || { tail -20 $(METAL_PNR)/logs/picture_1v4v1.log; exit 1; }
metal-picture: $(METAL_PNR)/layout_1v4v1.png
.PHONY: metal-picture

# The new logic's paths on sign-off's parasitics: setup at SS, hold at FF,
# and hold at the registers of 1.4's worst hold endpoint beside the change
METAL_PATHS_SPEF_DIR ?= $(BUILD)/signoff/palmela_ofe_metal/parasitics
METAL_PATHS_WATCH := u_segment.cur10_q\[84\]*
metal-paths:
	@test -f $(METAL_PNR)/patch.json || { echo "$@: no $(METAL_PNR)/patch.json: FAIL"; exit 1; }
	@failed=0; for corner in SS FF; do \
	  METAL_PATHS_CORNER=$$corner METAL_PATHS_LAYOUT=$(METAL_PNR)/8_finish.odb METAL_PATHS_SPEF=$(METAL_PATHS_SPEF_DIR)/$$corner.spef \
	  METAL_PATHS_REPORT=$(METAL_PNR)/paths_$$corner.txt METAL_PATHS_WATCH='$(METAL_PATHS_WATCH)' \
	  METAL_PATHS_NETS="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["new_nets"]))' $(METAL_PNR)/patch.json)" \
	  FLOW_SDC_FUNC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc FLOW_BUILD=$(METAL_PNR) \
	    $(PNR) scripts/metal_paths.tcl > $(METAL_PNR)/logs/paths_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(metal|watched)' $(METAL_PNR)/logs/paths_$$corner.log || tail -5 $(METAL_PNR)/logs/paths_$$corner.log; \
	done; exit $$failed
.PHONY: metal-paths
