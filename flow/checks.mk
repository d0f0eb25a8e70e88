# Scan shift simulations of the tile and the top

CHECKS_BUILD ?= $(abspath build/checks)
CHECK_LIBS = $(ASAP7_SLOW_LIBS)

.PHONY: check-scan-tile check-scan-top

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
