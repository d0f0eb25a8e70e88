# Scan shift simulation of the tile

CHECKS_BUILD ?= $(abspath build/checks)
CHECK_LIBS = $(ASAP7_SLOW_LIBS)

.PHONY: check-scan-tile

# $(call need_file,FILE,TARGET): stops with the target that makes FILE when it is missing
define need_file
	@test -f $(1) || { echo "missing $(1): run make $(2) first"; exit 1; }
endef

# Scan shift
# Every chain is traced in the netlist, then flushed in shift mode at 100 MHz with the resets
# asserted. Each scan output must show its own input stream after exactly the traced length, with
# the traced inversion.
SCAN_TILE_NETLIST ?= $(abspath build/tile/views/dfse_tile.v)

# $(call scan_shift,FOLDER,NETLISTS,TOP,OPTIONS)
define scan_shift
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(2) --top $(3) --liberty $(CHECK_LIBS) --out $(1) $(4)
	$(call simulate,$(1),files.f,scan_shift_tb,sim.log)
	$(PYTHON) scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log
endef

check-scan-tile:
	$(call need_file,$(SCAN_TILE_NETLIST),tile-views)
	$(call scan_shift,$(CHECKS_BUILD)/scan_tile,$(SCAN_TILE_NETLIST),dfse_tile,--clock clk --hold rst=1)
