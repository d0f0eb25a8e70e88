# dfse_tile: synthesis and layout targets, all results under build/tile

PROJECT_ROOT := $(abspath .)
TILE_BUILD ?= $(PROJECT_ROOT)/build/tile
TILE_OVERLAP ?= 12
# The tile's own sources, as its design description lists them, so that a change of the spine
# leaves the tile's stages alone
TILE_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/dfse_tile.json'))['files']))")
TILE_SDC := constraints/dfse_tile.sdc
TILE_SYNTH := $(TILE_BUILD)/synth_o$(TILE_OVERLAP)
TILE_NETLIST := $(TILE_SYNTH)/dfse_tile.v
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/dfse_tile/base
TILE_FLOW = $(LAYOUT_MAKE) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tile/config.mk \
    WORK_HOME=$(TILE_BUILD)/orfs PROJECT_ROOT=$(PROJECT_ROOT) TILE_BUILD=$(TILE_BUILD) \
    TILE_NETLIST=$(TILE_NETLIST) $(TILE_LAYOUT_TOOL_SETTINGS)

.PHONY: tile-synth tile-synth-overlaps tile-floorplan tile-place tile-check-floorplan tile-equivalence \
    tile-equivalence-synth tile-equivalence-place tile-cts tile-grt tile-route tile-final tile-views tile-image FORCE

# $(call extract_openroad,LEFS,DEF,SPEF,LOG): OpenROAD's extraction of a final layout, as sign-off's
define extract_openroad
	EXTRACT_LEFS='$(1)' EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3).new EXTRACT_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	EXTRACT_PLATFORM_RC=$(ASAP7_DIR)/setRC.tcl openroad -exit flow/scripts/extract_openroad.tcl > $(4) 2>&1 \
	    || { tail -20 $(4); exit 1; }
	mv $(3).new $(3)
endef

# $(call final_reports,LEFS,LIBS_SS,LIBS_FF,DEF,SPEF,SDC,SHIFT_SDC,FOLDER): timing of a final layout at
# SS and FF in both modes, in OpenROAD on OpenROAD's extraction, one corner a session as sign-off,
# the four sessions side by side
define final_reports
	rm -f $(8)/final_*_[SF][SF].txt
	for corner in SS FF; do for mode in func shift; do \
	    libs='$(2)'; [ $$corner = FF ] && libs='$(3)'; sdc=$(6); [ $$mode = shift ] && sdc=$(7); \
	    FINAL_LEFS='$(1)' FINAL_LIBS="$$libs" FINAL_DEF=$(4) FINAL_SPEF=$(5) FINAL_SDC=$$sdc \
	    FINAL_CORNER=$$corner FINAL_MODE=$$mode FINAL_REPORT=$(8)/final_$${mode}_$${corner} \
	        openroad -exit flow/scripts/report_final.tcl > $(8)/final_$${mode}_$${corner}.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for report in $(8)/final_{func,shift}_{SS,FF}; do \
	    test -s $$report.txt || { tail -20 $$report.log; status=1; }; \
	done; exit $$status
	cat $(8)/final_*_[SF][SF].txt
endef

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on a change of
# content and not on a mere touch.
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
tile-synth: $(TILE_SYNTH)/counts.json

$(TILE_SYNTH).sha: FORCE
	$(call content_stamp,OVERLAP=$(TILE_OVERLAP),$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)

$(TILE_NETLIST): $(TILE_SYNTH).sha
	$(call synthesize,dfse_tile,$(TILE_RTL),$(TILE_SDC),$(TILE_SYNTH),OVERLAP=$(TILE_OVERLAP))

$(TILE_SYNTH)/counts.json: $(TILE_NETLIST) scripts/cell_counts.py
	$(PYTHON) scripts/cell_counts.py $< $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) --json $@

TILE_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

tile-synth-overlaps:
	$(MAKE) --no-print-directory -f $(TILE_TOP_MAKEFILE) TILE_OVERLAP=12 tile-synth
	$(MAKE) --no-print-directory -f $(TILE_TOP_MAKEFILE) TILE_OVERLAP=18 tile-synth

# Floorplan
TILE_FLOORPLAN_INPUTS = $(TILE_NETLIST) $(TILE_SDC) flow/tile/config.mk \
    flow/scripts/scan_replace.tcl flow/scripts/scan_common.tcl flow/scripts/pins.tcl flow/scripts/pdn.tcl \
    flow/scripts/rc.tcl

$(TILE_BUILD)/floorplan.sha: FORCE $(TILE_NETLIST)
	$(call content_stamp,floorplan,$(TILE_FLOORPLAN_INPUTS))

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/floorplan.sha
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	touch $@

tile-floorplan: $(TILE_BUILD)/floorplan.done

# Placement
TILE_PLACE_INPUTS = $(TILE_BUILD)/floorplan.sha flow/tile/config.mk flow/scripts/scan_stitch.tcl \
    flow/scripts/report_place.tcl

$(TILE_BUILD)/place.sha: FORCE $(TILE_BUILD)/floorplan.sha
	$(call content_stamp,place,$(TILE_PLACE_INPUTS))

$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.sha $(TILE_BUILD)/floorplan.done
	$(TILE_FLOW) do-place
	mkdir -p $(TILE_BUILD)/reports
	TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_DEF=$(TILE_BUILD)/dfse_tile_placed.def \
	TILE_VERILOG=$(TILE_BUILD)/dfse_tile_placed.v \
	TILE_SDC=$(TILE_SDC) TILE_REPORTS=$(TILE_BUILD)/reports TILE_LIBS='$(ASAP7_SLOW_LIBS)' \
	PLATFORM_DIR=$(ASAP7_DIR) \
	$(call layout_script,flow/scripts/report_place.tcl,$(TILE_BUILD)/reports/place.log)
	touch $@

tile-place: $(TILE_BUILD)/place.done

# Floorplan and scan targets of the placed tile
tile-check-floorplan: $(TILE_BUILD)/place.done
	$(PYTHON) scripts/check_floorplan.py $(TILE_BUILD)/dfse_tile_placed.def \
	    --settings flow/tile/config.mk

# Equivalence with the RTL, of the synthesized and of the placed, stitched netlist
tile-equivalence: tile-equivalence-synth tile-equivalence-place

tile-equivalence-synth: $(TILE_NETLIST)
	$(call equivalence,dfse_tile,$(TILE_RTL),OVERLAP=$(TILE_OVERLAP),$(TILE_NETLIST),$(TILE_SYNTH)/stages,$(TILE_BUILD)/equivalence/synth,rst=1)

tile-equivalence-place: $(TILE_BUILD)/place.done
	$(call equivalence,dfse_tile,$(TILE_RTL),OVERLAP=$(TILE_OVERLAP),$(TILE_BUILD)/dfse_tile_placed.v,$(TILE_SYNTH)/stages,$(TILE_BUILD)/equivalence/place,rst=1)

# The synthesized tile against the RTL of an earlier release (PREVIOUS_RELEASE, a commit), for an RTL
# change that keeps the function and the registers: equal outputs and next states for every input
# and state prove that the change keeps the function bit for bit
PREVIOUS_RELEASE ?= b4eadde
PREVIOUS_RTL = $(TILE_BUILD)/previous_rtl

.PHONY: tile-equivalence-previous
tile-equivalence-previous: $(TILE_NETLIST)
	rm -rf $(PREVIOUS_RTL) && mkdir -p $(PREVIOUS_RTL)
	git archive $(PREVIOUS_RELEASE) rtl | tar -x -C $(PREVIOUS_RTL)
	$(call equivalence,dfse_tile,$(addprefix $(PREVIOUS_RTL)/,$(TILE_RTL)),OVERLAP=$(TILE_OVERLAP),$(TILE_NETLIST),$(TILE_SYNTH)/stages,$(TILE_BUILD)/equivalence/previous,rst=1)

# Stage reports
# $(call tile_reports,DATABASE,PARASITICS,STAGE): timing at SS and FF in both modes and the clock
# tree at both corners, each in a session of its own with one corner loaded
TILE_SHIFT_SDC := constraints/dfse_tile_shift.sdc
TILE_REPORTS := $(TILE_BUILD)/reports
define tile_reports
	mkdir -p $(TILE_REPORTS)
	for corner in SS FF; do \
	    for mode in func shift; do \
	        sdc=$(TILE_SDC); [ $$mode = shift ] && sdc=$(TILE_SHIFT_SDC); \
	        export TILE_DB=$(1) TILE_SDC=$$sdc TILE_CORNER=$$corner TILE_MODE=$$mode TILE_PARASITICS=$(2) \
	            TILE_REPORT=$(TILE_REPORTS)/$(3)_$${mode}_$${corner} TILE_LIBS_SS='$(ASAP7_SLOW_LIBS)' \
	            TILE_LIBS_FF='$(ASAP7_FAST_LIBS)' PLATFORM_DIR=$(ASAP7_DIR); \
	        $(call layout_script,flow/scripts/report_timing.tcl,$(TILE_REPORTS)/$(3)_$${mode}_$${corner}.log); \
	    done; \
	    export TILE_DB=$(1) TILE_SDC=$(TILE_SDC) TILE_CORNER=$$corner \
	        TILE_REPORT=$(TILE_REPORTS)/$(3)_clock_$${corner}.txt; \
	    $(call layout_script,flow/scripts/report_clock.tcl,$(TILE_REPORTS)/$(3)_clock_$${corner}.log); \
	done
	cat $(TILE_REPORTS)/$(3)_*_[SF][SF].txt | grep SUMMARY
endef

# Clock tree
# The tree, port budgets read again against it, timing and hold repair at both corners
TILE_CTS_INPUTS = $(TILE_BUILD)/place.sha flow/tile/config.mk flow/scripts/cts_post.tcl flow/scripts/rc.tcl

$(TILE_BUILD)/cts.sha: FORCE $(TILE_BUILD)/place.sha
	$(call content_stamp,cts $(TILE_CTS_ARGS),$(TILE_CTS_INPUTS))

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/cts.sha $(TILE_BUILD)/place.done
	$(TILE_FLOW) do-cts
	$(call tile_reports,$(TILE_RESULTS)/4_cts.odb,placement,cts)
	touch $@

tile-cts: $(TILE_BUILD)/cts.done

# Global route
# Congestion is judged here, before the detailed router starts: any overflow stops the build.
TILE_GRT_INPUTS = $(TILE_BUILD)/cts.sha flow/tile/config.mk

$(TILE_BUILD)/grt.sha: FORCE $(TILE_BUILD)/cts.sha
	$(call content_stamp,grt,$(TILE_GRT_INPUTS))

$(TILE_BUILD)/grt.done: $(TILE_BUILD)/grt.sha $(TILE_BUILD)/cts.done
	$(TILE_FLOW) do-5_1_grt
	$(call tile_reports,$(TILE_RESULTS)/5_1_grt.odb,global_routing,grt)
	$(PYTHON) scripts/check_congestion.py $(TILE_BUILD)/orfs/logs/asap7/dfse_tile/base/5_1_grt.log
	touch $@

tile-grt: $(TILE_BUILD)/grt.done

# Detailed route, repair on extracted wires and fill cells
TILE_ROUTE_INPUTS = $(TILE_BUILD)/grt.sha flow/tile/config.mk $(TILE_ROUTE_ECO)

$(TILE_BUILD)/route.sha: FORCE $(TILE_BUILD)/grt.sha
	$(call content_stamp,route $(TILE_ROUTE_ECO_HOLD_MARGIN),$(TILE_ROUTE_INPUTS))

$(TILE_BUILD)/route.done: $(TILE_BUILD)/route.sha $(TILE_BUILD)/grt.done
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tile_reports,$(TILE_RESULTS)/5_route.odb,extraction,route)
	touch $@

tile-route: $(TILE_BUILD)/route.done

# Final database, DEF and netlist, GDS
# The platform's layer map streams pin shapes and labels of every port, which the top's merge and
# sign-off's trace read; the check holds the GDS to the DEF's pins.
# Before the GDS is written, the scan outputs' buffers give way to AND gates with scan_en, routed in
# place: the chains end on flops without reset, and a scan output must not be unknown after reset in
# functional operation.
TILE_ECO = $(abspath tools/tile_eco.tcl)
TILE_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
    DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# The final reports time the layout in OpenROAD on OpenROAD's extraction, as sign-off does: the
# layout tool's extractor takes no via resistance, and its timer read the top's sample inputs 13 ps
# worse than OpenROAD's on the same wires in a trial build.
TILE_OPENROAD_SPEF := $(TILE_BUILD)/dfse_tile_openroad.spef

$(TILE_BUILD)/final.done: $(TILE_BUILD)/route.done scripts/check_gds_pins.py $(TILE_ECO) flow/scripts/extract_openroad.tcl \
    flow/scripts/report_final.tcl
	$(TILE_FLOW) do-finish
	TILE_LIBS='$(ASAP7_SLOW_LIBS)' TILE_DB=$(TILE_RESULTS)/6_final.odb TILE_FINAL=$(TILE_RESULTS)/6_final \
	TILE_ECO_GATE=AND2x2_ASAP7_75t_L TILE_FILL_CELLS='$(TILE_FILL_CELLS)' \
	$(call layout_script,$(TILE_ECO),$(TILE_BUILD)/reports/scan_out_eco.log)
	$(TILE_FLOW) do-gds
	$(PYTHON) scripts/check_gds_pins.py $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.def
	$(call extract_openroad,$(ASAP7_LEFS),$(TILE_RESULTS)/6_final.def,$(TILE_OPENROAD_SPEF),$(TILE_REPORTS)/extract_openroad.log)
	$(call final_reports,$(ASAP7_LEFS),$(ASAP7_SLOW_LIBS),$(ASAP7_FAST_LIBS),$(TILE_RESULTS)/6_final.def,$(TILE_OPENROAD_SPEF),$(TILE_SDC),$(TILE_SHIFT_SDC),$(TILE_REPORTS))
	touch $@

tile-final: $(TILE_BUILD)/final.done

# Hand-off views
# Each corner's Liberty is written in a session with that corner alone, since a session with several
# gives every view the slow corner's clock-to-output. Every corner reads the final reports' OpenROAD
# extraction, whose RC rules are the same at every corner.
TILE_HANDOFF_VIEWS := $(TILE_BUILD)/views

$(TILE_BUILD)/views.done: $(TILE_BUILD)/final.done flow/scripts/write_views.tcl
	mkdir -p $(TILE_HANDOFF_VIEWS)
	for corner in SS TT FF; do \
	    export TILE_DB=$(TILE_RESULTS)/6_final.odb TILE_SDC=$(TILE_SDC) TILE_CORNER=$$corner \
	        TILE_SPEF=$(TILE_OPENROAD_SPEF) \
	        TILE_VIEWS_DIR=$(TILE_HANDOFF_VIEWS) TILE_LIBS_SS='$(ASAP7_SLOW_LIBS)' TILE_LIBS_TT='$(ASAP7_TYPICAL_LIBS)' \
	        TILE_LIBS_FF='$(ASAP7_FAST_LIBS)' PLATFORM_DIR=$(ASAP7_DIR); \
	    $(call layout_script,flow/scripts/write_views.tcl,$(TILE_HANDOFF_VIEWS)/views_$${corner}.log); \
	done
	cp $(TILE_SDC) $(TILE_SHIFT_SDC) $(TILE_HANDOFF_VIEWS)/
	cp $(TILE_RESULTS)/6_final.gds $(TILE_HANDOFF_VIEWS)/dfse_tile.gds
	cp $(TILE_RESULTS)/6_final.def $(TILE_HANDOFF_VIEWS)/dfse_tile.def
	cp $(TILE_OPENROAD_SPEF) $(TILE_HANDOFF_VIEWS)/dfse_tile_openroad.spef
	touch $@

tile-views: $(TILE_BUILD)/views.done

# Hand-off constraints
# Each mode's SDC at SS, TT and FF with every port budget in numbers, written from the final layout's
# timing session, and the layout timed again with them against the project's SDC
# (scripts/handoff_sdc.py, flow/scripts/handoff_sdc.tcl). Three sessions side by side.
HANDOFF_SDC_JOBS ?= 3
LAYOUT_COMMIT = $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain --untracked-files=no), with uncommitted changes)
TILE_HANDOFF_SDC := $(TILE_BUILD)/handoff_sdc

.PHONY: tile-handoff-sdc
$(TILE_BUILD)/handoff_sdc.done: $(TILE_BUILD)/final.done flow/scripts/handoff_sdc.tcl scripts/handoff_sdc.py \
    $(TILE_SDC) $(TILE_SHIFT_SDC)
	$(PYTHON) scripts/handoff_sdc.py build --level dfse_tile --lefs $(ASAP7_LEFS) --libs-SS $(ASAP7_SLOW_LIBS) \
	    --libs-TT $(ASAP7_TYPICAL_LIBS) --libs-FF $(ASAP7_FAST_LIBS) --def $(TILE_RESULTS)/6_final.def \
	    --spef $(TILE_OPENROAD_SPEF) --sdc-func $(TILE_SDC) --sdc-shift $(TILE_SHIFT_SDC) --commit '$(LAYOUT_COMMIT)' \
	    --out $(TILE_HANDOFF_SDC) --jobs $(HANDOFF_SDC_JOBS)
	touch $@

tile-handoff-sdc: $(TILE_BUILD)/handoff_sdc.done

# Power of a stage at TT on the workload's activity, to judge a change before routing
# (flow/scripts/power_stage.tcl). POWER_STAGE names the stage's database (3_place, 4_cts, 5_1_grt)
# and POWER_ACTIVITY the activity file of a sign-off power run of the released tile.
POWER_STAGE ?= 5_1_grt
POWER_ACTIVITY ?= build/signoff/dfse_tile/activity/activity.tcl

.PHONY: tile-power-stage
tile-power-stage:
	$(call need_file,$(TILE_RESULTS)/$(POWER_STAGE).odb,tile-grt)
	$(call need_file,$(POWER_ACTIVITY),signoff-tile)
	$(POWER_STAGE_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_STAGE_OUT=$(TILE_REPORTS)/power_$(POWER_STAGE) \
	$(call layout_script,flow/scripts/power_stage.tcl,$(TILE_REPORTS)/power_$(POWER_STAGE).log)
	grep -E '^(activity|POWER)' $(TILE_REPORTS)/power_$(POWER_STAGE).log

# The same for a netlist synthesized anew, whose gates have other names than the released one's: the
# stage's netlist runs the workload at gate level and its dump gives the activity.
POWER_SIM = $(abspath $(TILE_REPORTS)/power_$(POWER_STAGE)_sim)
POWER_STAGE_ENV = PLATFORM_DIR=$(ASAP7_DIR) POWER_LIBS='$(ASAP7_TYPICAL_LIBS)' POWER_DB=$(TILE_RESULTS)/$(POWER_STAGE).odb \
    POWER_TREE=$(if $(filter 3_place,$(POWER_STAGE)),0,1) POWER_SDC=$(TILE_SDC)

.PHONY: tile-power-stage-sim
tile-power-stage-sim:
	$(call need_file,$(TILE_RESULTS)/$(POWER_STAGE).odb,tile-grt)
	mkdir -p $(POWER_SIM)
	$(POWER_STAGE_ENV) POWER_STAGE_OUT=$(POWER_SIM)/stage \
	$(call layout_script,flow/scripts/power_stage.tcl,$(POWER_SIM)/stage.log)
	$(PYTHON) scripts/liberty_models.py --liberty $(CHECK_LIBS) --cells ICGx1_ASAP7_75t_L --netlist $(POWER_SIM)/stage.v \
	    -o $(POWER_SIM)/cells.v
	printf '%s\n' $(POWER_SIM)/cells.v $(POWER_SIM)/stage.v $(abspath tb/dfse_tile_tb.sv) > $(POWER_SIM)/files.f
	$(call simulate_dump,$(POWER_SIM)/files.f,dfse_tile_tb,$(POWER_SIM)/sim.log,+case=tile_workload,$(POWER_SIM)/tile.vcd)
	grep -q '^BENCH PASS' $(POWER_SIM)/sim.log
	$(POWER_STAGE_ENV) POWER_VCD=$(POWER_SIM)/tile.vcd POWER_VCD_SCOPE=dfse_tile_tb/dut \
	POWER_STAGE_OUT=$(TILE_REPORTS)/power_$(POWER_STAGE)_sim \
	$(call layout_script,flow/scripts/power_stage.tcl,$(TILE_REPORTS)/power_$(POWER_STAGE)_sim.log)
	grep -E '^(activity|POWER)' $(TILE_REPORTS)/power_$(POWER_STAGE)_sim.log

# Picture of the routed tile
TILE_IMAGE := doc/images/dfse_tile.png

tile-image: $(TILE_BUILD)/final.done flow/scripts/image.tcl
	TILE_IMAGE_LEFS='$(ASAP7_LEFS)' TILE_DEF=$(TILE_RESULTS)/6_final.def TILE_IMAGE=$(TILE_IMAGE) \
	TILE_IMAGE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/scripts/image.tcl > $(TILE_REPORTS)/image.log 2>&1 || { tail -20 $(TILE_REPORTS)/image.log; exit 1; }
	ls -l $(TILE_IMAGE)
