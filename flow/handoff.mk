# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS ?= cms_tile cobar_cms
HANDOFF_BAD_DIR ?= build/handoff_bad

HANDOFF_BUILD_cms_tile := $(TILE_BUILD)
HANDOFF_BUILD_cobar_cms := $(TOP_BUILD)
HANDOFF_VIEWS_cms_tile := $(TILE_BUILD)/views/cms_tile.lef
HANDOFF_VIEWS_cobar_cms := $(TOP_BUILD)/views/cobar_cms.lef

.PHONY: handoff handoff-bad

# Collect each level's views from its final database
# Only the view targets are prerequisites. The GDS, the netlist and the SPEF
# are checked, not made, so this target starts no other stage of the flow, and
# it fails on any view that is missing or older than the database.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
	$(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_BUILD_$(level)),,$(error handoff: no level $(level))))
	@mkdir -p $(HANDOFF_DIR)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),tclsh scripts/handoff.tcl $(level) $(HANDOFF_BUILD_$(level)) $(HANDOFF_DIR) || status=1;) \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, see the lines above"; fi; \
	exit $$status

# Expect the collection to fail on a tile build without its FF SPEF, and on
# one whose GDS is older than its database
handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@for case in missing stale; do \
	  tclsh tests/cases/handoff_bad.tcl $$case $(HANDOFF_BAD_DIR)/$$case/cms_tile || exit 1; \
	done
	@if tclsh scripts/handoff.tcl cms_tile $(HANDOFF_BAD_DIR)/missing/cms_tile $(HANDOFF_BAD_DIR)/missing/out \
	  > $(HANDOFF_BAD_DIR)/missing.log 2>&1; then \
	  cat $(HANDOFF_BAD_DIR)/missing.log; echo "handoff-bad: the collection passed a build without its FF SPEF"; exit 1; \
	elif grep -q "missing spef_FF view" $(HANDOFF_BAD_DIR)/missing.log && [ ! -e $(HANDOFF_BAD_DIR)/missing/out/cms_tile ]; then \
	  echo "handoff-bad: the collection failed on the missing SPEF, as it must"; \
	else cat $(HANDOFF_BAD_DIR)/missing.log; echo "handoff-bad: the missing SPEF case failed for another reason"; exit 1; fi
	@if tclsh scripts/handoff.tcl cms_tile $(HANDOFF_BAD_DIR)/stale/cms_tile $(HANDOFF_BAD_DIR)/stale/out \
	  > $(HANDOFF_BAD_DIR)/stale.log 2>&1; then \
	  cat $(HANDOFF_BAD_DIR)/stale.log; echo "handoff-bad: the collection passed a GDS older than its database"; exit 1; \
	elif grep -q "gds view .* is older than" $(HANDOFF_BAD_DIR)/stale.log && [ ! -e $(HANDOFF_BAD_DIR)/stale/out/cms_tile ]; then \
	  echo "handoff-bad: the collection failed on the stale GDS, as it must"; \
	else cat $(HANDOFF_BAD_DIR)/stale.log; echo "handoff-bad: the stale GDS case failed for another reason"; exit 1; fi
