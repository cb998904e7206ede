# Crop check of release 1.4.1: the configuration run of the copy's bench and
# vectors tells the 1.4.1 RTL from release 1.4's.

.PHONY: metal-crop-check

# Run settings
METAL_CROP_SIM ?= $(RTL_SIM)
METAL_CROP_DIR ?= $(METAL_DIR)/crop
METAL_CROP_TEST ?= config
METAL_CROP_TIMEOUT ?= 10m
METAL_PATCHED_RTL ?= $(call eco_json,$(METAL_SRC)/design.json,print(" ".join(design["files"])))
METAL_RELEASE_RTL ?= $(call eco_json,$(SPEED_SRC)/design.json,print(" ".join(design["files"])))
METAL_CROP_BENCH = $(call eco_json,$(METAL_SRC)/design.json,print(" ".join(design["bench"]["files"])))
METAL_CROP_TOP = $(call eco_json,$(METAL_SRC)/design.json,print(design["bench"]["top"]))
METAL_CROP_RUN = $(call eco_json,$(METAL_SRC)/design.json,runs = [run for run in design["bench"]["plusargs"] \
  if "+test=$(METAL_CROP_TEST)" in run.split()]; len(runs) == 1 and print(runs[0]$(ECO_COMMA) "+period_ns=" + str(design["clocks"][0]["period_ns"])))
METAL_CROP_MODELS = $(wildcard $(METAL_SRC)/rtl/models/*.v) $(ICG_MODEL)

# The same bench, vectors and plusargs on both sides, as sign-off runs them,
# so only the RTL differs. Release 1.4's RTL must fail on a flow word, since
# that is where a centre shows.
metal-crop-check: $(METAL_SRC)/design.json $(SPEED_SRC)/design.json
	@test -n "$(METAL_PATCHED_RTL)" || { echo "metal-crop-check: no RTL in $(METAL_SRC)/design.json: FAIL"; exit 1; }
	@test -n "$(METAL_RELEASE_RTL)" || { echo "metal-crop-check: no release 1.4 RTL in $(SPEED_SRC)/design.json: FAIL"; exit 1; }
	@test -n "$(METAL_CROP_BENCH)" -a -n "$(METAL_CROP_TOP)" || { echo "metal-crop-check: no bench in $(METAL_SRC)/design.json: FAIL"; exit 1; }
	@test -n "$(METAL_CROP_RUN)" || { echo "metal-crop-check: $(METAL_SRC)/design.json has no single +test=$(METAL_CROP_TEST) run: FAIL"; exit 1; }
	@test -n "$(ICG_MODEL)" || { echo "metal-crop-check: no clock gate model in $(CELL_MODELS): FAIL"; exit 1; }
	@test -n "$(POPPY)" || { echo "metal-crop-check: no simulator: include tools/tools.mk first: FAIL"; exit 1; }
	@rm -rf $(METAL_CROP_DIR) && mkdir -p $(METAL_CROP_DIR)
	@echo "metal-crop-check: $(METAL_CROP_RUN)"
	@failed=0; \
	for side in patched release; do \
	  if test $$side = patched; then rtl="$(METAL_PATCHED_RTL)"; want=PASS; what="release 1.4.1 RTL"; \
	  else rtl="$(METAL_RELEASE_RTL)"; want=FAIL; what="release 1.4 RTL"; fi; \
	  log=$(METAL_CROP_DIR)/$$side.log; \
	  command="$(METAL_CROP_SIM) $(METAL_CROP_BENCH) $$rtl $(METAL_CROP_MODELS) --top $(METAL_CROP_TOP) $(METAL_CROP_RUN)"; \
	  echo "$$command" > $$log.cmd; \
	  start=$$(date +%s); \
	  timeout --kill-after=30s $(METAL_CROP_TIMEOUT) $$command > $$log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -qE '^(ofe_tb:|error:|BENCH)' $$log; then grep -E '^(ofe_tb:|error:|BENCH)' $$log | sed "s|^|  $$side: |"; \
	  else tail -20 $$log | sed "s|^|  $$side: |"; fi; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then seen=PASS; \
	  elif grep -q '^BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log; then seen=FAIL; else seen=none; fi; \
	  first=$${rtl%% *}; \
	  if test $$status -ne 0; then verdict="simulator exit $$status (a crash, a compile error or the time-out), not a bench verdict"; ok=0; \
	  elif test $$seen = none; then verdict="no bench verdict in the log"; ok=0; \
	  elif test $$seen != $$want; then verdict="BENCH $$seen, where BENCH $$want was due"; ok=0; \
	  elif test $$want = FAIL && ! grep -q '^error: flow word [0-9]*: expected' $$log; then verdict="BENCH FAIL, but not on a flow word"; ok=0; \
	  else verdict="BENCH $$seen as due"; ok=1; fi; \
	  if test $$ok = 1; then result=ok; else result=WRONG; failed=$$((failed + 1)); fi; \
	  echo "metal-crop-check: $$what ($${first%/*}/): $$verdict, simulator exit $$status after $$seconds s ($$result); log $$log"; \
	done; \
	if test $$failed -eq 0; then echo "metal-crop-check: PASS"; else echo "metal-crop-check: FAIL"; exit 1; fi
