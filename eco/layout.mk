# Release 1.1 ECO on the routed database of release 1.0. The top Makefile
# includes this after its own stages and tools/verify.mk.

ECO_DIR := $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR := $(ECO_DIR)/pnr
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_START := $(PNR_DIR)/8_finish
ECO_CONFIG := signoff/palmela_ofe_eco.toml

# Instances of the modules that the RTL patch changes. Their registers are
# proved as well as simulated when the patch looks for changed sinks.
ECO_SCOPE := u_center.

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-views eco-signoff-steps

# Resynthesis of the patched RTL, with the release's script and constraints
$(eval $(call hashed,eco_synth,tools/synth.tcl $(SDC_FILES) $$(ECO_RTL_FILES),$(ECO_SRC)/design.json))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) MACRO_NAMES="$(MACROS)" \
	RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/$(TOP)_layout.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_REPORTS=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages $(SYNTH) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
eco-synth: $(ECO_NETLIST)

# Patch: changed sinks, their new cones and the dead gates of the old ones
ECO_PATCH_INPUTS = scripts/eco_patch.py $(ECO_NETLIST) $(ECO_START).v $(ECO_START).def
$(eval $(call hashed,eco_patch,$$(ECO_PATCH_INPUTS),$(ECO_NETLIST) $(ECO_START).v))

$(ECO_PNR)/patch.tcl: $(STAMPS)/eco_patch.sha256
	@mkdir -p $(ECO_PNR)/logs
	python3 scripts/eco_patch.py --layout $(ECO_START).v --def $(ECO_START).def --new $(ECO_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS)) $(addprefix --macro-lef ,$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)) \
	  --ignore-sink '*/SE' --ignore-sink '*/SI' --ignore-sink 'PORT/scan_out*' \
	  --scan-chains $$(( $(SCAN_CHAIN_COUNT) - $(SCAN_FABRIC_COUNT) )) --scope $(ECO_SCOPE) \
	  --tcl $@ --report $(ECO_PNR)/patch.json > $(ECO_PNR)/logs/patch.log 2>&1 || { tail -20 $(ECO_PNR)/logs/patch.log; exit 1; }
	@cat $(ECO_PNR)/logs/patch.log
eco-patch: $(ECO_PNR)/patch.tcl

SCAN_CHAIN_COUNT = $(shell printf 'source flow/settings.tcl\nputs $$scan_chains\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
SCAN_FABRIC_COUNT = $(shell printf 'source flow/settings.tcl\nputs $$scan_fabric_chains\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# Layout stages of the ECO, each redone when its inputs' content changes
ECO_ENV = FLOW_BUILD=$(ECO_PNR) ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_PNR)/patch.tcl
$(eval $(call hashed,eco_1_patch,flow/eco/1_patch.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_START).odb $$(ECO_PNR)/patch.tcl,$(ECO_PNR)/patch.tcl))
$(eval $(call hashed,eco_2_repair,flow/eco/2_repair.tcl $(FLOW_COMMON) $(SDC_FILES) $$(ECO_PNR)/eco_1_patch.odb,$(ECO_PNR)/eco_1_patch.odb))
$(eval $(call hashed,eco_3_finish,flow/eco/3_finish.tcl $(FLOW_COMMON) $$(ECO_PNR)/eco_2_repair.odb,$(ECO_PNR)/eco_2_repair.odb))

$(ECO_PNR)/eco_1_patch.odb: $(STAMPS)/eco_1_patch.sha256 | $(ECO_PNR)/patch.tcl
	$(ECO_ENV) $(PNR) flow/eco/1_patch.tcl > $(ECO_PNR)/logs/1_patch.log 2>&1 || { tail -30 $(ECO_PNR)/logs/1_patch.log; exit 1; }
$(ECO_PNR)/eco_2_repair.odb: $(STAMPS)/eco_2_repair.sha256 | $(ECO_PNR)/eco_1_patch.odb
	$(ECO_ENV) $(PNR) flow/eco/2_repair.tcl > $(ECO_PNR)/logs/2_repair.log 2>&1 || { tail -30 $(ECO_PNR)/logs/2_repair.log; exit 1; }
$(ECO_PNR)/8_finish.odb: $(STAMPS)/eco_3_finish.sha256 | $(ECO_PNR)/eco_2_repair.odb
	$(ECO_ENV) $(PNR) flow/eco/3_finish.tcl > $(ECO_PNR)/logs/3_finish.log 2>&1 || { tail -30 $(ECO_PNR)/logs/3_finish.log; exit 1; }
$(ECO_PNR)/8_finish.def $(ECO_PNR)/8_finish.v $(ECO_PNR)/8_finish.spef: $(ECO_PNR)/8_finish.odb
	@test -f $@ || { echo "$@ was not written, see $(ECO_PNR)/logs/3_finish.log"; exit 1; }
eco-layout: $(ECO_PNR)/8_finish.odb

# GDS of the ECO layout
$(eval $(call hashed,eco_gds,flow/merge_gds.py $$(ECO_PNR)/8_finish.odb,$(ECO_PNR)/8_finish.odb))
$(ECO_PNR)/$(TOP).gds: $(STAMPS)/eco_gds.sha256 | $(ECO_PNR)/8_finish.odb
	$(GDS_MERGE) -rd source=$(ECO_PNR)/8_finish.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(ECO_PNR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/gds.log; exit 1; }
eco-gds: $(ECO_PNR)/$(TOP).gds

# Hand-off views of the ECO layout, written as the release's
eco-views: $(ECO_PNR)/$(TOP).gds
	$(MAKE) --no-print-directory views VIEW_LAYOUT=$(ECO_PNR)

# Sign-off of the ECO: its configuration, and the own checks on its layout.
# The proof of the ring's slot close runs with the release's checks, since
# the patch leaves ingest and ring as they are.
eco-signoff-steps:
	$(MAKE) --no-print-directory signoff-steps SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_STEPS=$(ECO_DIR)/signoff_steps \
	  SIGNOFF_CHECKS="$(LAYOUT_CHECKS)" \
	  SIGNOFF_NETLIST=$(ECO_PNR)/8_finish.v OWN_LAYOUT=$(ECO_PNR)/8_finish.def OWN_LOGS=$(ECO_PNR)/logs \
	  SCAN_DIR=$(ECO_DIR)/scan XCHECK_DIR=$(ECO_DIR)/xcheck XCHECK_RTL_FILES="$(ECO_RTL_FILES)"

# Picture of the changed area, the patch's cells highlighted
$(ECO_PNR)/eco_area.png: $(ECO_PNR)/8_finish.def flow/eco/picture.tcl
	PICTURE_DEF=$(ECO_PNR)/8_finish.def PICTURE_CELLS=$(ECO_PNR)/eco_cells.txt PICTURE_PNG=$(abspath $@) \
	  $(VIEWER) flow/eco/picture.tcl > $(ECO_PNR)/logs/picture.log 2>&1 || { tail -20 $(ECO_PNR)/logs/picture.log; exit 1; }
eco-picture: $(ECO_PNR)/eco_area.png
.PHONY: eco-picture
