# dfse_tile layout settings for OpenROAD-flow-scripts

export DESIGN_NAME = dfse_tile
export DESIGN_NICKNAME = dfse_tile
export PLATFORM = asap7

FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Libraries and corners
# LVT is listed first, so clock buffers, ties, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# Synthesis
# The netlist comes from the project's own synthesis step, so the flow's synthesis settings stay
# empty.
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export ADDER_MAP_FILE =
export SDC_FILE = $(PROJECT_ROOT)/constraints/dfse_tile.sdc
export TILE_SDC = $(SDC_FILE)
export SCAN_ENABLE_FREE = 1

# Floorplan
# The outline is derived by flow/tile/outline.py from the scan netlist of the released RTL and fixed
# with it. Release 1.1's scan netlist, 7,758.9 um2 of cells at 58% starting utilization, gives a
# core of 107.892 x 124.200 um (height over width 1.15, on the site and row grid) and 1.08 um to the
# die edge, 110.052 x 126.360 um of die (13,906.2 um2; the specification's Sizing section). Release
# 1.0's netlist took 116.046 x 133.110 um.
export DIE_AREA = 0 0 110.052 126.360
export CORE_AREA = 1.080 1.080 108.972 125.280
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# Clock tree
# The tree's buffers (BUFx8 and BUFx4 in LVT) and its skew bound come from the tool layer's
# TILE_CTS_ARGS. Repair waits for the hook, which reads the port budgets against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export SKIP_REPORT_METRICS = 1
