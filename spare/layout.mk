# Release 1.4: release 1.3's routed database with the spare-cell groups of
# spare/plan.json added after its post-route repair, then release 1.3's fill
# and finish. The stages run in $(SPARE_DIR), with release 1.3's constraints,
# so that the databases of the releases before stay as they are. The RTL, the
# synthesis netlist and the bench are release 1.3's.

SPARE_DIR := $(BUILD)/spare
SPARE_PNR := $(SPARE_DIR)/pnr
SPARE_CONFIG := signoff/palmela_ofe_spare.toml
SPARE_START := $(SPEED_PNR)/7_eco
SPARE_PLAN := spare/plan.json
SPARE_ENV = FLOW_BUILD=$(SPARE_PNR) FLOW_SDC_LAYOUT=$(SPEED_SDC_DIR)/$(TOP)_layout.sdc \
  FLOW_SDC_FUNC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc FLOW_SDC_SHIFT=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc \
  SPARE_START=$(SPARE_START).odb SPARE_PLAN=$(SPARE_PNR)/spare_plan.tcl
SPARE_SDC_FILES = $(wildcard constraints/*.sdc $(SPEED_SDC_DIR)/*.sdc)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_HALO = $(shell printf 'source flow/settings.tcl\nputs $$macro_halo\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

.PHONY: spare-start spare-plan spare-layout spare-gds spare-views

# Release 1.3's routed database, from release 1.3's make
spare-start: $(SPEED_SRC)/design.json $(PNR_DIR)/1_floorplan.odb
	$(SPEED_MAKE) eco

# The layout rules stay out of the make that runs the own checks inside
# release 1.3's build (SPARE_RULES=0), where SPARE_START would name a folder
# of that build, so that a check never starts a layout stage.
ifneq ($(SPARE_RULES),0)

# Group centres and cells, from release 1.3's routed DEF
$(eval $(call hashed,spare_plan,scripts/spare_plan.py $(SPARE_PLAN) $(SPARE_START).def,$(SPARE_START).def))
$(SPARE_PNR)/spare_plan.tcl: $(STAMPS)/spare_plan.sha256
	@mkdir -p $(SPARE_PNR)/logs
	python3 scripts/spare_plan.py --def $(SPARE_START).def --plan $(SPARE_PLAN) $(addprefix --lef ,$(MACRO_LEFS)) \
	  --halo $(MACRO_HALO) --tcl $@.part --report $(SPARE_PNR)/spare_plan.json > $(SPARE_PNR)/logs/spare_plan.log 2>&1 \
	  || { tail -20 $(SPARE_PNR)/logs/spare_plan.log; exit 1; }
	@cat $(SPARE_PNR)/logs/spare_plan.log
	@mv $@.part $@
spare-plan: spare-start
	$(MAKE) --no-print-directory $(SPARE_PNR)/spare_plan.tcl

$(eval $(call hashed,spare_7_spare,flow/spare/7_spare.tcl $(FLOW_COMMON) $(SPARE_SDC_FILES) $(SPARE_START).odb $$(SPARE_PNR)/spare_plan.tcl,$(SPARE_PNR)/spare_plan.tcl))
$(eval $(call hashed,spare_8_finish,flow/spare/8_finish.tcl $(FLOW_COMMON) $$(SPARE_PNR)/7_spare.odb,$(SPARE_PNR)/7_spare.odb))

$(SPARE_PNR)/7_spare.odb: $(STAMPS)/spare_7_spare.sha256 | $(SPARE_PNR)/spare_plan.tcl
	$(SPARE_ENV) $(PNR) flow/spare/7_spare.tcl > $(SPARE_PNR)/logs/7_spare.log 2>&1 || { tail -30 $(SPARE_PNR)/logs/7_spare.log; exit 1; }
$(SPARE_PNR)/8_finish.odb: $(STAMPS)/spare_8_finish.sha256 | $(SPARE_PNR)/7_spare.odb
	$(SPARE_ENV) $(PNR) flow/spare/8_finish.tcl > $(SPARE_PNR)/logs/8_finish.log 2>&1 || { tail -30 $(SPARE_PNR)/logs/8_finish.log; exit 1; }
$(SPARE_PNR)/8_finish.def $(SPARE_PNR)/8_finish.v $(SPARE_PNR)/8_finish.spef: $(SPARE_PNR)/8_finish.odb
	@test -f $@ || { echo "$@ was not written, see $(SPARE_PNR)/logs/8_finish.log"; exit 1; }

# Nets of release 1.3 that the router changed round the groups
$(SPARE_PNR)/rerouted_nets.txt: $(SPARE_PNR)/7_spare.odb scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py $(SPARE_START).def $(SPARE_PNR)/7_spare.def > $@.part && mv $@.part $@
	@head -1 $@

# The start is made first, by release 1.3's make. spare-gds runs the layout
# only after speed-gds, so that a parallel make never builds 1.3's stages
# twice at once.
spare-layout: spare-plan
	$(MAKE) --no-print-directory $(SPARE_PNR)/8_finish.odb $(SPARE_PNR)/rerouted_nets.txt

$(eval $(call hashed,spare_gds,flow/merge_gds.py $$(SPARE_PNR)/8_finish.odb,$(SPARE_PNR)/8_finish.odb))
$(SPARE_PNR)/$(TOP).gds: $(STAMPS)/spare_gds.sha256 | $(SPARE_PNR)/8_finish.odb
	$(GDS_MERGE) -rd source=$(SPARE_PNR)/8_finish.def -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)" > $(SPARE_PNR)/logs/gds.log 2>&1 || { tail -20 $(SPARE_PNR)/logs/gds.log; exit 1; }
spare-gds: speed-gds
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory $(SPARE_PNR)/$(TOP).gds

endif

spare-views: spare-gds
	$(SPEED_MAKE) views VIEW_LAYOUT=$(SPARE_PNR)

# Sign-off of release 1.4 and the own checks on its layout: release 1.3's,
# with the spare flops listed by the scan trace, and the spare check and the
# inventory on top
SPARE_CHECKS := $(LAYOUT_CHECKS) macro-clocks stall-report gatesim-final formal-row-level check-spares check-spare-inventory
SPARE_CHECK_VARS = SPARE_RULES=0 SPARE_DIR=$(SPARE_DIR) SPARE_PNR=$(SPARE_PNR) FORMAL_DIR=$(SPARE_DIR)/formal OWN_LAYOUT=$(SPARE_PNR)/8_finish.def OWN_LOGS=$(SPARE_PNR)/logs \
  SCAN_TRACE_OPTIONS="--gated-macros --spare-prefix spare_" SCAN_CHAIN_OPTIONS="--spare-prefix spare_" SCAN_DIR=$(SPARE_DIR)/scan XCHECK_DIR=$(SPARE_DIR)/xcheck \
  STALL_LAYOUT=$(SPARE_PNR)/8_finish.odb STALL_SPEF=$(BUILD)/signoff/palmela_ofe_spare/parasitics/SS.spef \
  STALL_REPORT=$(SPARE_PNR)/stall_report.txt STALL_SDC=$(SPEED_SDC_DIR)/$(TOP)_func.sdc \
  STALL_SHIFT_SDC=$(SPEED_SDC_DIR)/$(TOP)_shift.sdc GATESIM_FINAL_NETLIST=$(SPARE_PNR)/8_finish.v \
  GATESIM_FINAL_DIR=$(SPARE_DIR)/gatesim_final GATESIM_FINAL_DESIGN=$(SPEED_SRC)/design.json \
  GATESIM_FINAL_BENCH=$(SPEED_SRC)/tb/ofe_tb.sv
spare-signoff-steps: $(SPEED_SRC)/design.json
	$(SPEED_MAKE) signoff-steps SIGNOFF_CONFIG=$(SPARE_CONFIG) SIGNOFF_STEPS=$(SPARE_DIR)/signoff_steps \
	  SIGNOFF_CHECKS="$(SPARE_CHECKS)" SIGNOFF_NETLIST=$(SPARE_PNR)/8_finish.v $(SPARE_CHECK_VARS)

# The own checks alone, for work between layouts; SPARE_OWN_CHECKS picks some
SPARE_OWN_CHECKS ?= $(SPARE_CHECKS)
spare-own-checks: $(SPEED_SRC)/design.json
	@failed=""; for step in $(SPARE_OWN_CHECKS); do \
	  $(SPEED_MAKE) $$step SCAN_NETLIST=$(SPARE_PNR)/8_finish.v XCHECK_NETLIST=$(SPARE_PNR)/8_finish.v $(SPARE_CHECK_VARS) \
	    || failed="$$failed $$step"; \
	done; test -z "$$failed" || { echo "spare-own-checks failed:$$failed"; exit 1; }
.PHONY: spare-signoff-steps spare-own-checks

# Specification of release 1.4: release 1.3's copy with spare/spec.patch
$(SPARE_DIR)/doc/specification.rst: $(SPEED_SRC)/design.json spare/spec.patch
	@mkdir -p $(@D)
	@cp $(SPEED_SRC)/doc/specification.rst $@.part
	@out=$$(patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- $@.part < spare/spec.patch 2>&1); \
	  status=$$?; echo "spare/spec.patch: $$out"; \
	  if test $$status -ne 0 || printf '%s\n' "$$out" | grep -qiE 'hunk|fuzz|offset|reject|reversed|skipping|malformed|garbage'; then \
	    echo "spare-spec: spare/spec.patch does not apply cleanly to release 1.3's specification: FAIL"; exit 1; fi
	@mv $@.part $@
spare-spec: $(SPARE_DIR)/doc/specification.rst
.PHONY: spare-spec

# Picture of the layout with the groups marked
$(SPARE_PNR)/layout_1v4.png: $(SPARE_PNR)/8_finish.def flow/spare/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) $(VIEWER) flow/spare/picture.tcl > $(SPARE_PNR)/logs/picture_1v4.log 2>&1 \
	  || { tail -20 $(SPARE_PNR)/logs/picture_1v4.log; exit 1; }
spare-picture: $(SPARE_PNR)/layout_1v4.png
.PHONY: spare-picture

# Global routing overflow of release 1.3's and release 1.4's routed databases
# before fill, both routed afresh with stage 6's settings, in all and in the
# window at the mouth of u_ring_mem[5] (x 160 to 200 um, y 60 to 120 um)
SPARE_CONGESTION_WINDOW := 160 60 200 120
spare-congestion: $(SPARE_PNR)/7_spare.odb
	@for layout in 1v3:$(SPARE_START).odb 1v4:$(SPARE_PNR)/7_spare.odb; do \
	  tag=$${layout%%:*}; report=$(SPARE_PNR)/congestion_$$tag.rpt; \
	  CONGESTION_ODB=$${layout#*:} CONGESTION_REPORT=$$report $(SPARE_ENV) $(PNR) flow/spare/congestion.tcl \
	    > $(SPARE_PNR)/logs/congestion_$$tag.log 2>&1 || { tail -20 $(SPARE_PNR)/logs/congestion_$$tag.log; exit 1; }; \
	  python3 scripts/overflow_window.py $$report --window $(SPARE_CONGESTION_WINDOW) --label $$tag || exit 1; \
	done
.PHONY: spare-congestion
