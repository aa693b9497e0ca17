# Tile flow

TILE_BUILD := build/cms_tile
TILE_THREADS := 5
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cms_tile.json"))["files"]))')
TILE_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/tile/settings.tcl
TILE_SDC := constraints/cms_tile.func.sdc constraints/cms_tile.shift.sdc

TILE_BACKEND := flow/common/corners.tcl flow/tile/backend.tcl flow/tile/checks.tcl $(TILE_COMMON) $(TILE_SDC)
TILE_BACKEND_THREADS := 5
TILE_KIT := $(FLOW_HOME)/platforms/asap7

TILE_ENV = BUILD_DIR=$(TILE_BUILD) FLOW_THREADS=$(TILE_THREADS)
TILE_OPENROAD = $(TILE_ENV) openroad -no_init -no_splash -exit
TILE_BACKEND_OPENROAD = BUILD_DIR=$(TILE_BUILD) FLOW_THREADS=$(TILE_BACKEND_THREADS) openroad -no_init -no_splash -exit

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-ir tile-check tile-check-bad tile-early tile-sdc-bad FORCE
.PHONY: tile-cts tile-grt tile-route tile-final tile-gds tile-signoff tile-eco tile-eco-trial tile-eco-bad tile-grt-check-bad

FORCE:

# Stamp a stage's inputs by content
# The stamp is rewritten only when a hash changes, so a stage runs again only
# when one of its inputs has new content.
define tile_stamp
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TILE_BUILD)/stamps/synth: flow/tile/synth.tcl flow/common/platform.tcl designs/cms_tile.json $(TILE_RTL) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/synth_blocks: flow/tile/synth_blocks.tcl flow/common/platform.tcl $(TILE_RTL) FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/floorplan: flow/tile/floorplan.tcl $(TILE_COMMON) $(TILE_BUILD)/synth.v FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/pdn: flow/tile/pdn.tcl $(TILE_COMMON) $(TILE_BUILD)/floorplan.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/scan: flow/tile/scan.tcl flow/common/scan.tcl $(TILE_COMMON) $(TILE_BUILD)/pdn.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/place: flow/tile/place.tcl flow/tile/checks.tcl flow/common/scan.tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_BUILD)/scan.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/cts: flow/tile/cts.tcl $(TILE_BACKEND) $(TILE_BUILD)/place.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/repair: flow/tile/repair.tcl $(TILE_BACKEND) $(TILE_BUILD)/cts.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/grt: flow/tile/grt.tcl $(TILE_BACKEND) $(TILE_BUILD)/repair.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/grt_check: flow/tile/grt_check.tcl $(TILE_BACKEND) $(TILE_BUILD)/grt.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/route: flow/tile/route.tcl $(TILE_BACKEND) $(TILE_BUILD)/grt.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/final: flow/tile/final.tcl $(TILE_BACKEND) $(TILE_BUILD)/route.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/gds: flow/tile/stream.sh $(TILE_BUILD)/final.def FORCE
	$(tile_stamp)
# The abstract's edge strips: 0 leaves them open, as every signed-off layout
# has them; 1 closes them but for a window at each pin, grown by the layer's
# spacing, and 2 with windows grown past the line-end keep-out
# (flow/tile/views.tcl), both on trial. The setting is in the stamp.
TILE_ABSTRACT_WINDOWS ?= 0
$(TILE_BUILD)/stamps/views: flow/tile/views.tcl flow/tile/abstract_strips.py flow/tile/view_early_outputs.py flow/common/corners.tcl flow/tile/backend.tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "abstract_windows $(TILE_ABSTRACT_WINDOWS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TILE_BUILD)/stamps/final_picture: flow/tile/route_picture.py $(TILE_BUILD)/final.gds FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/eco: flow/tile/eco.tcl flow/common/eco.tcl $(TILE_BACKEND) $(TILE_BUILD)/route.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/ir_estimate: flow/tile/ir_estimate.tcl $(TILE_COMMON) $(TILE_BUILD)/place.odb FORCE
	$(tile_stamp)
$(TILE_BUILD)/stamps/picture: flow/tile/picture.py $(TILE_BUILD)/place.def FORCE
	$(tile_stamp)

# Synthesis, flat, and the cell count by block
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth
	mkdir -p $(TILE_BUILD)/reports
	YOSYS_MAX_THREADS=$(TILE_THREADS) $(TILE_ENV) RTL_FILES="$(TILE_RTL)" \
	  yosys -q -l $(TILE_BUILD)/reports/synth.log -c flow/tile/synth.tcl

$(TILE_BUILD)/reports/synth_blocks.rpt: $(TILE_BUILD)/stamps/synth_blocks
	mkdir -p $(TILE_BUILD)/reports
	YOSYS_MAX_THREADS=$(TILE_THREADS) $(TILE_ENV) RTL_FILES="$(TILE_RTL)" \
	  yosys -q -l $(TILE_BUILD)/reports/synth_blocks.log -c flow/tile/synth_blocks.tcl

# Floorplan, power grid and scan replacement
$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/stamps/floorplan
	$(TILE_OPENROAD) -log $(TILE_BUILD)/reports/floorplan.log flow/tile/floorplan.tcl

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/stamps/pdn
	$(TILE_OPENROAD) -log $(TILE_BUILD)/reports/pdn.log flow/tile/pdn.tcl

$(TILE_BUILD)/scan.odb: $(TILE_BUILD)/stamps/scan
	$(TILE_OPENROAD) -log $(TILE_BUILD)/reports/scan.log flow/tile/scan.tcl

# Placement with scan stitching, and placed timing at SS
$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def &: $(TILE_BUILD)/stamps/place
	$(TILE_OPENROAD) -log $(TILE_BUILD)/reports/place.log flow/tile/place.tcl
	CHECK_ODB=$(TILE_BUILD)/place.odb CHECK_SDC=constraints/cms_tile.shift.sdc CHECK_SETUP=0 \
	  $(TILE_OPENROAD) -log $(TILE_BUILD)/reports/place_shift_checks.log flow/tile/checks.tcl

# Clock tree, then setup and hold repair with SS and FF loaded
$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/stamps/cts
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/cts.log flow/tile/cts.tcl

$(TILE_BUILD)/repair.odb: $(TILE_BUILD)/stamps/repair
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/repair.log flow/tile/repair.tcl

# Global and detailed route
$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/stamps/grt
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/grt.log flow/tile/grt.tcl

# Slew, capacitance and fanout on the global routes, each corner alone
$(TILE_BUILD)/reports/grt_electrical.rpt: $(TILE_BUILD)/stamps/grt_check
	for corner in SS TT FF; do \
	  CHECK_CORNER=$$corner $(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/grt_check_$$corner.log flow/tile/grt_check.tcl || exit 1; \
	done
	cat $(foreach corner,SS TT FF,$(TILE_BUILD)/reports/grt_electrical_$(corner).rpt) > $@

# Detailed routing starts only on a clean electrical check
$(TILE_BUILD)/route.odb: $(TILE_BUILD)/stamps/route | $(TILE_BUILD)/reports/grt_electrical.rpt
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/route.log flow/tile/route.tcl

# Fill, final database, netlist and SPEF per corner
$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v &: $(TILE_BUILD)/stamps/final
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/final.log flow/tile/final.tcl

# Stream out, merging the kit's cell layouts (flow/tile/stream.sh)
$(TILE_BUILD)/final.gds: $(TILE_BUILD)/stamps/gds
	sh flow/tile/stream.sh $(TILE_BUILD) $(TILE_KIT)

# Post-route ECO on the routed tile, on its own parasitics
# The signed-off tile needs none, so final reads route.odb and this stage runs
# only on demand. It writes route_eco.odb beside route.odb. Extraction runs in
# a session of its own.
$(TILE_BUILD)/route_eco.odb: $(TILE_BUILD)/stamps/eco
	ECO_STEP=extract $(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/eco_extract.log flow/tile/eco.tcl
	$(TILE_BACKEND_OPENROAD) -log $(TILE_BUILD)/reports/eco.log flow/tile/eco.tcl

# The same stage on a copy of the routed tile with planted misses
# A hold margin tighter than the flow's plants hold misses for the repair,
# so that the stage has cells to add and nets to route. The routed tile is
# copied, not made, so that these targets never run the tile flow.
TILE_ECO_TRIAL := build/cms_tile_eco_trial
TILE_ECO_TRIAL_MARGINS := ECO_HOLD_MARGIN=25
tile-eco-trial:
	rm -rf $(TILE_ECO_TRIAL)
	mkdir -p $(TILE_ECO_TRIAL)/reports
	cp $(TILE_BUILD)/route.odb $(TILE_ECO_TRIAL)/route.odb
	ECO_STEP=extract BUILD_DIR=$(TILE_ECO_TRIAL) FLOW_THREADS=$(TILE_BACKEND_THREADS) \
	  openroad -no_init -no_splash -exit -log $(TILE_ECO_TRIAL)/reports/eco_extract.log flow/tile/eco.tcl
	$(TILE_ECO_TRIAL_MARGINS) BUILD_DIR=$(TILE_ECO_TRIAL) FLOW_THREADS=$(TILE_BACKEND_THREADS) \
	  openroad -no_init -no_splash -exit -log $(TILE_ECO_TRIAL)/reports/eco.log flow/tile/eco.tcl

# Expect the stage to fail on a routed tile without extracted parasitics
tile-eco-bad:
	rm -rf $(TILE_ECO_TRIAL)_bad
	mkdir -p $(TILE_ECO_TRIAL)_bad/reports
	cp $(TILE_BUILD)/route.odb $(TILE_ECO_TRIAL)_bad/route.odb
	@if BUILD_DIR=$(TILE_ECO_TRIAL)_bad FLOW_THREADS=$(TILE_BACKEND_THREADS) \
	    openroad -no_init -no_splash -exit flow/tile/eco.tcl > $(TILE_ECO_TRIAL)_bad/reports/eco.log 2>&1; then \
	  echo "tile-eco-bad: the stage passed without parasitics"; exit 1; \
	elif grep -q "no parasitics at" $(TILE_ECO_TRIAL)_bad/reports/eco.log; then \
	  echo "tile-eco-bad: the stage failed without parasitics, as it must"; \
	else tail -5 $(TILE_ECO_TRIAL)_bad/reports/eco.log; echo "tile-eco-bad: the stage failed for another reason"; exit 1; fi

# IR estimate on the placed tile, from the planned power
$(TILE_BUILD)/reports/ir_estimate.rpt: $(TILE_BUILD)/stamps/ir_estimate
	$(TILE_OPENROAD) -log $(TILE_BUILD)/reports/ir_estimate.log flow/tile/ir_estimate.tcl

# Layout picture
$(TILE_BUILD)/reports/place.png: $(TILE_BUILD)/stamps/picture
	$(PYTHON_EXE) flow/tile/picture.py $(TILE_BUILD)/place.def $@

# Abstract and timing views from the routed tile, one session a corner
$(TILE_BUILD)/views/cms_tile.lef $(TILE_BUILD)/views/cms_tile_SS.lib $(TILE_BUILD)/views/cms_tile_TT.lib $(TILE_BUILD)/views/cms_tile_FF.lib &: $(TILE_BUILD)/stamps/views
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner ABSTRACT_WINDOWS=$(TILE_ABSTRACT_WINDOWS) $(TILE_OPENROAD) -log $(TILE_BUILD)/reports/views_$$corner.log flow/tile/views.tcl || exit 1; \
	done

# Picture of the routed tile, M2 to M6
$(TILE_BUILD)/reports/final.png: $(TILE_BUILD)/stamps/final_picture
	$(PYTHON_EXE) flow/tile/route_picture.py $(TILE_BUILD)/final.gds $@

tile-synth: $(TILE_BUILD)/synth.v $(TILE_BUILD)/reports/synth_blocks.rpt
tile-floorplan: $(TILE_BUILD)/scan.odb
tile-place: $(TILE_BUILD)/place.odb $(TILE_BUILD)/reports/place.png
tile-views: $(TILE_BUILD)/views/cms_tile.lef
tile-ir: $(TILE_BUILD)/reports/ir_estimate.rpt
tile-cts: $(TILE_BUILD)/repair.odb
tile-grt: $(TILE_BUILD)/grt.odb $(TILE_BUILD)/reports/grt_electrical.rpt
tile-route: $(TILE_BUILD)/route.odb
tile-final: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/views/cms_tile.lef $(TILE_BUILD)/reports/final.png
tile-gds: $(TILE_BUILD)/final.gds
tile-eco: $(TILE_BUILD)/route_eco.odb

# Floorplan and scan targets on the placed tile
tile-check: $(TILE_BUILD)/place.odb
	CHECK_ODB=$< $(TILE_OPENROAD) scripts/check_floorplan.tcl

# Expect the check to fail on a tile with a pin on the wrong edge, a missing M6 band and a broken chain
tile-check-bad: $(TILE_BUILD)/place.odb
	CHECK_SOURCE_ODB=$< CHECK_ODB=$(TILE_BUILD)/bad_floorplan.odb $(TILE_OPENROAD) tests/cases/tile_floorplan_bad.tcl
	@if CHECK_ODB=$(TILE_BUILD)/bad_floorplan.odb $(TILE_OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "tile-check-bad: the check passed a bad tile"; exit 1; \
	else echo "tile-check-bad: the check failed, as it must"; fi

# Expect the global-route check to fail on a tile with an overloaded net
tile-grt-check-bad: $(TILE_BUILD)/grt.odb
	CHECK_SOURCE_ODB=$< CHECK_ODB=$(TILE_BUILD)/bad_grt.odb $(TILE_OPENROAD) tests/cases/tile_grt_overloaded.tcl
	@mkdir -p $(TILE_BUILD)/grt_check_bad/reports
	@if CHECK_ODB=$(TILE_BUILD)/bad_grt.odb CHECK_CORNER=SS BUILD_DIR=$(TILE_BUILD)/grt_check_bad \
	  FLOW_THREADS=$(TILE_BACKEND_THREADS) openroad -no_init -no_splash -exit \
	  -log $(TILE_BUILD)/grt_check_bad/reports/grt_check.log flow/tile/grt_check.tcl; then \
	  echo "tile-grt-check-bad: the check passed a bad tile"; exit 1; \
	else echo "tile-grt-check-bad: the check failed, as it must"; fi

# Expect the placement checks to stop on a constraint that matches nothing
tile-sdc-bad: $(TILE_BUILD)/place.odb
	@if CHECK_ODB=$< CHECK_SDC=tests/cases/tile_unmatched.sdc $(TILE_OPENROAD) flow/tile/checks.tcl; then \
	  echo "tile-sdc-bad: the checks passed a bad constraint"; exit 1; \
	else echo "tile-sdc-bad: the checks failed, as they must"; fi

# Constraints and taps on the placed tile
tile-early: $(TILE_BUILD)/place.odb
	signoff run signoff/cms_tile.toml --early $< --out $(TILE_BUILD)/so_early

# Full sign-off of the routed tile
tile-signoff: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds
	signoff run signoff/cms_tile.toml --out $(TILE_BUILD)/so_full
