# Hand-off views of the tile and the top from the signed-off build, with their manifest

HANDOFF_DIR ?= build/handoff
HANDOFF_COMMIT_FILE ?= build/acceptance/commit.txt
HANDOFF_RUN ?=

# The target only collects and checks. It never rebuilds a stage, so it names no layout target as a
# prerequisite: a missing or stale view fails the check and is rebuilt by its own target.
.PHONY: handoff
handoff:
	$(PYTHON) scripts/handoff.py --run '$(HANDOFF_RUN)' --commit-file $(HANDOFF_COMMIT_FILE) --out $(HANDOFF_DIR) \
	    --tile-views $(TILE_VIEWS) $(TILE_HANDOFF_VIEWS) \
	    --level name=dfse_tile results=$(TILE_RESULTS) views=$(TILE_HANDOFF_VIEWS) \
	        spef=$(TILE_HANDOFF_VIEWS)/dfse_tile_openroad.spef sdc=$(TILE_HANDOFF_SDC) \
	    --level name=dfse results=$(TOP_RESULTS) views=$(TOP_VIEWS) \
	        spef=$(TOP_OPENROAD_SPEF) sdc=$(TOP_HANDOFF_SDC)
