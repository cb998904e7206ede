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
