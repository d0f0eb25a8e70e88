# dfse: synthesis and layout targets of the top, all results under build/top

PROJECT_ROOT := $(abspath .)
TOP_BUILD ?= $(PROJECT_ROOT)/build/top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/dfse.sdc
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/dfse.v
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/dfse/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_THREADS ?= 6

# Tile views
# The top works on its own copy of the tile's hand-off views, so that a rerun of the tile does not
# change a top run half way. The copy is made where it is missing, and top-tile-views renews it.
TILE_HANDOFF ?= $(PROJECT_ROOT)/build/tile/views
TILE_VIEWS ?= $(TOP_BUILD)/tile_views
TILE_VIEW_FILES = dfse_tile.lef dfse_tile.gds dfse_tile.v dfse_tile_SS.lib dfse_tile_TT.lib dfse_tile_FF.lib \
    dfse_tile_openroad.spef
TILE_LEF ?= $(TILE_VIEWS)/dfse_tile.lef
TILE_LIB ?= $(TILE_VIEWS)/dfse_tile_SS.lib
TILE_LIB_FF ?= $(TILE_VIEWS)/dfse_tile_FF.lib
TILE_GDS ?= $(TILE_VIEWS)/dfse_tile.gds

$(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES)):
	mkdir -p $(TILE_VIEWS)
	cp -p $(TILE_HANDOFF)/$(notdir $@) $@

ifdef TILE_BUILD
$(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES)): | $(TILE_BUILD)/views.done
endif

.PHONY: top-tile-views
top-tile-views:
	mkdir -p $(TILE_VIEWS)
	cp -p $(addprefix $(TILE_HANDOFF)/,$(TILE_VIEW_FILES)) $(TILE_VIEWS)/

# The top's layout adds no SLVT cell: the spine keeps only those that synthesis chose. The spine is
# bound by its wires, and with SLVT barred the setup repair after placement reached +51.9 ps at SS
# with 6% SLVT, against +65.5 ps with 24%.
# Buffers and delay cells are LVT alone. The sample inputs get five or six hold buffers each, and an
# RVT buffer's delay at SS is 1.86 to 1.94 times its delay at FF against 1.70 to 1.77 in LVT (BUFx2,
# BUFx4, HB1xp67, HB2xp67), so RVT hold chains left the sample inputs 4 ps short of setup at SS with
# 8 to 25 ps of hold at FF in a trial build.
TOP_DONT_USE = $(LAYOUT_DONT_USE) *_ASAP7_75t_SL BUFx*_ASAP7_75t_R HB*_ASAP7_75t_R

TOP_FLOW = $(LAYOUT_MAKE) 'DONT_USE_CELLS=$(TOP_DONT_USE)' NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk \
    WORK_HOME=$(TOP_BUILD)/orfs TOP_BUILD=$(TOP_BUILD) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
    TILE_LIB_FF=$(TILE_LIB_FF) TILE_GDS=$(TILE_GDS) $(TOP_LAYOUT_TOOL_SETTINGS)

.PHONY: top-synth top-floorplan top-place top-image top-check-floorplan top-cts top-grt top-route top-final top-views

# Synthesis
# The tile is a black box with its Liberty timing, so the netlist holds the spine alone.
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): TOOL_THREADS = $(TOP_THREADS)
$(TOP_NETLIST): SYNTH_MACRO_LIBS = $(TILE_LIB)
$(TOP_NETLIST): SYNTH_MACRO_LEFS = $(TILE_LEF)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TILE_LIB) $(TILE_LEF) tools/synth.tcl tools/tools.mk
	$(call synthesize,dfse,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH),)

# Floorplan: tiles, pins, spine rows, taps and the power grid
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB) flow/top/config.mk \
    flow/top/outline.tcl flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl \
    flow/top/tapcell.tcl flow/top/pdn.tcl flow/top/rc.tcl flow/scripts/rc.tcl flow/scripts/scan_replace.tcl \
    flow/scripts/scan_common.tcl

$(TOP_BUILD)/floorplan.done: $(TOP_FLOORPLAN_INPUTS) $(addprefix $(TILE_VIEWS)/,$(TILE_VIEW_FILES))
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	touch $@

top-floorplan: $(TOP_BUILD)/floorplan.done

# Placement, its slow-corner timing and pictures
$(TOP_BUILD)/place.done: TOOL_THREADS = $(TOP_THREADS)
$(TOP_BUILD)/place.done: $(TOP_BUILD)/floorplan.done flow/top/regions.tcl flow/top/scan_stitch.tcl flow/top/place_repair.tcl flow/top/region_members.tcl \
    flow/top/report_place.tcl flow/top/image.tcl
	$(TOP_FLOW) do-place
	mkdir -p $(TOP_REPORTS)
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(TOP_SDC) TOP_REPORTS=$(TOP_REPORTS) \
	TOP_LIBS='$(ASAP7_SLOW_LIBS) $(TILE_LIB)' TOP_DEF=$(TOP_BUILD)/dfse_placed.def \
	TOP_VERILOG=$(TOP_BUILD)/dfse_placed.v PLATFORM_DIR=$(ASAP7_DIR) \
	$(call layout_script,flow/top/report_place.tcl,$(TOP_REPORTS)/place.log)
	TOP_IMAGE_LEFS='$(ASAP7_LEFS) $(TILE_LEF)' TOP_DEF=$(TOP_BUILD)/dfse_placed.def \
	TOP_IMAGE=$(TOP_BUILD)/dfse_placed.png TOP_IMAGE_SMALL=$(TOP_BUILD)/dfse_placed_small.png \
	TOP_IMAGE_WEST=$(TOP_BUILD)/dfse_placed_west.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/top/image.tcl > $(TOP_REPORTS)/image.log 2>&1
	touch $@

top-place: $(TOP_BUILD)/place.done

# Picture of the placed top for the documents
TOP_IMAGE := doc/images/dfse_placed.png

top-image: $(TOP_BUILD)/place.done flow/top/image.tcl
	TOP_IMAGE_LEFS='$(ASAP7_LEFS) $(TILE_LEF)' TOP_DEF=$(TOP_BUILD)/dfse_placed.def \
	TOP_IMAGE=$(TOP_BUILD)/dfse_placed.png TOP_IMAGE_SMALL=$(TOP_IMAGE) \
	TOP_IMAGE_WEST=$(TOP_BUILD)/dfse_placed_west.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/top/image.tcl > $(TOP_REPORTS)/image_doc.log 2>&1 || { tail -20 $(TOP_REPORTS)/image_doc.log; exit 1; }
	ls -l $(TOP_IMAGE)

# Picture of the routed top for the documents
TOP_ROUTED_IMAGE := doc/images/dfse_routed.png

.PHONY: top-image-routed
top-image-routed: $(TOP_BUILD)/final.done flow/top/image_routed.tcl
	TOP_IMAGE_LEFS='$(ASAP7_LEFS) $(TILE_LEF)' TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_IMAGE=$(TOP_ROUTED_IMAGE) \
	QT_QPA_PLATFORM=offscreen openroad -exit flow/top/image_routed.tcl > $(TOP_REPORTS)/image_routed.log 2>&1 \
	    || { tail -20 $(TOP_REPORTS)/image_routed.log; exit 1; }
	ls -l $(TOP_ROUTED_IMAGE)

# Floorplan targets of the placed top
top-check-floorplan: $(TOP_BUILD)/place.done
	$(PYTHON) scripts/check_top_floorplan.py $(TOP_BUILD)/dfse_placed.def --tile-lef $(TILE_LEF) \
	    --settings flow/top/config.mk

# Stage reports
# $(call top_reports,DATABASE,PARASITICS,STAGE): timing and clock figures at SS and FF in both modes,
# each in a session of its own with one corner loaded
TOP_SHIFT_SDC := constraints/dfse_shift.sdc
# Fill of every threshold, since the rows keep each cell's own implant
TOP_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
TOP_LIBS_SS = $(ASAP7_SLOW_LIBS) $(TILE_LIB)
TOP_LIBS_FF = $(ASAP7_FAST_LIBS) $(TILE_LIB_FF)
define top_reports
	mkdir -p $(TOP_REPORTS)
	for corner in SS FF; do \
	    for mode in func shift; do \
	        sdc=$(TOP_SDC); [ $$mode = shift ] && sdc=$(TOP_SHIFT_SDC); \
	        export TOP_DB=$(1) TOP_SDC=$$sdc TOP_CORNER=$$corner TOP_MODE=$$mode TOP_PARASITICS=$(2) \
	            TOP_REPORT=$(TOP_REPORTS)/$(3)_$${mode}_$${corner} TOP_LIBS_SS='$(TOP_LIBS_SS)' \
	            TOP_LIBS_FF='$(TOP_LIBS_FF)' PLATFORM_DIR=$(ASAP7_DIR); \
	        $(call layout_script,flow/top/report_timing.tcl,$(TOP_REPORTS)/$(3)_$${mode}_$${corner}.log); \
	    done; \
	done
	cat $(TOP_REPORTS)/$(3)_*_[SF][SF].txt
endef

# Clock tree
# Trunk and leaf drivers by script, leaves by the tree builder, the leaves delayed to the tiles'
# insertion delay, then the port budgets read again and timing and hold repaired at both corners.
$(TOP_BUILD)/cts.done: $(TOP_BUILD)/place.done flow/top/clock_trunk.tcl flow/top/clock_balance.tcl flow/top/cts_post.tcl \
    flow/top/report_timing.tcl
	$(TOP_FLOW) do-cts
	$(call top_reports,$(TOP_RESULTS)/4_cts.odb,placement,cts)
	touch $@

top-cts: $(TOP_BUILD)/cts.done

# Global route
# Congestion is judged here, before the detailed router starts: any overflow stops the build.
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/cts.done flow/top/grt_layers.tcl flow/top/grt_repair.tcl \
    scripts/check_congestion.py
	$(TOP_FLOW) do-5_1_grt
	$(call top_reports,$(TOP_RESULTS)/5_1_grt.odb,global_routing,grt)
	$(PYTHON) scripts/check_congestion.py $(TOP_BUILD)/orfs/logs/asap7/dfse/base/5_1_grt.log
	touch $@

top-grt: $(TOP_BUILD)/grt.done

# Detailed route, fill cells and extracted wires
$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done flow/top/extract.tcl flow/top/net_names.tcl
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	TOP_DB=$(TOP_RESULTS)/5_route.odb TOP_NAMED_DB=$(TOP_BUILD)/dfse_route.odb TOP_SPEF=$(TOP_BUILD)/dfse_route.spef \
	PLATFORM_DIR=$(ASAP7_DIR) $(call layout_script,flow/top/extract.tcl,$(TOP_REPORTS)/route_extract.log)
	$(call top_reports,$(TOP_BUILD)/dfse_route.odb,$(TOP_BUILD)/dfse_route.spef,route)
	touch $@

top-route: $(TOP_BUILD)/route.done

# Final database, DEF and netlist, GDS with the tile's GDS merged
# The inputs get buffers where they meet logic or miss hold at FF with setup to spare at SS, and
# registers with a shorter hold time behind inputs that miss hold with less setup to spare. The
# slacks come from OpenROAD's extraction and timer on the DEF, one corner a session as sign-off
# does: the layout tool's own extraction read hold at the sample inputs 20 ps better than
# sign-off's (run top 106), where OpenROAD's gave sign-off's figure to 0.1 ps. Buffers go in under
# 5 ps of hold, for their own wires; registers are swapped under 2 ps.
TOP_SLACK = TOP_LEFS='$(ASAP7_LEFS) $(TILE_LEF)' TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_SDC=$(TOP_SDC) \
    TOP_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules TOP_PLATFORM_RC=$(ASAP7_DIR)/setRC.tcl

# The final reports time the layout in OpenROAD on OpenROAD's extraction, as sign-off does.
TOP_OPENROAD_SPEF := $(TOP_BUILD)/dfse_final_openroad.spef

$(TOP_BUILD)/final.done: $(TOP_BUILD)/route.done flow/top/final_names.tcl flow/top/net_names.tcl \
    flow/top/port_slack_extracted.tcl $(TOP_ECO) flow/scripts/extract_openroad.tcl flow/scripts/report_final.tcl
	$(TOP_FLOW) do-finish
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_FINAL=$(TOP_RESULTS)/6_final \
	$(call layout_script,flow/top/final_names.tcl,$(TOP_REPORTS)/net_names.log)
	$(TOP_SLACK) TOP_LIBS='$(TOP_LIBS_FF)' TOP_DELAY=min TOP_SLACK_LIST=$(TOP_REPORTS)/input_hold_FF.txt \
	    openroad -exit flow/top/port_slack_extracted.tcl > $(TOP_REPORTS)/input_hold_FF.log 2>&1 \
	    || { tail -20 $(TOP_REPORTS)/input_hold_FF.log; exit 1; }
	$(TOP_SLACK) TOP_LIBS='$(TOP_LIBS_SS)' TOP_DELAY=max TOP_SLACK_LIST=$(TOP_REPORTS)/input_setup_SS.txt \
	    openroad -exit flow/top/port_slack_extracted.tcl > $(TOP_REPORTS)/input_setup_SS.log 2>&1 \
	    || { tail -20 $(TOP_REPORTS)/input_setup_SS.log; exit 1; }
	TOP_LIBS='$(TOP_LIBS_SS)' TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_FINAL=$(TOP_RESULTS)/6_final \
	TOP_HOLD_LIST=$(TOP_REPORTS)/input_hold_FF.txt TOP_SETUP_LIST=$(TOP_REPORTS)/input_setup_SS.txt \
	TOP_ECO_HOLD_MARGIN=5 TOP_ECO_SWAP_BELOW=2 TOP_ECO_BUFFER=BUFx2_ASAP7_75t_L \
	TOP_ECO_REGISTER=SDFHx4_ASAP7_75t_R TOP_FILL_CELLS='$(TOP_FILL_CELLS)' \
	$(call layout_script,$(TOP_ECO),$(TOP_REPORTS)/input_eco.log)
	$(TOP_FLOW) do-gds
	$(call extract_openroad,$(ASAP7_LEFS) $(TILE_LEF),$(TOP_RESULTS)/6_final.def,$(TOP_OPENROAD_SPEF),$(TOP_REPORTS)/extract_openroad.log)
	$(call final_reports,$(ASAP7_LEFS) $(TILE_LEF),$(TOP_LIBS_SS),$(TOP_LIBS_FF),$(TOP_RESULTS)/6_final.def,$(TOP_OPENROAD_SPEF),$(TOP_SDC),$(TOP_SHIFT_SDC),$(TOP_REPORTS))
	touch $@

top-final: $(TOP_BUILD)/final.done

# Hand-off views
# Each corner's Liberty is written in a session with that corner alone, since a session with several
# gives every view the slow corner's clock-to-output. The SDC is read without its port driver, and
# every corner reads the final reports' OpenROAD extraction.
TOP_VIEWS := $(TOP_BUILD)/views

$(TOP_BUILD)/views.done: $(TOP_BUILD)/final.done flow/top/write_views.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in SS TT FF; do \
	    export TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SDC=$(TOP_SDC) TOP_CORNER=$$corner TOP_VIEWS_DIR=$(TOP_VIEWS) \
	        TOP_SPEF=$(TOP_OPENROAD_SPEF) \
	        TOP_LIBS_SS='$(TOP_LIBS_SS)' TOP_LIBS_TT='$(ASAP7_TYPICAL_LIBS) $(TILE_VIEWS)/dfse_tile_TT.lib' \
	        TOP_LIBS_FF='$(TOP_LIBS_FF)' PLATFORM_DIR=$(ASAP7_DIR); \
	    $(call layout_script,flow/top/write_views.tcl,$(TOP_VIEWS)/views_$${corner}.log); \
	done
	cp $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_VIEWS)/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/dfse.gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_VIEWS)/dfse.def
	touch $@

top-views: $(TOP_BUILD)/views.done

# Hand-off constraints, as the tile's (tile.mk), with the tile's views of each corner
TOP_HANDOFF_SDC := $(TOP_BUILD)/handoff_sdc

.PHONY: top-handoff-sdc
$(TOP_BUILD)/handoff_sdc.done: $(TOP_BUILD)/final.done flow/scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(PYTHON) scripts/handoff_sdc.py build --level dfse --lefs $(ASAP7_LEFS) $(TILE_LEF) --libs-SS $(TOP_LIBS_SS) \
	    --libs-TT $(ASAP7_TYPICAL_LIBS) $(TILE_VIEWS)/dfse_tile_TT.lib --libs-FF $(TOP_LIBS_FF) \
	    --def $(TOP_RESULTS)/6_final.def --spef $(TOP_OPENROAD_SPEF) --sdc-func $(TOP_SDC) --sdc-shift $(TOP_SHIFT_SDC) \
	    --commit '$(LAYOUT_COMMIT)' --out $(TOP_HANDOFF_SDC) --jobs $(HANDOFF_SDC_JOBS)
	touch $@

top-handoff-sdc: $(TOP_BUILD)/handoff_sdc.done

# Flat timing across both levels and routed track use
# Each level's final netlist and SPEF, the tiles' SPEF by instance path, one corner a session. The
# wires of both levels are OpenROAD's extraction of their final DEFs, as sign-off's are.
.PHONY: top-flat-timing top-track-use
top-flat-timing: $(TOP_BUILD)/views.done $(TILE_VIEWS)/dfse_tile_openroad.spef scripts/flat_timing.tcl
	mkdir -p $(TOP_REPORTS)
	rm -f $(TOP_REPORTS)/flat_*.txt*
	status=0; for corner in SS FF; do \
	    libs='$(ASAP7_SLOW_LIBS)'; [ $$corner = FF ] && libs='$(ASAP7_FAST_LIBS)'; \
	    export FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_TILE_NETLIST=$(TILE_VIEWS)/dfse_tile.v \
	        FLAT_TOP_NETLIST=$(TOP_VIEWS)/dfse.v FLAT_SDC=$(TOP_SDC) FLAT_TOP_SPEF=$(TOP_OPENROAD_SPEF) \
	        FLAT_TILE_SPEF=$(TILE_VIEWS)/dfse_tile_openroad.spef FLAT_REPORT=$(TOP_REPORTS)/flat_$$corner.txt; \
	    $(LAYOUT_COMMAND) scripts/flat_timing.tcl > $(TOP_REPORTS)/flat_$${corner}.log 2>&1 \
	        || status=1; \
	done; \
	cat $(TOP_REPORTS)/flat_SS.txt $(TOP_REPORTS)/flat_FF.txt; exit $$status

top-track-use: $(TOP_BUILD)/final.done scripts/track_use.py
	$(PYTHON) scripts/track_use.py $(TOP_RESULTS)/6_final.def --tile-lef $(TILE_LEF) --output $(TOP_REPORTS)/track_use.txt

# IR feed points of sign-off, from the final grid
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/final.done scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $(TOP_RESULTS)/6_final.def --toml signoff/dfse.toml

# Stage reports of the routed top alone, from its extracted wires
.PHONY: top-route-reports
top-route-reports: $(TOP_BUILD)/route.done
	TOP_DB=$(TOP_RESULTS)/5_route.odb TOP_NAMED_DB=$(TOP_BUILD)/dfse_route.odb TOP_SPEF=$(TOP_BUILD)/dfse_route.spef \
	PLATFORM_DIR=$(ASAP7_DIR) $(call layout_script,flow/top/extract.tcl,$(TOP_REPORTS)/route_extract.log)
	$(call top_reports,$(TOP_BUILD)/dfse_route.odb,$(TOP_BUILD)/dfse_route.spef,route)
