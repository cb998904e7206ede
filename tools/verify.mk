# Equivalence of a layout netlist with the RTL, scan shift and unknown values at
# the ports. The Makefile includes this after its stages.

.PHONY: equiv scan-sim xcheck xcheck-rtl xcheck-netlist

comma := ,
empty :=
space := $(empty) $(empty)

NLDM := $(abspath $(PLATFORM_DIR))/lib/NLDM
CELL_MODELS := $(abspath $(PLATFORM_DIR))/verilog/stdcell
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
CELL_LIBS := $(foreach vt,L SL R,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,$(NLDM)/asap7sc7p5t_$(group)))

# Kit models of the regular-Vt cells. The other Vts get wrappers in the build folder.
KIT_MODELS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_TT_*.v)) $(CELL_MODELS)/empty.v
ICG_MODEL := $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_*.v)
SRAM_MODELS := $(foreach macro,$(MACROS),rtl/models/$(macro).v)
GATE_SIM = $(POPPY) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
RTL_SIM = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS)

# Equivalence
# The RTL ties the scan outputs and the layout stitches them, so both sides lose
# them. The stages of the synthesis run guide the search, which found no
# relation between the registers without them. eqcheck refuses a path through a
# symbolic link, and build/ is one, so it runs in the real folder.
EQUIV_STAGE ?= 4_place
EQUIV_NETLIST ?= $(PNR_DIR)/$(EQUIV_STAGE).v
EQUIV_DIR := $(BUILD)/equiv
INSERTED_OUTPUTS := scan_out
REFERENCE_LIBS := $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

equiv: $(EQUIV_NETLIST) $(NETLIST)
	@test -f $(SYNTH_DIR)/stages/ladder.txt || { echo "no synthesis stages in $(SYNTH_DIR)/stages: run make synth"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(REFERENCE_LIBS)) --remove-port $(INSERTED_OUTPUTS) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(INSERTED_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@work=$$(realpath $(EQUIV_DIR)); cd $$work && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' $$work/eqcheck.out || tail -5 $$work/eqcheck.out; \
	  echo "eqcheck exit $$status"; exit $$status

# Scan shift
SCAN_STAGE ?= 4_place
SCAN_NETLIST ?= $(PNR_DIR)/$(SCAN_STAGE).v
SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_TABLE ?=
SCAN_CHAIN_OPTIONS ?=
SCAN_SETTINGS = $(shell printf 'source flow/settings.tcl\nputs "$$scan_chains $$scan_clock_ports"\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

scan-sim: $(SCAN_NETLIST)
	@test -n "$(SCAN_SETTINGS)" || { echo "cannot read scan_chains and scan_clock_ports from flow/settings.tcl"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(if $(SCAN_TABLE),,python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(firstword $(SCAN_SETTINGS)) \
	  --clocks $(wordlist 2,$(words $(SCAN_SETTINGS)),$(SCAN_SETTINGS)) --out $(SCAN_DIR)/chains.txt $(SCAN_CHAIN_OPTIONS))
	python3 scripts/cell_wrappers.py --models $(CELL_MODELS) --out $(SCAN_DIR)/cells.v $(SCAN_NETLIST)
	@$(GATE_SIM) tests/scan/scan_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(KIT_MODELS) $(SRAM_MODELS) --top scan_tb \
	  +chains=$(or $(SCAN_TABLE),$(SCAN_DIR)/chains.txt) +seed=$(SCAN_SEED) > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	  echo "simulator exit $$status"; test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Unknown values at the ports, RTL and synthesized netlist
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_RTL_FILES ?= $(RTL_FILES)
XCHECK_LINES := 'unknown|words|status_err|XCHECK'

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@$(RTL_SIM) tests/xcheck/xcheck_tb.sv $(XCHECK_RTL_FILES) $(SRAM_MODELS) $(ICG_MODEL) --top xcheck_tb > $(XCHECK_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -E $(XCHECK_LINES) $(XCHECK_DIR)/rtl.log || tail -20 $(XCHECK_DIR)/rtl.log; \
	  echo "simulator exit $$status"; test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	python3 scripts/cell_wrappers.py --models $(CELL_MODELS) --out $(XCHECK_DIR)/cells.v $(XCHECK_NETLIST)
	@$(GATE_SIM) tests/xcheck/xcheck_tb.sv $(XCHECK_NETLIST) $(XCHECK_DIR)/cells.v $(KIT_MODELS) $(SRAM_MODELS) --top xcheck_tb \
	  > $(XCHECK_DIR)/netlist.log 2>&1; status=$$?; grep -E $(XCHECK_LINES) $(XCHECK_DIR)/netlist.log || tail -20 $(XCHECK_DIR)/netlist.log; \
	  echo "simulator exit $$status"; test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist.log

# Sustained workload on a layout netlist, or another bench run (GATESIM_FINAL_TEST)
# The run takes the plusargs of the bench's workload entry in design.json and
# the period of the first clock, as sign-off's bench run does. It runs in the
# four-state simulator because a Verilator build of the routed netlist with the
# kit's cell models gave a wrong flow word within 3,500 cycles.
GATESIM_FINAL_NETLIST ?= $(PNR_DIR)/8_finish.v
GATESIM_FINAL_DIR ?= $(BUILD)/gatesim_final
GATESIM_FINAL_TIMEOUT ?= 30m
GATESIM_FINAL_DESIGN ?= design.json
GATESIM_FINAL_BENCH ?= tb/ofe_tb.sv
GATESIM_FINAL_TEST ?= workload
GATESIM_FINAL_RUN = $(shell python3 -c 'import json; design = json.load(open("$(GATESIM_FINAL_DESIGN)")); \
  runs = [run for run in design["bench"]["plusargs"] if "+test=$(GATESIM_FINAL_TEST)" in run.split()]; \
  len(runs) == 1 and print(runs[0], "+period_ns=" + str(design["clocks"][0]["period_ns"]))')
GATESIM_FINAL_LINES := '^(ofe_tb:|FIGURE|BENCH|error:)'

gatesim-final:
	@test -f $(GATESIM_FINAL_NETLIST) || { echo "no netlist at $(GATESIM_FINAL_NETLIST): FAIL"; exit 1; }
	@test -n "$(GATESIM_FINAL_RUN)" || { echo "$(GATESIM_FINAL_DESIGN) has no single +test=$(GATESIM_FINAL_TEST) run: FAIL"; exit 1; }
	@mkdir -p $(GATESIM_FINAL_DIR)
	@rm -f $(GATESIM_FINAL_DIR)/sim.log
	@sha256sum $(GATESIM_FINAL_NETLIST)
	python3 scripts/cell_wrappers.py --models $(CELL_MODELS) --out $(GATESIM_FINAL_DIR)/cells.v $(GATESIM_FINAL_NETLIST)
	@start=$$(date +%s); \
	  timeout --kill-after=30s $(GATESIM_FINAL_TIMEOUT) $(GATE_SIM) $(GATESIM_FINAL_BENCH) $(GATESIM_FINAL_NETLIST) $(GATESIM_FINAL_DIR)/cells.v \
	  $(KIT_MODELS) $(SRAM_MODELS) --top ofe_tb $(GATESIM_FINAL_RUN) > $(GATESIM_FINAL_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E $(GATESIM_FINAL_LINES) $(GATESIM_FINAL_DIR)/sim.log || tail -20 $(GATESIM_FINAL_DIR)/sim.log; \
	  test $$status -eq 124 && echo "simulator stopped after $(GATESIM_FINAL_TIMEOUT)"; \
	  echo "simulator exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(GATESIM_FINAL_DIR)/sim.log && ! grep -q 'BENCH FAIL' $(GATESIM_FINAL_DIR)/sim.log

.PHONY: gatesim-final
