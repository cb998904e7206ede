# Mask list of release 1.4.1 against release 1.4, layer by layer

MASK_DIR := $(METAL_DIR)/masks
MASK_TEST_DIR := $(BUILD)/masks_test
MASK_THREADS ?= 4
MASK_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Frozen are the base layers (every layer outside the routing stack, and V0)
# and the power grid from V7 up. Pin, label, net and blockage datatypes go with
# their layer, so M1.PIN may change and M9.LABEL may not. The outline, the text
# layer and the placement blockages are not masks and are only reported.
MASK_FROZEN := below-M1,V7,M8,V8,M9,above-M9
MASK_REPORT_ONLY := BOUNDARY,TEXT,DIEAREA,Die_Area,PLACEMENT_BLK

# The merge reads DEF placement blockages onto PLACEMENT_BLK, which the kit map
# gives no number, and the GDS writer puts that layer on the first free number.
# In 1.3 and 1.4 this is 31/0. Any other number missing from the map fails.
MASK_FLOW_LAYERS := 31/0=PLACEMENT_BLK

MASK_CHECK = python3 scripts/mask_diff.py --lyt $(MASK_LYT) --frozen $(MASK_FROZEN) \
  --report-only $(MASK_REPORT_ONLY) --threads $(MASK_THREADS)
MASK_FLOW_CHECK = $(MASK_CHECK) --top $(TOP) $(addprefix --extra-layer ,$(MASK_FLOW_LAYERS))
MASK_SHOW = awk 'NR == 4 || $$11 == "changed" || /^mask check:/' $(1)

METAL_MASK_OLD ?= $(SPARE_PNR)/$(TOP).gds
METAL_MASK_NEW ?= $(METAL_PNR)/$(TOP).gds
MASK_BASE_OLD ?= $(SPEED_PNR)/$(TOP).gds
MASK_BASE_NEW ?= $(SPARE_PNR)/$(TOP).gds

.PHONY: metal-mask-check mask-check-base mask-check-test mask-layers

metal-mask-check:
	@mkdir -p $(MASK_DIR) && rm -f $(MASK_DIR)/mask_check.txt
	@start=$$(date +%s); \
	$(MASK_FLOW_CHECK) $(METAL_MASK_OLD) $(METAL_MASK_NEW) --report $(MASK_DIR)/mask_check.txt > /dev/null; status=$$?; \
	$(call MASK_SHOW,$(MASK_DIR)/mask_check.txt); \
	echo "$@: $(METAL_MASK_OLD) against $(METAL_MASK_NEW) in $$(( $$(date +%s) - start )) s, report $(MASK_DIR)/mask_check.txt"; \
	exit $$status

# Release 1.4 added spare cells to 1.3, so this pair must fail on base layers.
mask-check-base:
	@mkdir -p $(MASK_DIR) && rm -f $(MASK_DIR)/base_check.txt
	@start=$$(date +%s); \
	$(MASK_FLOW_CHECK) $(MASK_BASE_OLD) $(MASK_BASE_NEW) --report $(MASK_DIR)/base_check.txt > /dev/null; status=$$?; \
	$(call MASK_SHOW,$(MASK_DIR)/base_check.txt); \
	echo "$@: $(MASK_BASE_OLD) against $(MASK_BASE_NEW) in $$(( $$(date +%s) - start )) s, report $(MASK_DIR)/base_check.txt"; \
	base=$$(awk '$$3 == "base" && $$4 == "frozen" && $$11 == "changed" { printf " %s", $$1 }' $(MASK_DIR)/base_check.txt); \
	if [ $$status -ne 1 ]; then echo "$@: the check ended with $$status, not with a failure: FAIL"; exit 1; fi; \
	if [ -z "$$base" ]; then echo "$@: the check failed, but on no base layer: FAIL"; exit 1; fi; \
	echo "$@: the check fails with base layers changed:$$base: PASS"

mask-layers:
	@$(MASK_FLOW_CHECK) --list-kit

# Each pair of tests/cases/masks must end with the exit status and verdict line
# of verdicts.txt. The cases must equal what the generator writes now, and a
# missing file, a broken layer map or a wrong top cell must end the check with 2.
MASK_CASES := tests/cases/masks
MASK_CASE_CHECK = $(MASK_CHECK) --top mask_case --tile 1
mask-check-test:
	@rm -rf $(MASK_TEST_DIR) && mkdir -p $(MASK_TEST_DIR)/cases
	@python3 scripts/make_mask_cases.py --lyt $(MASK_LYT) --out $(MASK_TEST_DIR)/cases
	@for case in $(MASK_TEST_DIR)/cases/*.gds; do \
	  cmp -s $$case $(MASK_CASES)/$$(basename $$case) \
	    || { echo "$@: $(MASK_CASES)/$$(basename $$case) differs from what scripts/make_mask_cases.py writes: FAIL"; exit 1; }; \
	done
	@grep -v '^#' $(MASK_CASES)/verdicts.txt | grep -q . || { echo "$@: no cases in $(MASK_CASES)/verdicts.txt: FAIL"; exit 1; }
	@grep -v '^#' $(MASK_CASES)/verdicts.txt | while read -r old new wanted verdict; do \
	  log=$(MASK_TEST_DIR)/$${old%.gds}-$${new%.gds}.txt; \
	  $(MASK_CASE_CHECK) $(MASK_CASES)/$$old $(MASK_CASES)/$$new > $$log 2>&1; status=$$?; \
	  got=$$(tail -1 $$log); echo "== $$old $$new: $$status, $$got"; \
	  if [ $$status -ne $$wanted ] || [ "$$got" != "$$verdict" ]; then \
	    echo "$@: $$old against $$new should end with $$wanted and '$$verdict': FAIL"; exit 1; fi; \
	done

# counts through the hierarchy and the tiled XOR area
	@awk '$$2 ~ /^[0-9]+\/[0-9]+$$/ { rows++; if ($$5 != $$6 || $$7 != $$8) bad = bad " " $$1; if ($$1 == "Gate") gates = $$5 } \
	  END { if (!rows || bad || gates != 45) { print "mask-check-test: base.gds counts" bad " differ from flat.gds or Gate is not 45: FAIL"; exit 1 } }' \
	  $(MASK_TEST_DIR)/base-flat.txt
	@awk '$$1 == "M8" { found = 1; area = $$9 } END { if (!found || area != "0.256") { print "mask-check-test: M8 XOR of base.gds and m8.gds is " area ", not 0.256 um2: FAIL"; exit 1 } }' \
	  $(MASK_TEST_DIR)/base-m8.txt

# one untiled run, since a case smaller than a tile is processed whole
	@$(MASK_CHECK) --top mask_case $(MASK_CASES)/base.gds $(MASK_CASES)/metal.gds > $(MASK_TEST_DIR)/untiled.txt 2>&1; \
	  if [ $$? -ne 0 ] || [ "$$(tail -1 $(MASK_TEST_DIR)/untiled.txt)" != "$$(tail -1 $(MASK_TEST_DIR)/base-metal.txt)" ]; then \
	    tail -1 $(MASK_TEST_DIR)/untiled.txt; echo "mask-check-test: base.gds against metal.gds in one tile differs from the tiled run: FAIL"; exit 1; fi

# inputs the check cannot read
	@head -c 2000 $(MASK_LYT) > $(MASK_TEST_DIR)/broken.lyt
	@for entry in "missing:$(MASK_CASES)/base.gds $(MASK_TEST_DIR)/absent.gds" \
	  "map:$(MASK_CASES)/base.gds $(MASK_CASES)/base.gds --lyt $(MASK_TEST_DIR)/broken.lyt" \
	  "top:$(MASK_CASES)/base.gds $(MASK_CASES)/base.gds --top palmela_ofe"; do \
	  name=$${entry%%:*}; log=$(MASK_TEST_DIR)/error_$$name.txt; \
	  $(MASK_CASE_CHECK) $${entry#*:} > $$log 2>&1; status=$$?; \
	  echo "== $$name: $$status, $$(tail -1 $$log)"; \
	  if [ $$status -ne 2 ] || ! tail -1 $$log | grep -q '^mask check: error: .*: FAIL$$'; then \
	    echo "$@: the $$name case should end the check with 2 and an error: FAIL"; exit 1; fi; \
	done
	@echo "$@: every case ends with its own verdict: PASS"
