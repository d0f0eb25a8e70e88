# jadeite-dfse build: model, vectors, benches, both layout levels and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
OVERLAP ?= 12

include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
include flow/checks.mk
include flow/handoff.mk

.PHONY: help ci signoff-checks check-slvt-share check-ir-share ci-layout signoff-function-tile signoff-function-top tile-place-views model-test cases signoff-function signoff-early signoff signoff-tile signoff-top

help:
	@echo "make ci            what CI runs: model checks, bench, tile placement, equivalence, early sign-off"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make tile-place    tile through global placement (build/tile)"
	@echo "make top-place     top through global placement (build/top)"
	@echo "make signoff       both levels from RTL to GDS, both sign-off runs and every own check"

# Reference model
model-test:
	$(PYTHON) -m pytest -q model scripts

cases:
	$(PYTHON) model/make_cases.py --overlap $(OVERLAP)

# Sign-off runs, each into its own folder
SIGNOFF ?= signoff

SIGNOFF_CORES ?= 4

signoff-function: signoff-function-tile signoff-function-top

signoff-function-tile:
	$(SIGNOFF) run signoff/dfse_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	    --out build/signoff/function_tile

# The top's mutants are the longest job of CI (31 minutes on 4 cores), and the tile's jobs end within
# ten minutes, so the top takes more cores.
SIGNOFF_TOP_CORES ?= 10

signoff-function-top:
	$(SIGNOFF) run signoff/dfse.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_TOP_CORES) \
	    --out build/signoff/function_top

# Early views of the placed tile, so that CI can synthesize the top and judge its constraints
# without routing the tile first
PLACE_VIEWS := $(TILE_BUILD)/place_views

$(PLACE_VIEWS)/dfse_tile_SS.lib: $(TILE_BUILD)/place.done flow/scripts/write_place_views.tcl
	mkdir -p $(PLACE_VIEWS)
	for corner in FF TT SS; do \
	    export TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(TILE_SDC) TILE_CORNER=$$corner \
	        TILE_VIEWS_DIR=$(PLACE_VIEWS) TILE_LIBS_SS='$(ASAP7_SLOW_LIBS)' TILE_LIBS_TT='$(ASAP7_TYPICAL_LIBS)' \
	        TILE_LIBS_FF='$(ASAP7_FAST_LIBS)' PLATFORM_DIR=$(ASAP7_DIR); \
	    $(call layout_script,flow/scripts/write_place_views.tcl,$(PLACE_VIEWS)/views_$${corner}.log); \
	done

tile-place-views: $(PLACE_VIEWS)/dfse_tile_SS.lib

signoff-early: tile-place tile-place-views
	$(SIGNOFF) run signoff/dfse_tile.toml --early $(TILE_BUILD)/dfse_tile_placed.def --out build/signoff/early_tile
	$(MAKE) --no-print-directory TOP_BUILD=$(PROJECT_ROOT)/build/top_early TILE_LEF=$(PLACE_VIEWS)/dfse_tile.lef \
	    TILE_LIB=$(PLACE_VIEWS)/dfse_tile_SS.lib top-synth
	$(SIGNOFF) run signoff/dfse.toml -D tile_views=$(PLACE_VIEWS) --early build/top_early/synth/dfse.v \
	    --out build/signoff/early_top

signoff-tile: tile-final
	$(SIGNOFF) run signoff/dfse_tile.toml

signoff-top: top-final
	$(SIGNOFF) run signoff/dfse.toml

# Acceptance: both levels from RTL to GDS, both sign-off runs and every own check, from an empty build
# folder. The tile's sign-off and own checks run beside the top's layout, and the top's beside its
# own checks. SIGNOFF_FLAGS takes --record or --release; sign-off takes only one of them in a run,
# since a release compares its figures with the record.
SIGNOFF_FLAGS ?=
ACCEPTANCE_LAYOUT_THREADS ?= 8

signoff:
	$(PYTHON) scripts/acceptance.py --python $(PYTHON) --make '$(MAKE)' --signoff '$(SIGNOFF)' --signoff-flags='$(SIGNOFF_FLAGS)' \
	    --layout-threads $(ACCEPTANCE_LAYOUT_THREADS) --out build/acceptance

# The project's own checks beside the sign-off command
signoff-checks: tile-final top-final
	$(MAKE) --no-print-directory -k check-scan-tile check-scan-top check-xprop

# SLVT share of the tile and of the top with its sixteen tiles, at most 25% of cells
check-slvt-share:
	$(call need_file,$(TILE_RESULTS)/6_final.def,tile-final)
	$(call need_file,$(TOP_RESULTS)/6_final.def,top-final)
	$(PYTHON) scripts/vt_share.py --tile-def $(TILE_RESULTS)/6_final.def --top-def $(TOP_RESULTS)/6_final.def

# Static IR drop of tile and top added on each rail, at most 3%, from both sign-off runs
check-ir-share:
	$(PYTHON) scripts/ir_share.py --tile build/signoff/dfse_tile/report.json --top build/signoff/dfse/report.json

# CI: the two function runs and the tile's layout steps go side by side. They start as separate
# make runs, since a parallel make would hand its job slots to the layout flow's own make, which
# then runs its stages out of order.
ci: model-test
	@mkdir -p build/ci
	$(MAKE) --no-print-directory signoff-function-tile > build/ci/function_tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory signoff-function-top > build/ci/function_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-layout > build/ci/layout.log 2>&1 & layout=$$!; \
	status=0; \
	for job in function_tile:$$tile function_top:$$top layout:$$layout; do \
	    if wait $${job#*:}; then result=passed; else result=FAILED; status=1; fi; \
	    echo "== $${job%%:*}: $$result"; \
	    grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|  +fail|  +error)|Error|FAIL' build/ci/$${job%%:*}.log | tail -n 40; \
	done; \
	exit $$status

ci-layout:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-check-floorplan
	$(MAKE) --no-print-directory tile-equivalence
	$(MAKE) --no-print-directory signoff-early
