# Release 1.4.1's centre predictor against release 1.4's (center_pivot.sby),
# on the two copies in the build folder: proof and cover must give PASS and
# the broken copies FAIL, e.g. make formal-center-pivot CENTER_PIVOT_BROKEN_TASKS=

CENTER_PIVOT_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
CENTER_PIVOT_DIR ?= $(BUILD)/formal_metal
SBY ?= sby

CENTER_PIVOT_PASS_TASKS ?= proof cover
CENTER_PIVOT_BROKEN_TASKS ?= broken broken_outputs off_by_one_outputs

.PHONY: formal-center-pivot

formal-center-pivot: $(SPEED_SRC)/design.json $(METAL_SRC)/design.json
	@mkdir -p $(CENTER_PIVOT_DIR)
	@failed=0; for task in $(CENTER_PIVOT_PASS_TASKS) $(CENTER_PIVOT_BROKEN_TASKS); do \
	  case " $(CENTER_PIVOT_BROKEN_TASKS) " in *" $$task "*) due=FAIL; due_status=2;; *) due=PASS; due_status=0;; esac; \
	  work=$(abspath $(CENTER_PIVOT_DIR))/center_pivot_$$task; log=$(CENTER_PIVOT_DIR)/center_pivot_$$task.log; \
	  rm -f $$work/status; \
	  (cd $(CENTER_PIVOT_SRC) && SPEED_RTL=$(abspath $(SPEED_SRC))/rtl METAL_RTL=$(abspath $(METAL_SRC))/rtl \
	    $(SBY) -f -d $$work center_pivot.sby $$task) > $$log 2>&1; status=$$?; \
	  verdict=$$(head -1 $$work/status 2>/dev/null | cut -d' ' -f1); \
	  seconds=$$(head -1 $$work/status 2>/dev/null | cut -d' ' -f3); \
	  grep -E '(summary: |ERROR)' $$log | sed -e 's/^SBY [0-9: ]*\[[^]]*\] //' -e 's/^summary: /  /' | grep -v 'Elapsed'; \
	  if [ "$$status" = "$$due_status" ] && [ "$$verdict" = "$$due" ]; then result=ok; else result=WRONG; failed=1; fi; \
	  echo "formal-center-pivot $$task: $${verdict:-ERROR} in $${seconds:-?} s, $$due due ($$result; sby exit $$status, log $$log)"; \
	done; \
	if [ $$failed = 0 ]; then echo "formal-center-pivot: PASS"; else echo "formal-center-pivot: FAIL"; fi; exit $$failed
