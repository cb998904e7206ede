# How each tool of the flow is invoked. The Makefile uses only these variables.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# gatesyn lets an SDC read only below its own folder and DESIGN_DIR; release
# 1.3's constraints in constraints/speed/ source the shared files above them.
SYNTH = DESIGN_DIR=$(CURDIR)/constraints $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -exit
# Options and commands of the layout tool beyond OpenROAD's, which flow/common.tcl sources
export FLOW_HOOKS := tools/layout_hooks.tcl
VIEWER = QT_QPA_PLATFORM=offscreen openroad -gui -exit
GDS_MERGE = klayout -zz -r flow/merge_gds.py
SIM = $(POPPY) sim
EQUIV = $(EQCHECK) --config
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version
