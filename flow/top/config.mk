# dfse layout settings, by stage

TOP_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dfse
export DESIGN_NICKNAME = dfse
export PLATFORM = asap7

# Tile views, from the tile's own flow
export TILE_LEF ?= $(TOP_HOME)/build/tile/views/dfse_tile.lef
export TILE_LIB ?= $(TOP_HOME)/build/tile/views/dfse_tile_SS.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(TOP_HOME)/flow/top/rc.tcl
export SDC_FILE = $(TOP_HOME)/constraints/dfse.sdc
export SCAN_ENABLE_FREE = 1

# Outline
# Two rows of eight tiles either side of the spine. Tile origins sit on a 0.432 um grid, which is a
# multiple of the placement site and of the M3 and M5 track pitches, so the tiles' pins stay on track.
export TOP_GRID = 0.432
export TOP_CHANNEL = 6.048
export TOP_CENTRE_CHANNEL = 11.664
export TOP_EDGE_X = 3.024
export TOP_EDGE_Y = 2.16
export TOP_SPINE_HEIGHT = 49.95
export TOP_TILE_HALO = 1.08
export MACRO_PLACE_HALO = $(TOP_TILE_HALO) $(TOP_TILE_HALO)
# The core stands back from the die edge so that the spine's M5 and M6 straps stop short of the pins.
export TOP_CORE_MARGIN = 1.08
# The outline follows the tile's, derived by flow/top/outline.tcl from the tile outline
# (110.052 x 126.360 um): 2 x 3.024 + 8 x 110.052 + 6 x 6.048 + 11.664 = 934.416 um wide and
# 2 x 2.16 + 2 x 126.360 + 49.95 = 306.990 um high (286,856 um2), the core 1.08 um inside. The
# floorplan stops if the tile's LEF differs from this tile outline.
export TOP_TILE_SIZE = 110.052 126.360
export DIE_AREA = 0.000 0.000 934.416 306.990
export CORE_AREA = 1.080 1.080 933.336 305.910

# Floorplan
export FOOTPRINT_TCL = $(TOP_HOME)/flow/top/floorplan.tcl
export TAPCELL_TCL = $(TOP_HOME)/flow/top/tapcell.tcl
export PDN_TCL = $(TOP_HOME)/flow/top/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_HOME)/flow/scripts/scan_replace.tcl
# Pins are placed with the floorplan and again after the first global placement. The database keeps
# the constraints of pins.tcl for the second time.
export TOP_PIN_LAYERS_H = M4 M6
export TOP_PIN_LAYERS_V = M3 M5
export TOP_PIN_SPACING = -min_distance 1 -min_distance_in_tracks
export IO_PLACER_H = $(TOP_PIN_LAYERS_H)
export IO_PLACER_V = $(TOP_PIN_LAYERS_V)
export PLACE_PINS_ARGS = $(TOP_PIN_SPACING)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The spine's rows are about 6% full, so a low density costs nothing and keeps the port and
# mid-spine register banks from piling up into the narrow strips that overflowed global routing.
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOME)/flow/top/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOME)/flow/top/scan_stitch.tcl
export POST_RESIZE_TCL = $(TOP_HOME)/flow/top/region_members.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOME)/flow/top/place_repair.tcl
export PLACE_DENSITY = 0.3
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1

# Register regions
# The sample port region is 40 um deep, about 15 ps of wire from the pins, so that its 600 registers
# and their 1,200 gates spread out. The centre region holds every register of the spine's centre.
export TOP_PORT_REGION_DEPTH = 20
export TOP_SAMPLE_REGION_DEPTH = 40
export TOP_SAMPLE_REGISTERS = u_sample_port.*
export TOP_DECISION_REGISTERS = u_decision_port.*
export TOP_CENTRE_REGION_WIDTH = 60
export TOP_CENTRE_REGISTERS = u_mid_spine.* u_collect.* u_coef_path.* u_valid_delay.* u_scheduler.* \
    u_reset_release.* u_core_reset_sync.* u_axi_slave.* u_config_registers.* u_axi_reset_sync.*

# Corners
# Both corners from the clock tree on, with the tile's own Liberty of each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FF)

# Clock tree
# The trunk and the leaf drivers are placed by script before the tree builder finishes the leaves,
# and the leaves are delayed to the tiles' insertion delay before repair. The tree builder's flags
# come from the tool layer's TOP_CTS_ARGS.
export PRE_CTS_TCL = $(TOP_HOME)/flow/top/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_HOME)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export TOP_TILE_LIB = $(TILE_LIB)
export TOP_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export TOP_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export TOP_CLOCK_DELAY_STEP = 18.5
export TOP_CLOCK_REPEATER_DISTANCE = 120
export TOP_CLOCK_CENTRE_WIDTH = 60
export MIN_CLK_ROUTING_LAYER = M4
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOME)/flow/top/grt_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOME)/flow/top/grt_repair.tcl
export SKIP_REPORT_METRICS = 1

# Final database and GDS, with the tile's own GDS merged
export ADDITIONAL_GDS = $(TILE_GDS)
