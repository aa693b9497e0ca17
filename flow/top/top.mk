# Top-level flow

TOP_BUILD := build/cobar_cms
TOP_THREADS := 6
TOP_RTL = $(RTL)
TOP_COMMON := flow/common/platform.tcl flow/common/session.tcl flow/top/settings.tcl

# Tile views: the tile flow's abstract once it exists, else a placeholder of the planned outline
TOP_TILE_DIR := $(if $(wildcard build/cms_tile/views/cms_tile.lef),build/cms_tile/views,$(TOP_BUILD)/placeholder)
TOP_TILE_VIEWS := $(TOP_TILE_DIR)/cms_tile.lef $(TOP_TILE_DIR)/cms_tile_SS.lib $(TOP_TILE_DIR)/cms_tile_TT.lib

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=$(TOP_THREADS)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -no_splash -exit

.PHONY: top-synth top-floorplan top-ir top-place top-picture top-check top-check-bad top-early FORCE
.PHONY: top-pin-tracks top-pin-tracks-bad top-floorplan-check top-macro-bad
.PHONY: top-cts top-grt top-hold top-grt-check top-route top-eco top-clock top-final top-gds top-views top-final-picture top-signoff

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hashes change, so a stage runs again
# only when one of its inputs has new content, not on a new time stamp. The tile
# views are hashed but not named as prerequisites, so that make never runs the
# tile flow from here.
# A stage's stamp: its inputs' hashes, and the trial setting of the clock
# layers where it is set and the stage routes or estimates clock nets, so that a
# default stamp is as it was before the setting existed
define top_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^) $(2); $(if $(and $(TOP_CLOCK_MIN_LAYER),$(filter $(TOP_CLOCK_STAGES),$(notdir $@))),echo "clock_min_layer $(TOP_CLOCK_MIN_LAYER)";) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Lowest layer of the clock nets' routes, in the stages that set it: empty
# leaves it at the signal range's (flow/top/settings.tcl); M4 on trial
TOP_CLOCK_MIN_LAYER ?=
TOP_CLOCK_STAGES := cts_tree cts repair grt hold_eco grt_check route eco
export CLOCK_MIN_LAYER := $(TOP_CLOCK_MIN_LAYER)

$(TOP_BUILD)/stamps/synth: flow/top/synth.tcl $(TOP_RTL) FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/placeholder: flow/top/tile_placeholder.py rtl/cms_tile.sv FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/floorplan: flow/top/floorplan.tcl flow/top/pin_tracks.tcl flow/common/scan.tcl $(TOP_COMMON) constraints/cobar_cms.func.sdc $(TOP_BUILD)/1_synth.v $(if $(findstring placeholder,$(TOP_TILE_DIR)),$(TOP_TILE_VIEWS)) FORCE
	$(call top_stamp,,$(if $(findstring placeholder,$(TOP_TILE_DIR)),,$(TOP_TILE_VIEWS)))
$(TOP_BUILD)/stamps/power_grid: flow/top/power_grid.tcl $(TOP_COMMON) $(TOP_BUILD)/2_floorplan.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/ir_estimate: flow/top/ir_estimate.tcl $(TOP_COMMON) $(TOP_BUILD)/3_power_grid.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/place: flow/top/place.tcl flow/top/units.tcl flow/common/scan.tcl flow/common/corners.tcl $(TOP_COMMON) constraints/cobar_cms.func.sdc $(TOP_BUILD)/3_power_grid.odb FORCE
	$(top_stamp)

# Back-end stages
# The placed database and the tile's views are hashed, not named as
# prerequisites, so that the back end never reruns placement or the tile flow
# on its own. Run make top-place first.
TOP_BACKEND := flow/top/backend.tcl flow/common/corners.tcl $(TOP_COMMON) constraints/cobar_cms.func.sdc
TOP_BACKEND_THREADS := 8
TOP_TILE_TIMING := $(TOP_TILE_VIEWS) $(TOP_TILE_DIR)/cms_tile_FF.lib \
  build/cms_tile/reports/views_latency_SS.rpt build/cms_tile/reports/views_latency_FF.rpt
TOP_BACKEND_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=$(TOP_BACKEND_THREADS) \
  openroad -no_init -no_splash -exit
TOP_KIT := $(FLOW_HOME)/platforms/asap7

$(TOP_BUILD)/stamps/cts_tree: flow/top/cts_tree.tcl $(TOP_BACKEND) FORCE
	$(call top_stamp,,$(TOP_BUILD)/4_place.odb $(TOP_TILE_TIMING))
# The tiles' clock chains: 0 builds them of RVT stages, as in every signed-off
# layout; 1 also balances each between SS and FF with LVT stages
# (flow/top/cts.tcl), on trial. The setting is in the stamp when it is not 0.
TOP_CHAIN_MIX ?= 0
$(TOP_BUILD)/stamps/cts: flow/top/cts.tcl $(TOP_BACKEND) $(TOP_BUILD)/5_1_cts_tree.odb FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) $(TOP_TILE_TIMING); $(if $(TOP_CLOCK_MIN_LAYER),echo "clock_min_layer $(TOP_CLOCK_MIN_LAYER)";) $(if $(filter-out 0,$(TOP_CHAIN_MIX)),echo "chain_mix $(TOP_CHAIN_MIX)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_BUILD)/stamps/repair: flow/top/repair.tcl $(TOP_BACKEND) $(TOP_BUILD)/5_1_cts.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/grt: flow/top/grt.tcl flow/top/legalize.tcl $(TOP_BACKEND) $(TOP_BUILD)/5_2_repair.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/hold_eco: flow/top/hold_eco.tcl flow/top/hold_recover.tcl flow/top/legalize.tcl $(TOP_BACKEND) $(TOP_BUILD)/6_grt.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/grt_check: flow/top/grt_check.tcl $(TOP_BACKEND) $(TOP_BUILD)/6_1_hold.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/route: flow/top/route.tcl $(TOP_BACKEND) $(TOP_BUILD)/6_1_hold.odb FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "iterations $(TOP_ROUTE_ITERATIONS) keep_markers $(TOP_ROUTE_KEEP_MARKERS)"; $(if $(TOP_CLOCK_MIN_LAYER),echo "clock_min_layer $(TOP_CLOCK_MIN_LAYER)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_BUILD)/stamps/eco: flow/top/eco.tcl flow/top/hold_recover.tcl flow/common/eco.tcl $(TOP_BACKEND) $(TOP_BUILD)/7_route.odb FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "iterations $(TOP_ECO_ITERATIONS) keep_markers $(TOP_ECO_KEEP_MARKERS)"; $(if $(TOP_CLOCK_MIN_LAYER),echo "clock_min_layer $(TOP_CLOCK_MIN_LAYER)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(TOP_BUILD)/stamps/vt: flow/top/vt_swap.tcl $(TOP_BACKEND) $(TOP_BUILD)/7_1_eco.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/clock: flow/top/clock_retune.tcl $(TOP_BACKEND) $(TOP_BUILD)/7_2_vt.odb FORCE
	$(call top_stamp,,$(TOP_TILE_TIMING) $(TOP_CLOCK_TILE))
$(TOP_BUILD)/stamps/final: flow/top/final.tcl $(TOP_BACKEND) $(TOP_BUILD)/7_3_clock.odb FORCE
	$(top_stamp)
$(TOP_BUILD)/stamps/gds: flow/top/top.mk $(TOP_BUILD)/final.def FORCE
	$(call top_stamp,,build/cms_tile/final.gds $(TOP_TILE_DIR)/cms_tile.lef)

# Synthesis, with the tile and the SRAM macros as black boxes
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	mkdir -p $(TOP_BUILD)/reports
	YOSYS_MAX_THREADS=$(TOP_THREADS) TOP_BUILD=$(TOP_BUILD) TOP_RTL="$(TOP_RTL)" \
	  yosys -q -l $(TOP_BUILD)/reports/synth.log -c flow/top/synth.tcl

# Placeholder tile views of the planned outline
$(TOP_BUILD)/placeholder/cms_tile.lef $(TOP_BUILD)/placeholder/cms_tile_SS.lib $(TOP_BUILD)/placeholder/cms_tile_TT.lib &: $(TOP_BUILD)/stamps/placeholder
	python3 flow/top/tile_placeholder.py --rtl rtl/cms_tile.sv --out $(TOP_BUILD)/placeholder

# Floorplan, power grid and IR estimate
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(TOP_OPENROAD) -log $(TOP_BUILD)/reports/floorplan.log flow/top/floorplan.tcl

$(TOP_BUILD)/3_power_grid.odb: $(TOP_BUILD)/stamps/power_grid
	$(TOP_OPENROAD) -log $(TOP_BUILD)/reports/power_grid.log flow/top/power_grid.tcl

$(TOP_BUILD)/reports/ir_estimate.rpt: $(TOP_BUILD)/stamps/ir_estimate
	$(TOP_OPENROAD) -log $(TOP_BUILD)/reports/ir_estimate.log flow/top/ir_estimate.tcl

# Placement with scan stitching
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/stamps/place
	$(TOP_OPENROAD) -log $(TOP_BUILD)/reports/place.log flow/top/place.tcl

# Layout picture of the placed top
# The second picture colours the cells by unit, and place_units.rpt gives the logic column's
# density by band of height and by unit.
$(TOP_BUILD)/reports/cobar_cms_place.png: $(TOP_BUILD)/4_place.odb flow/top/picture.tcl flow/top/units.tcl flow/top/picture.py
	$(TOP_OPENROAD) flow/top/picture.tcl
	$(PYTHON_EXE) flow/top/picture.py --boxes $(TOP_BUILD)/4_place.boxes --out $@
	$(PYTHON_EXE) flow/top/picture.py --units --boxes $(TOP_BUILD)/4_place.units --out $(TOP_BUILD)/reports/cobar_cms_place_units.png

# Register tree, then the tile and SRAM taps, then setup and hold
# repair with SS and FF loaded
$(TOP_BUILD)/5_1_cts_tree.odb: $(TOP_BUILD)/stamps/cts_tree
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/cts_tree.log flow/top/cts_tree.tcl

$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/stamps/cts
	CHAIN_MIX=$(TOP_CHAIN_MIX) $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/cts.log flow/top/cts.tcl

$(TOP_BUILD)/5_2_repair.odb: $(TOP_BUILD)/stamps/repair
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/repair.log flow/top/repair.tcl

# Global and detailed route
$(TOP_BUILD)/6_grt.odb: $(TOP_BUILD)/stamps/grt
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/grt.log flow/top/grt.tcl

# Hold by branch where repair_timing left misses, on the global routes
# Only the nets that the delay cells split are routed again (global_route
# -start_incremental); a full second global route had rerouted the clock nets
# and lost setup and hold (runs/top_route.rst). The detailed route reads this
# stage's database.
$(TOP_BUILD)/6_1_hold.odb: $(TOP_BUILD)/stamps/hold_eco
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/hold_eco.log flow/top/hold_eco.tcl

# Slew, capacitance and fanout on the global routes that detailed routing
# reads, each corner alone, the three side by side on four threads each
$(TOP_BUILD)/reports/grt_electrical.rpt: $(TOP_BUILD)/stamps/grt_check
	pids=""; for corner in SS TT FF; do \
	  CHECK_CORNER=$$corner TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=4 \
	    openroad -no_init -no_splash -exit -log $(TOP_BUILD)/reports/grt_check_$$corner.log flow/top/grt_check.tcl \
	    > /dev/null 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then grep -h "Error\|violators" $(TOP_BUILD)/reports/grt_check_*.log; exit 1; fi
	cat $(foreach corner,SS TT FF,$(TOP_BUILD)/reports/grt_electrical_$(corner).rpt) > $@

# Detailed routing is most of the top's run time and nothing else of the flow
# runs beside it, so it gets 12 threads
# A first pass may stop the router early and keep its markers, so that the rest
# of the flow and sign-off run on a routed top however dirty (make top-route
# TOP_ROUTE_ITERATIONS=1 TOP_ROUTE_KEEP_MARKERS=1); sign-off then fails its
# routing and layout checks. Both settings are in the route's stamp.
TOP_ROUTE_THREADS := 12
TOP_ROUTE_ITERATIONS ?= 64
TOP_ROUTE_KEEP_MARKERS ?= 0
$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/stamps/route | $(TOP_BUILD)/reports/grt_electrical.rpt
	TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
	  TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) TOP_ROUTE_KEEP_MARKERS=$(TOP_ROUTE_KEEP_MARKERS) \
	  openroad -no_init -no_splash -exit -log $(TOP_BUILD)/reports/route.log flow/top/route.tcl

# Post-route ECO: setup, hold and electrical repair on the extracted routed top,
# with only the new and resized cells legalized and only their nets routed
# again. Extraction runs in a session of its own. The iteration and marker
# settings work as for the route and are in the stamp. Its detailed route
# sweeps the whole block as the route does (top-eco-2: 80 minutes on 8
# threads), so it takes the route's thread count.
TOP_ECO_ITERATIONS ?= 64
TOP_ECO_KEEP_MARKERS ?= 0
TOP_ECO_ENV = TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
  TOP_ECO_ITERATIONS=$(TOP_ECO_ITERATIONS) TOP_ECO_KEEP_MARKERS=$(TOP_ECO_KEEP_MARKERS)
$(TOP_BUILD)/7_1_eco.odb: $(TOP_BUILD)/stamps/eco
	ECO_STEP=extract $(TOP_ECO_ENV) openroad -no_init -no_splash -exit -log $(TOP_BUILD)/reports/eco_extract.log flow/top/eco.tcl
	$(TOP_ECO_ENV) openroad -no_init -no_splash -exit -log $(TOP_BUILD)/reports/eco.log flow/top/eco.tcl

# Flavour swap of the RVT cells on the last setup misses, on extracted parasitics;
# extraction runs in a session of its own
$(TOP_BUILD)/7_2_vt.odb: $(TOP_BUILD)/stamps/vt
	VT_STEP=extract $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/vt_extract.log flow/top/vt_swap.tcl
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/vt_swap.log flow/top/vt_swap.tcl

# Retune of the tiles' clock chains by flavour, measured in flat timing
# The netlist and the two corners' measurements (one corner a session, side by
# side) come first; the swaps are then chosen, checked and applied. The tile's
# netlist and parasitics are hashed into the stamp.
TOP_CLOCK_TILE := build/cms_tile/final.v build/cms_tile/spef/cms_tile_SS.spef build/cms_tile/spef/cms_tile_FF.spef
TOP_CLOCK_THREADS := 4
$(TOP_BUILD)/7_3_clock.odb: $(TOP_BUILD)/stamps/clock
	CLOCK_STEP=netlist $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/clock_netlist.log flow/top/clock_retune.tcl
	pids=""; for corner in SS FF; do \
	  CLOCK_STEP=measure CLOCK_CORNER=$$corner TOP_BUILD=$(TOP_BUILD) TOP_TILE_DIR=$(TOP_TILE_DIR) FLOW_THREADS=$(TOP_CLOCK_THREADS) \
	    sta -no_init -no_splash -exit flow/top/clock_retune.tcl > $(TOP_BUILD)/reports/clock_measure_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in SS FF; do grep -q '^clock: measured' $(TOP_BUILD)/reports/clock_measure_$$corner.log || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "clock retune: a measurement failed, see $(TOP_BUILD)/reports/clock_measure_*.log"; exit 1; fi
	CLOCK_STEP=apply $(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/clock_retune.log flow/top/clock_retune.tcl

# Fill, final database, netlists and SPEF per corner
# Sign-off reads the synthesized netlist as synth.v.
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_BUILD)/stamps/final
	$(TOP_BACKEND_OPENROAD) -log $(TOP_BUILD)/reports/final.log flow/top/final.tcl

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/1_synth.v
	cp $< $@

# Stream out, merging the kit's cells and the tile's layout
# The fakeram macros ship no layout and stay empty cells. The technology file
# names the LEFs relative to the DEF's folder, so it is written for that folder.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds
	mkdir -p $(TOP_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_KIT)/KLayout/asap7.lyt --output $(TOP_BUILD)/gds/cobar_cms.lyt \
	  --lef-files $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(TOP_KIT)/lef/fakeram7_64x256.lef $(TOP_KIT)/lef/fakeram_256x64.lef $(TOP_TILE_DIR)/cms_tile.lef \
	  --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cobar_cms -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/cms_tile/final.gds" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(TOP_BUILD)/gds/cobar_cms.gds -rd tech_file=$(TOP_BUILD)/gds/cobar_cms.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/reports/gds.log
	@if grep -q "ERROR" $(TOP_BUILD)/reports/gds.log; then echo "top-gds: stream-out reported errors"; exit 1; fi
	mv $(TOP_BUILD)/gds/cobar_cms.gds $@

# Abstract and timing views of the routed top, one session a corner
$(TOP_BUILD)/stamps/views: flow/top/views.tcl $(TOP_COMMON) constraints/cobar_cms.func.sdc $(TOP_BUILD)/final.odb FORCE
	$(call top_stamp,,$(TOP_TILE_TIMING))
$(TOP_BUILD)/views/cobar_cms.lef $(TOP_BUILD)/views/cobar_cms_SS.lib $(TOP_BUILD)/views/cobar_cms_TT.lib $(TOP_BUILD)/views/cobar_cms_FF.lib &: $(TOP_BUILD)/stamps/views
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(TOP_OPENROAD) -log $(TOP_BUILD)/reports/views_$$corner.log flow/top/views.tcl || exit 1; \
	done

# Picture of the routed top from its layout, M3 to M6 in solid colours as for the tile
$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/final.gds flow/common/gds_picture.py
	$(PYTHON_EXE) flow/common/gds_picture.py $(TOP_BUILD)/final.gds $@ 600 883

top-cts: $(TOP_BUILD)/5_2_repair.odb
top-grt: $(TOP_BUILD)/6_grt.odb
top-hold: $(TOP_BUILD)/6_1_hold.odb
top-grt-check: $(TOP_BUILD)/reports/grt_electrical.rpt
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(TOP_BUILD)/7_1_eco.odb
top-clock: $(TOP_BUILD)/7_3_clock.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/synth.v
top-gds: $(TOP_BUILD)/final.gds
top-views: $(TOP_BUILD)/views/cobar_cms.lef
top-final-picture: $(TOP_BUILD)/reports/final.png

# Full sign-off of the top
top-signoff: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/synth.v
	signoff run signoff/cobar_cms.toml --out $(TOP_BUILD)/so_full

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/3_power_grid.odb
top-ir: $(TOP_BUILD)/reports/ir_estimate.rpt
top-place: $(TOP_BUILD)/4_place.odb
top-picture: $(TOP_BUILD)/reports/cobar_cms_place.png

# Floorplan targets on the placed top
top-check: $(TOP_BUILD)/4_place.odb
	CHECK_ODB=$< $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

# Expect the check to fail on a floorplan with a mirrored west tile and a wide channel
top-check-bad: $(TOP_BUILD)/4_place.odb
	CHECK_SOURCE_ODB=$< CHECK_ODB=$(TOP_BUILD)/bad_floorplan.odb $(TOP_OPENROAD) tests/cases/top_floorplan_bad.tcl
	@if CHECK_ODB=$(TOP_BUILD)/bad_floorplan.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl; then \
	  echo "top-check-bad: the check passed a bad floorplan"; exit 1; \
	else echo "top-check-bad: the check failed, as it must"; fi

# Floorplan targets on the top's floorplan with its grid, before placement
top-floorplan-check: $(TOP_BUILD)/3_power_grid.odb
	CHECK_STAGE=floorplan CHECK_ODB=$< $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

# Expect the floorplan check to fail on a bank macro in its neighbour's halo and an L1 macro off the grid
top-macro-bad: $(TOP_BUILD)/3_power_grid.odb
	CHECK_SOURCE_ODB=$< CHECK_ODB=$(TOP_BUILD)/bad_macro.odb $(TOP_OPENROAD) tests/cases/top_macro_bad.tcl
	@if CHECK_STAGE=floorplan CHECK_ODB=$(TOP_BUILD)/bad_macro.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TOP_BUILD)/reports/macro_bad.log 2>&1; then \
	  cat $(TOP_BUILD)/reports/macro_bad.log; echo "top-macro-bad: the check passed a bad floorplan"; exit 1; \
	elif grep -q -E 'FAIL  block u_bank1\S+ .*within the \S+ um halo' $(TOP_BUILD)/reports/macro_bad.log && \
	     grep -q -E 'FAIL  block u_l1_ram5\S+ .*off the \S+ um grid' $(TOP_BUILD)/reports/macro_bad.log; then \
	  grep -E 'FAIL  block' $(TOP_BUILD)/reports/macro_bad.log; echo "top-macro-bad: the check failed, as it must"; \
	else cat $(TOP_BUILD)/reports/macro_bad.log; echo "top-macro-bad: the check failed for another reason"; exit 1; fi

# Every tile pin on the top's tracks, and the same check failing on a tile moved off them
top-pin-tracks: $(TOP_BUILD)/2_floorplan.odb
	CHECK_ODB=$< $(TOP_OPENROAD) scripts/check_pin_tracks.tcl

top-pin-tracks-bad: $(TOP_BUILD)/2_floorplan.odb
	CHECK_SOURCE_ODB=$< CHECK_ODB=$(TOP_BUILD)/bad_pin_tracks.odb $(TOP_OPENROAD) tests/cases/top_pin_tracks_bad.tcl
	@if CHECK_ODB=$(TOP_BUILD)/bad_pin_tracks.odb $(TOP_OPENROAD) scripts/check_pin_tracks.tcl; then \
	  echo "top-pin-tracks-bad: the check passed a tile off the tracks"; exit 1; \
	else echo "top-pin-tracks-bad: the check failed, as it must"; fi

# Constraints and taps on the placed top
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/cobar_cms.toml --early $< --out $(TOP_BUILD)/so_early
