# Tool invocations for the Makefile. Every tool-specific command line lives here.

# synthesis: gatesyn runs tools/synth.tcl
SYNTH_TOOL = gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl $(BUILD)/synth.v $(BUILD)/reports constraints/func.sdc \
	$(addprefix -include ,$(RTL_INCLUDES)) $(RTL_FILES)

# layout: laypnr runs each stage script under flow/, with the build folder in $BUILD
LAYOUT_TOOL = laypnr
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT = BUILD=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads 8 -no_splash -exit

# Parasitics of a routed DEF: OpenROAD extracts them, because laypnr's extract_parasitics gives
# the same SPEF with and without the cuts' resistance set, and 200.0 pF of net capacitance on the
# layout of run 11 where OpenROAD's extraction gives 185.1 pF, as sign-off does.
EXTRACT = openroad -threads 4 -no_init -no_splash -exit

# GDS merge: KLayout's Python module streams the DEF with the platform's layer map and the cells'
# own layouts
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_MERGE = $(PYTHON_EXE) flow/gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM)/lef/fakeram7_2048x39.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	--gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	--allow-empty 'fakeram.*'

# simulation: poppy runs four-state simulations of the RTL (tb/bench.mk)
SIM_FOURSTATE = poppy sim
SIM_FOURSTATE_TOP = --top

# versions, hashed into every stage so that a new tool reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

# scan shift simulation: laypnr writes the netlist of a layout, and poppy compiles and runs the
# four-state testbench (scripts/scan_shift.py), both on four threads
SCAN_WRITE_NETLIST = $(LAYOUT_TOOL) -threads 4 -no_splash -exit flow/scan_netlist.tcl
SCAN_SIMULATOR = $(SIM_FOURSTATE) --threads 4 --build-threads 4 -nospecify

# Project targets (scripts/*.tcl): laypnr sessions on four threads. The idle-power target runs the
# workload on the layout's netlist in poppy, two-state from a random start so that flops without
# a reset do not carry X, two windows side by side on two threads each.
TARGET_LAYOUT = BUILD=$(BUILD) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads 4 -no_splash -exit
SIM_NETLIST = poppy sim -nospecify --threads 2 --build-threads 2 --two-state=random:1 --two-state-module $(DESIGN)
SIM_NETLIST_TOP = --top
