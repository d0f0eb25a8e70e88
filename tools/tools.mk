# Synthesis, layout, simulation and equivalence tools, with their options

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 6

# ASAP7 views of one corner, LVT first
# $(call asap7_libs,CORNER) with CORNER one of SS, TT, FF
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
asap7_libs = $(foreach vt,LVT RVT SLVT,\
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_SLOW_LIBS = $(call asap7_libs,SS)
ASAP7_TYPICAL_LIBS = $(call asap7_libs,TT)
ASAP7_FAST_LIBS = $(call asap7_libs,FF)
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis
# SLVT counts 30% larger than its twins for its leakage, so it goes only where a path needs it.
SYNTH_LEAK_PRICE ?= 0.3

# Hardened blocks enter as their Liberty cell and LEF, listed after the kit's views. A module of the
# RTL with a cell's name is then that cell, not synthesized again.
SYNTH_MACRO_LIBS ?=
SYNTH_MACRO_LEFS ?=

# $(call synthesize,TOP,FILES,SDC,OUT,PARAMETERS)
define synthesize
	mkdir -p $(4)
	$(GATESYN) tools/synth.tcl top=$(1) 'files=$(2)' sdc=$(3) out=$(4) 'params=$(5)' \
	    threads=$(TOOL_THREADS) leak_price=$(SYNTH_LEAK_PRICE) 'libs=$(ASAP7_SLOW_LIBS) $(SYNTH_MACRO_LIBS)' \
	    'lefs=$(ASAP7_LEFS) $(SYNTH_MACRO_LEFS)' > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
endef

# Layout
# OpenROAD-flow-scripts runs its steps on the layout tool. The platform's list of barred cells is
# replaced here, as the platform would overwrite one given in the design's settings: DFFHQx4 has no
# scan twin, while scan flops and clock gates stay free for sizing.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHLx* DLLx*
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(TOOL_THREADS) 'DONT_USE_CELLS=$(LAYOUT_DONT_USE)'

# Clock tree
# The tree builder spends skew on setup unless -max_skew bounds it, and the port registers must stay
# within 30 ps of the mean arrival. BUFx8 and BUFx4 under a 30 ps bound took 0.28 mW a tile less
# than BUFx12 under 20 ps, for a tree about 20 ps longer. These flags replace the flow's
# CTS_BUF_LIST and the rest.
TILE_CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 30

# Repair after detailed routing, on extracted wires (route_eco.tcl)
TILE_ROUTE_ECO = $(abspath tools/route_eco.tcl)
TILE_ROUTE_ECO_HOLD_MARGIN = 5

# Settings of the tile's layout flow that name the tool's own commands or options
TILE_LAYOUT_TOOL_SETTINGS = 'CTS_ARGS=$(TILE_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(TILE_ROUTE_ECO) \
    ROUTE_ECO_HOLD_MARGIN=$(TILE_ROUTE_ECO_HOLD_MARGIN)

# The layout tool's command line for one script in a session of its own, for recipes that handle
# its exit status themselves
LAYOUT_COMMAND = $(LAYPNR) -exit -threads $(TOOL_THREADS)

# $(call layout_script,SCRIPT,LOG): one script in a session of its own
define layout_script
	$(LAYOUT_COMMAND) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence
# $(call equivalence,TOP,FILES,PARAMETERS,NETLIST,STAGES,FOLDER,RESETS): the netlist against the RTL
# in functional mode, from the resets given as NAME=VALUE. eqcheck refuses paths through links, so the folder is taken as its real path.
EQUIVALENCE_BUDGET ?= 1800
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(addprefix -G ,$(3)) --remove-port scan_out $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) \
	    --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail -20 $(6)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --folder $(6) --reference $(6)/in/ref.v --netlist $(4) --top $(1) \
	    $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) --hints $(5) $(addprefix --reset ,$(7)) --budget $(EQUIVALENCE_BUDGET) --threads $(TOOL_THREADS)
	cd "$$(realpath $(6))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
endef

# Top level
# The top's tree builder finishes only the leaves below the scripted trunk, whose nets the trunk
# script adds to these flags; the leaves' own skew is bounded at 20 ps, tighter than the tile's 30.
TOP_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 20 -apply_ndr none
# Buffers at the routed top's inputs, routed in place (top_eco.tcl)
TOP_ECO = $(abspath tools/top_eco.tcl)
# Timing repair on the top's global routes changes only the cells of failing paths, with no new
# buffers: with -few_cells alone, and with -skip_last_gasp or -repair_tns 0 added, its final row still
# added 14,358 buffers and resized 30,641 cells on long bus wires that had met (5_1_grt.log of trial
# builds); with -skip_buffering it resized 410 cells and left -1.5 ps at SS for the later stages.
TOP_GRT_REPAIR_ARGS = -few_cells -skip_last_gasp -skip_buffering
TOP_LAYOUT_TOOL_SETTINGS = 'CTS_ARGS=$(TOP_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(TILE_ROUTE_ECO) \
    ROUTE_ECO_HOLD_MARGIN=$(TILE_ROUTE_ECO_HOLD_MARGIN) 'GRT_REPAIR_ARGS=$(TOP_GRT_REPAIR_ARGS)'

# Simulation of the project's own checks
# $(call simulate,FOLDER,FILES,TOP,LOG): a four-state run of the file list FILES inside FOLDER. It
# fails on an error or a failed assertion, and shows the end of its log.
SIMULATE_THREADS ?= 3
define simulate
	cd $(1) && $(POPPY) sim -f $(2) --top $(3) --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS) \
	    > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(call simulate_dump,FILES,TOP,LOG,PLUSARGS,DUMP): a run from the project's root, which the benches'
# vectors are found from, with every signal dumped as VCD
define simulate_dump
	$(POPPY) sim -f $(1) --top $(2) --threads $(SIMULATE_THREADS) --build-threads $(SIMULATE_THREADS) \
	    $(4) -vcd $(5) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
