# Own checks of release 1.4's spare cells on its final DEF, or on another
# given as SPARE_LAYOUT
SPARE_LAYOUT ?= $(SPARE_PNR)/8_finish.def
SPARE_CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LEF_OPTIONS = $(addprefix --lef ,$(SPARE_CELL_LEFS) $(MACRO_LEFS))
SPARE_NEEDS_LAYOUT = @test -f $(SPARE_LAYOUT) || { echo "$@: no layout at $(SPARE_LAYOUT): FAIL"; exit 1; }

.PHONY: check-spares spare-check-test spare-inventory check-spare-inventory

check-spares:
	$(SPARE_NEEDS_LAYOUT)
	python3 scripts/check_spares.py $(SPARE_LAYOUT) --plan $(SPARE_PLAN) $(SPARE_LEF_OPTIONS) --halo $(MACRO_HALO)

# The spare check on hand-written cases: the passing case must pass, and each
# failing case must fail on the checks given after its name and on no other.
# The cases' geometry assumes a 2 um halo and a small kit SRAM as their macro.
SPARE_CASES := tests/cases/spares
SPARE_CASE_CHECK = python3 scripts/check_spares.py --plan $(SPARE_CASES)/plan.json \
  $(addprefix --lef ,$(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x21.lef) --halo 2.0
SPARE_FAILING_CASES := no_group:groups,totals open_input:inputs blocked_group:blockages
spare-check-test:
	$(SPARE_CASE_CHECK) $(SPARE_CASES)/pass.def
	@rm -rf $(BUILD)/spare_check_test && mkdir -p $(BUILD)/spare_check_test
	@for entry in $(SPARE_FAILING_CASES); do \
	  case=$${entry%%:*}; wanted=$$(echo $${entry#*:} | sed 's/,/, /g'); log=$(BUILD)/spare_check_test/$$case.log; \
	  echo "== $$case, wants a failure of $$wanted"; \
	  $(SPARE_CASE_CHECK) $(SPARE_CASES)/$$case.def > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|spare check)' $$log || tail -5 $$log; \
	  if [ $$status -eq 0 ]; then echo "spare-check-test: $(SPARE_CASES)/$$case.def passed: FAIL"; exit 1; fi; \
	  tail -1 $$log | grep -qx "spare check: [0-9]* of [0-9]* checks failed: $$wanted: FAIL" \
	    || { echo "spare-check-test: $(SPARE_CASES)/$$case.def did not fail on $$wanted alone: FAIL"; exit 1; }; \
	done
	@echo "spare-check-test: the passing case passes, each failing case fails on its own checks: PASS"

# Inventory of the spare cells, written from the final DEF into the build
# folder; the committed copy is spare/inventory.tsv.
SPARE_INVENTORY := spare/inventory.tsv
spare-inventory:
	$(SPARE_NEEDS_LAYOUT)
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/spare_inventory.tsv
	python3 scripts/spare_inventory.py $(SPARE_LAYOUT) --plan $(SPARE_PLAN) $(SPARE_LEF_OPTIONS) --out $(SPARE_DIR)/spare_inventory.tsv

check-spare-inventory: spare-inventory
	@test -f $(SPARE_INVENTORY) || { echo "$@: no committed inventory $(SPARE_INVENTORY): FAIL"; exit 1; }
	@diff $(SPARE_INVENTORY) $(SPARE_DIR)/spare_inventory.tsv \
	  && echo "$@: $(SPARE_DIR)/spare_inventory.tsv equals $(SPARE_INVENTORY): PASS" \
	  || { echo "$@: $(SPARE_DIR)/spare_inventory.tsv differs from $(SPARE_INVENTORY): FAIL"; exit 1; }
