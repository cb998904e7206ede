# Release 1.4.1: a metal-only change on release 1.4's final database. The
# patched RTL is synthesized with release 1.3's settings for the equivalence
# check; the layout is 1.4's with spare cells and old cells rewired and new
# wires and vias, every cell where it was.

METAL_PNR := $(METAL_DIR)/pnr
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

.PHONY: metal-patch metal-layout metal-gds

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
