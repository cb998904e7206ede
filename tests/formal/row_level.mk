# Sign-off's mutant 22 on release 1.2 (row_level.sby), on the release copy in
# GATING_SRC: the proofs must give PASS and the broken variants FAIL, e.g.
# make formal-row-level ROW_LEVEL_PROOF_TASKS=readers ROW_LEVEL_BROKEN_TASKS=

ROW_LEVEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
FORMAL_DIR ?= $(BUILD)/formal
GATING_SRC ?= $(BUILD)/gating/src
SBY ?= sby

ROW_LEVEL_PROOF_TASKS ?= ingest readers
ROW_LEVEL_BROKEN_TASKS ?= ingest_broken ingest_unmasked readers_broken

.PHONY: formal-row-level

formal-row-level: $(GATING_SRC)/design.json
	@mkdir -p $(FORMAL_DIR)
	@failed=0; for task in $(ROW_LEVEL_PROOF_TASKS) $(ROW_LEVEL_BROKEN_TASKS); do \
	  case " $(ROW_LEVEL_BROKEN_TASKS) " in *" $$task "*) due=FAIL; due_status=2;; *) due=PASS; due_status=0;; esac; \
	  work=$(abspath $(FORMAL_DIR))/row_level_$$task; log=$(FORMAL_DIR)/row_level_$$task.log; \
	  rm -f $$work/status; \
	  (cd $(ROW_LEVEL_SRC) && GATING_RTL=$(abspath $(GATING_SRC))/rtl \
	    $(SBY) -f -d $$work row_level.sby $$task) > $$log 2>&1; status=$$?; \
	  verdict=$$(head -1 $$work/status 2>/dev/null | cut -d' ' -f1); \
	  seconds=$$(head -1 $$work/status 2>/dev/null | cut -d' ' -f3); \
	  grep -E '(summary: |ERROR)' $$log | sed -e 's/^SBY [0-9: ]*\[[^]]*\] //' -e 's/^summary: /  /' | grep -v 'Elapsed'; \
	  if [ "$$status" = "$$due_status" ] && [ "$$verdict" = "$$due" ]; then result=ok; else result=WRONG; failed=1; fi; \
	  echo "formal-row-level $$task: $${verdict:-ERROR} in $${seconds:-?} s, $$due due ($$result; sby exit $$status, log $$log)"; \
	done; exit $$failed
