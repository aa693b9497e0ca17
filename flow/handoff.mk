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

# Expect the collection to fail on a tile build without its FF SPEF, on one
# whose GDS is older than its database, and on one whose DEF changed after
# the GDS was streamed
HANDOFF_BAD_CASES := missing:missing.spef_FF.view stale:gds.view.*.is.older.than changed:inputs.of.*.changed

handoff-bad:
	@rm -rf $(HANDOFF_BAD_DIR)
	@for entry in $(HANDOFF_BAD_CASES); do \
	  case=$${entry%%:*}; expected=$${entry#*:}; log=$(HANDOFF_BAD_DIR)/$$case.log; \
	  tclsh tests/cases/handoff_bad.tcl $$case $(HANDOFF_BAD_DIR)/$$case/cms_tile || exit 1; \
	  if tclsh scripts/handoff.tcl cms_tile $(HANDOFF_BAD_DIR)/$$case/cms_tile $(HANDOFF_BAD_DIR)/$$case/out > $$log 2>&1; then \
	    cat $$log; echo "handoff-bad: the collection passed case $$case"; exit 1; \
	  elif grep -q "$$expected" $$log && [ ! -e $(HANDOFF_BAD_DIR)/$$case/out/cms_tile ]; then \
	    grep FAIL $$log; echo "handoff-bad: case $$case failed, as it must"; \
	  else cat $$log; echo "handoff-bad: case $$case failed for another reason"; exit 1; fi; \
	done
