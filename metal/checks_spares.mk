# Spare checks of release 1.4.1, on the metal change's final DEF with the
# spares that its patch wired

METAL_SPARE_LAYOUT ?= $(METAL_PNR)/8_finish.def
METAL_SPARE_USED ?= $(METAL_PNR)/patch.json
METAL_SPARE_INVENTORY ?= metal/inventory.tsv
METAL_SPARE_OUT := $(METAL_DIR)/spare_inventory.tsv
METAL_SPARE_USAGE := $(METAL_DIR)/spare_usage.txt

# The layout and the patch report are only read here. Neither is a
# prerequisite, since that would rebuild release 1.4.1 from its stamps.
METAL_SPARE_NEEDS = @for file in $(METAL_SPARE_LAYOUT) $(METAL_SPARE_USED); do \
  test -f $$file || { echo "$@: no $$file (make metal-gds writes it): FAIL"; exit 1; }; done

.PHONY: metal-check-spares metal-spare-check-test metal-spare-inventory check-metal-spare-inventory

metal-check-spares:
	$(METAL_SPARE_NEEDS)
	python3 scripts/check_spares.py $(METAL_SPARE_LAYOUT) --plan $(SPARE_PLAN) $(SPARE_LEF_OPTIONS) --halo $(MACRO_HALO) \
	  --used $(METAL_SPARE_USED)

# Hand-written cases with two spares wired as tests/cases/spares/used.json
# lists them. Each entry is case:list:checks, where list is used.json or - for
# none, and checks are the ones that must fail, or - for a pass.
METAL_SPARE_CASES := used_pass:used.json:- used_pass:-:outputs,inputs \
  used_unlisted:used.json:outputs,inputs used_tied:used.json:used
metal-spare-check-test:
	@rm -rf $(BUILD)/metal_spare_check_test && mkdir -p $(BUILD)/metal_spare_check_test
	@for entry in $(METAL_SPARE_CASES); do \
	  case=$${entry%%:*}; rest=$${entry#*:}; list=$${rest%%:*}; wanted=$$(echo $${rest#*:} | sed 's/,/, /g'); \
	  log=$(BUILD)/metal_spare_check_test/$$case.$$list.log; \
	  if [ $$list = - ]; then option=; else option="--used $(SPARE_CASES)/$$list"; fi; \
	  echo "== $$case with used list $$list, wants $$(test "$$wanted" = - && echo a pass || echo a failure of $$wanted)"; \
	  $(SPARE_CASE_CHECK) $(SPARE_CASES)/$$case.def $$option > $$log 2>&1; status=$$?; \
	  grep -E '^(FAIL|spare check)' $$log || tail -5 $$log; \
	  if [ "$$wanted" = - ]; then \
	    [ $$status -eq 0 ] && tail -1 $$log | grep -q '^spare check: .*: PASS$$' \
	      || { echo "metal-spare-check-test: $$case.def with $$list did not pass: FAIL"; exit 1; }; \
	    continue; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "metal-spare-check-test: $$case.def with $$list passed: FAIL"; exit 1; fi; \
	  tail -1 $$log | grep -qx "spare check: [0-9]* of [0-9]* checks failed: $$wanted: FAIL" \
	    || { echo "metal-spare-check-test: $$case.def with $$list did not fail on $$wanted alone: FAIL"; exit 1; }; \
	done
	@echo "== inventory of used_pass and used_unlisted with used.json"
	@out=$(BUILD)/metal_spare_check_test; \
	$(SPARE_INVENTORY_CASE) $(SPARE_CASES)/used_pass.def --out $$out/used_pass.tsv --usage $$out/used_pass.txt > $$out/inventory_pass.log 2>&1 \
	  || { cat $$out/inventory_pass.log; echo "metal-spare-check-test: no inventory of used_pass.def: FAIL"; exit 1; }; \
	roles=$$(awk -F'\t' '$$7 == "used" { print $$1 "=" $$8 "=" $$9 }' $$out/used_pass.tsv | tr '\n' ' '); \
	echo "used: $$roles"; \
	[ "$$roles" = "spare_g00_00_inv1_1=d=eco_d spare_g00_00_nand2_1=~d=eco_nd " ] \
	  || { echo "metal-spare-check-test: used_pass.def's inventory does not give the two listed roles: FAIL"; exit 1; }; \
	if $(SPARE_INVENTORY_CASE) $(SPARE_CASES)/used_unlisted.def --out $$out/used_unlisted.tsv > $$out/inventory_unlisted.log 2>&1; then \
	  echo "metal-spare-check-test: used_unlisted.def's inventory was written: FAIL"; exit 1; fi; \
	cat $$out/inventory_unlisted.log; \
	grep -q 'spare_g01_00_nor2_1 is wired in the DEF but not listed as used' $$out/inventory_unlisted.log \
	  || { echo "metal-spare-check-test: used_unlisted.def's inventory failed for another reason: FAIL"; exit 1; }
	@echo "metal-spare-check-test: the used-spare case passes with its list, each failing case fails on its own checks: PASS"
SPARE_INVENTORY_CASE = python3 scripts/spare_inventory.py --plan $(SPARE_CASES)/plan.json \
  $(addprefix --lef ,$(SPARE_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x21.lef) --used $(SPARE_CASES)/used.json

# Inventory of 1.4.1 with each spare's use, and the usage report
metal-spare-inventory:
	$(METAL_SPARE_NEEDS)
	@mkdir -p $(METAL_DIR)
	@rm -f $(METAL_SPARE_OUT) $(METAL_SPARE_USAGE)
	python3 scripts/spare_inventory.py $(METAL_SPARE_LAYOUT) --plan $(SPARE_PLAN) $(SPARE_LEF_OPTIONS) \
	  --used $(METAL_SPARE_USED) --out $(METAL_SPARE_OUT) --usage $(METAL_SPARE_USAGE)
	@cat $(METAL_SPARE_USAGE)

# Besides the committed copy, the inventory is held to release 1.4's: every
# cell where 1.4 placed it, and every free spare still on 1.4's tie net.
check-metal-spare-inventory: metal-spare-inventory
	@test -f $(METAL_SPARE_INVENTORY) || { echo "$@: no committed inventory $(METAL_SPARE_INVENTORY): FAIL"; exit 1; }
	@test -f $(SPARE_INVENTORY) || { echo "$@: no release 1.4 inventory $(SPARE_INVENTORY): FAIL"; exit 1; }
	@awk -F'\t' 'NR == FNR { if (FNR > 2) old[$$1] = $$0; next } \
	  FNR == 2 && $$7 != "use" { print "no use column"; bad++ } \
	  FNR > 2 { rows++; if (!($$1 in old)) { print $$1 " is not in release 1.4"; bad++; next } \
	    split(old[$$1], was, "\t"); \
	    for (i = 2; i <= 6; i++) if ((i < 6 || $$7 != "used") && $$i != was[i]) { print $$1 " column " i ": " was[i] " in 1.4, " $$i " now"; bad++ } } \
	  END { if (rows != length(old)) { print rows " cells, " length(old) " in release 1.4"; bad++ } \
	    if (bad) exit 1; print "check-metal-spare-inventory: " rows " cells as in release 1.4, free spares on the same tie nets" }' \
	  $(SPARE_INVENTORY) $(METAL_SPARE_OUT) || { echo "$@: $(METAL_SPARE_OUT) moves or rewires cells of release 1.4: FAIL"; exit 1; }
	@diff $(METAL_SPARE_INVENTORY) $(METAL_SPARE_OUT) \
	  && echo "$@: $(METAL_SPARE_OUT) equals $(METAL_SPARE_INVENTORY): PASS" \
	  || { echo "$@: $(METAL_SPARE_OUT) differs from $(METAL_SPARE_INVENTORY): FAIL"; exit 1; }
