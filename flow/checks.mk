# Scan shift simulations of the tile and the top, and the four-state reset check

CHECKS_BUILD ?= $(abspath build/checks)
CHECK_LIBS = $(ASAP7_SLOW_LIBS)

.PHONY: check-scan-tile check-scan-top check-xprop check-xprop-rtl check-xprop-synth check-xprop-routed \
    check-xprop-top

# $(call need_file,FILE,TARGET): stops with the target that makes FILE when it is missing
define need_file
	@test -f $(1) || { echo "missing $(1): run make $(2) first"; exit 1; }
endef

# Scan shift
# Every chain is traced in the netlist, then flushed in shift mode at 100 MHz with the resets
# asserted. Each scan output must show its own input stream after exactly the traced length, with
# the traced inversion.
SCAN_TILE_NETLIST ?= $(abspath build/tile/views/dfse_tile.v)
# The top runs flat at gate level, the spine's netlist with sixteen copies of the tile's. Its final
# netlist is taken once the layout has written it, and the placed one, stitched after global
# placement, until then.
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(abspath build/top/orfs/results/asap7/dfse/base/6_final.v)) \
    $(abspath build/top/dfse_placed.v))
SCAN_TOP_TILE_NETLIST ?= $(abspath build/top/tile_views/dfse_tile.v)

# $(call scan_shift,FOLDER,NETLISTS,TOP,OPTIONS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(2) --top $(3) --liberty $(CHECK_LIBS) --out $(1) $(4)
	$(call simulate,$(1),files.f,scan_shift_tb,sim.log)
	$(PYTHON) scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log
endef

check-scan-tile:
	$(call need_file,$(SCAN_TILE_NETLIST),tile-views)
	$(call scan_shift,$(CHECKS_BUILD)/scan_tile,$(SCAN_TILE_NETLIST),dfse_tile,--clock clk --hold rst=1)

check-scan-top:
	$(call need_file,$(SCAN_TOP_NETLIST),top-place)
	$(call need_file,$(SCAN_TOP_TILE_NETLIST),top-tile-views)
	$(call scan_shift,$(CHECKS_BUILD)/scan_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST),dfse,\
	    --clock clk axi_clk --hold rst_n=0 axi_rst_n=0)

# Four-state reset check
# The same bench runs on the RTL, on the spine's RTL with the tile's synthesized and routed netlists,
# and on the top's netlist with sixteen routed tiles. Netlist cells are modelled from their Liberty
# functions.
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL = $(abspath $(XCHECK_RTL_DIR)/dfse_tile_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv))))
XCHECK_SPINE = $(filter-out %/dfse_tile.sv,$(XCHECK_RTL))
XCHECK_SYNTH_NETLIST ?= $(TILE_NETLIST)
XCHECK_ROUTED_NETLIST ?= $(abspath build/tile/views/dfse_tile.v)

# $(call xcheck,FOLDER,FILES)
define xcheck
	mkdir -p $(1)
	printf '%s\n' $(2) $(abspath tb/dfse_xcheck_tb.sv) > $(1)/files.f
	$(call simulate,$(1),files.f,dfse_xcheck_tb,sim.log)
	grep -E '^(edge|[0-9]+ edges|XCHECK)' $(1)/sim.log
endef

# $(call xcheck_netlist,FOLDER,NETLISTS,RTL): netlists, and the RTL of what they leave out
# The spine's clock gate cell is modelled with the netlists' cells, since a netlist may use it too.
define xcheck_netlist
	mkdir -p $(1)
	$(PYTHON) scripts/liberty_models.py --liberty $(CHECK_LIBS) --cells ICGx1_ASAP7_75t_L --netlist $(2) \
	    -o $(1)/cells.v
	$(call xcheck,$(1),$(1)/cells.v $(3) $(2))
endef

check-xprop: check-xprop-rtl check-xprop-synth check-xprop-routed check-xprop-top

check-xprop-rtl:
	$(call xcheck,$(CHECKS_BUILD)/xcheck_rtl,$(XCHECK_RTL) $(abspath tb/cells/ICGx1_ASAP7_75t_L.sv))

check-xprop-synth:
	$(call need_file,$(XCHECK_SYNTH_NETLIST),tile-synth)
	$(call xcheck_netlist,$(CHECKS_BUILD)/xcheck_synth,$(XCHECK_SYNTH_NETLIST),$(XCHECK_SPINE))

check-xprop-routed:
	$(call need_file,$(XCHECK_ROUTED_NETLIST),tile-views)
	$(call xcheck_netlist,$(CHECKS_BUILD)/xcheck_routed,$(XCHECK_ROUTED_NETLIST),$(XCHECK_SPINE))

check-xprop-top:
	$(call need_file,$(SCAN_TOP_NETLIST),top-place)
	$(call need_file,$(SCAN_TOP_TILE_NETLIST),top-tile-views)
	$(call xcheck_netlist,$(CHECKS_BUILD)/xcheck_top,$(SCAN_TOP_NETLIST) $(SCAN_TOP_TILE_NETLIST),)
