# Full sign-off and the project's own sign-off scripts

CHECKS_BUILD := build/checks
SIGNOFF_TILE := build/signoff/cms_tile
SIGNOFF_TOP := build/signoff/cobar_cms
CHECKS_PYTHON := python3

# Flow targets that carry each level to GDS, made one after another
# The tile's also write its abstract and timing views, which the top reads. The
# top's back end does not run its placement on its own, so that comes first.
SIGNOFF_TILE_TARGETS ?= tile-final
SIGNOFF_TOP_TARGETS ?= top-place top-final top-gds top-views

.PHONY: signoff signoff-tile signoff-top signoff-checks signoff-tile-flow signoff-top-flow signoff-top-rtl
.PHONY: check-scan-tile check-scan-top check-flat-timing check-ir-placements ir-placements-map check-layout-targets
.PHONY: check-scan-bad check-flat-timing-bad check-ir-placements-bad check-layout-targets-bad check-bad
.PHONY: check-scan-top-bad check-scan-top-placed check-scan-top-placed-bad check-tile-routing check-tile-routing-bad
.PHONY: check-flat-timing-unannotated-bad check-flat-timing-scan-bad report-clock-offsets

# Every level from a clean checkout to GDS, sign-off at each, then the scripts
# Each level runs in a make of its own, so that the top's makefile finds the
# tile views built the step before. Once the tile has its views, its sign-off
# and the top's checks of the RTL alone run beside the top's flow, each on a
# pinned number of cores. The tile is signed off into the default folder,
# where the top's check of the levels looks for it. Make stops at the first
# step that fails, after the steps beside it have ended. Each step's wall time
# goes to build/signoff_times.txt. Both levels are signed off with --release,
# the release bars, so that one make signoff from a clean checkout is also each
# level's release run at that commit; SIGNOFF_RELEASE= runs without them.
SIGNOFF_TILE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 12
SIGNOFF_RELEASE ?= --release
SIGNOFF_TIMES := build/signoff_times.txt
TIMED = sh scripts/timed.sh $(SIGNOFF_TIMES)

signoff:
	mkdir -p build
	rm -f $(SIGNOFF_TIMES)
	$(TIMED) tile_flow $(MAKE) signoff-tile-flow
	$(TIMED) tile_signoff $(MAKE) signoff-tile > build/signoff_tile.log 2>&1 & tile=$$!; \
	$(TIMED) top_rtl_checks $(MAKE) signoff-top-rtl > build/signoff_top_rtl.log 2>&1 & rtl=$$!; \
	$(TIMED) top_flow $(MAKE) signoff-top-flow; flow=$$?; \
	wait $$tile; tile=$$?; wait $$rtl; rtl=$$?; \
	echo "signoff: top flow $$flow, tile sign-off $$tile, top RTL checks $$rtl"; \
	[ $$flow -eq 0 ] && [ $$tile -eq 0 ] && [ $$rtl -eq 0 ]
	$(TIMED) top_signoff $(MAKE) signoff-top
	$(TIMED) own_scripts $(MAKE) signoff-checks
	cat $(SIGNOFF_TIMES)

signoff-tile-flow:
	for target in $(SIGNOFF_TILE_TARGETS); do $(MAKE) $$target || exit 1; done

signoff-tile:
	signoff run signoff/cms_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_RELEASE)

signoff-top-rtl:
	signoff run signoff/cobar_cms.toml --only lock,design,bench,coverage,mutants -j 2 --out build/signoff/cobar_cms_rtl

signoff-top-flow:
	for target in $(SIGNOFF_TOP_TARGETS); do $(MAKE) $$target || exit 1; done

signoff-top:
	signoff run signoff/cobar_cms.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RELEASE)

# The project's own scripts on the signed-off levels
# Every script runs, and the step fails if any of them failed.
SIGNOFF_CHECKS := check-scan-tile check-scan-top check-flat-timing check-ir-placements check-layout-targets \
  check-tile-routing

signoff-checks:
	@failed=""; for target in $(SIGNOFF_CHECKS); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "signoff-checks: failed:$$failed"; exit 1; fi

# Scan shift through every chain of the signed-off netlists
check-scan-tile:
	$(CHECKS_PYTHON) scripts/signoff/scan_shift.py tile --tile-netlist $(SIGNOFF_TILE)/layout/final.v

check-scan-top:
	$(CHECKS_PYTHON) scripts/signoff/scan_shift.py top --tile-netlist $(SIGNOFF_TILE)/layout/final.v \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v

# Flat timing of the top with its eight tiles, each with its own parasitics
check-flat-timing:
	$(CHECKS_PYTHON) scripts/signoff/flat_timing.py \
	  --tile-netlist $(SIGNOFF_TILE)/layout/final.v --tile-parasitics '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --top-parasitics '$(SIGNOFF_TOP)/parasitics/{corner}.spef'

# Clock arrival of each sink group in the flat top, at SS and FF
# A report with no verdict: each tile's registers, the bank controllers, their
# macros' collars and the macros against the mean of the top's own registers,
# on the routed parasitics of both levels, into build/checks/clock_offsets.
CLOCK_OFFSETS := $(CHECKS_BUILD)/clock_offsets
report-clock-offsets:
	mkdir -p $(CLOCK_OFFSETS)
	pids=""; for corner in SS FF; do \
	  CLOCK_CORNER=$$corner CLOCK_THREADS=4 CLOCK_TILE_NETLIST=$(SIGNOFF_TILE)/layout/final.v \
	  CLOCK_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v CLOCK_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef \
	  CLOCK_TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$$corner.spef CLOCK_SDC=constraints/cobar_cms.func.sdc \
	  FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  sta -no_init -no_splash -exit scripts/signoff/clock_offsets.tcl > $(CLOCK_OFFSETS)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in SS FF; do grep -q '^CLOCK done' $(CLOCK_OFFSETS)/$$corner.log || failed=1; done; \
	grep -h '^CLOCK' $(CLOCK_OFFSETS)/SS.log $(CLOCK_OFFSETS)/FF.log | grep -v 'CLOCK done'; \
	if [ $$failed -ne 0 ]; then echo "report-clock-offsets: a session failed, see $(CLOCK_OFFSETS)"; exit 1; fi

# IR drop of each tile placement at 1.25 times the virus power
# The top's drop is the worst node under each tile's outline in the flow's own
# analysis of the top's grid (scripts/signoff/ir_grid.tcl), about five minutes.
IR_THREADS ?= 3
check-ir-placements:
	$(CHECKS_PYTHON) scripts/signoff/ir_placements.py --tile-report $(SIGNOFF_TILE) --top-report $(SIGNOFF_TOP) \
	  --sources $(TOP_BUILD)/power_sources.toml --threads $(IR_THREADS) --out $(CHECKS_BUILD)/ir_placements

# Drop map of both rails with each tile's worst node, from the check's results
ir-placements-map:
	$(PYTHON_EXE) scripts/signoff/ir_map.py --result $(CHECKS_BUILD)/ir_placements/ir_placements.json \
	  --out $(CHECKS_BUILD)/ir_placements/ir_map.png

# SLVT share, tile utilization and channel widths
check-layout-targets:
	$(CHECKS_PYTHON) scripts/signoff/layout_targets.py \
	  --tile-odb $(SIGNOFF_TILE)/layout/final.odb --top-odb $(SIGNOFF_TOP)/layout/final.odb

# Top wiring below M6 over the tiles
# Point TILE_ROUTING_ODB at any routed top database, 7_route.odb included.
TILE_ROUTING_ODB ?= $(SIGNOFF_TOP)/layout/final.odb
TILE_ROUTING = openroad -python -no_splash scripts/check_tile_routing.py

check-tile-routing:
	$(TILE_ROUTING) --odb $(TILE_ROUTING_ODB)

# Bad cases: each must fail with the miss that it plants
# expect_miss runs a check into a log, and passes only when the check fails
# with the given line, its PENDING line where the check prints one.
define expect_miss
@mkdir -p $(CHECKS_BUILD)
@if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
  cat $(CHECKS_BUILD)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
elif grep -q -E '$(3)' $(CHECKS_BUILD)/$(1).log; then \
  grep -E '^PENDING|$(3)' $(CHECKS_BUILD)/$(1).log; echo "$(1): the check failed, as it must"; \
else cat $(CHECKS_BUILD)/$(1).log; echo "$(1): the check failed for another reason"; exit 1; fi
endef

check-bad: check-scan-bad check-scan-top-bad check-flat-timing-bad check-flat-timing-unannotated-bad check-flat-timing-scan-bad check-ir-placements-bad check-layout-targets-bad check-tile-routing-bad

# A tile netlist with the scan input of one flop tied low
check-scan-bad:
	$(CHECKS_PYTHON) tests/cases/scan_chain_broken.py $(SIGNOFF_TILE)/layout/final.v $(CHECKS_BUILD)/scan_bad/final.v
	$(call expect_miss,check-scan-bad,$(CHECKS_PYTHON) scripts/signoff/scan_shift.py tile \
	  --tile-netlist $(CHECKS_BUILD)/scan_bad/final.v --out $(CHECKS_BUILD)/scan_tile_bad,^PENDING scan_shift_tile chain [0-9]+: no delay)

# A top netlist with a pclk scan flop spliced into a clk chain, which a shift
# on one clock for both would pass
check-scan-top-bad:
	$(CHECKS_PYTHON) tests/cases/scan_clock_crossed.py $(SIGNOFF_TOP)/layout/final.v $(CHECKS_BUILD)/scan_top_bad/final.v
	$(call expect_miss,check-scan-top-bad,$(CHECKS_PYTHON) scripts/signoff/scan_shift.py top \
	  --tile-netlist $(SIGNOFF_TILE)/layout/final.v --top-netlist $(CHECKS_BUILD)/scan_top_bad/final.v \
	  --out $(CHECKS_BUILD)/scan_top_bad/run,^PENDING scan_shift_top chain 3[2-9]: no delay)

# Scan shift of the placed top and tile, before a routed top exists
# The netlists are written from the placement databases, which make
# top-place and make tile-place build; this target builds neither.
SCAN_PLACED := $(CHECKS_BUILD)/scan_placed
define placed_netlists
NETLIST_ODB=$(TILE_BUILD)/place.odb NETLIST_OUT=$(SCAN_PLACED)/tile.v \
  openroad -no_init -no_splash -exit scripts/signoff/placed_netlist.tcl
NETLIST_ODB=$(TOP_BUILD)/4_place.odb NETLIST_OUT=$(SCAN_PLACED)/top.v \
  openroad -no_init -no_splash -exit scripts/signoff/placed_netlist.tcl
endef

check-scan-top-placed:
	$(placed_netlists)
	$(CHECKS_PYTHON) scripts/signoff/scan_shift.py top --tile-netlist $(SCAN_PLACED)/tile.v \
	  --top-netlist $(SCAN_PLACED)/top.v --out $(SCAN_PLACED)/run

check-scan-top-placed-bad:
	$(placed_netlists)
	$(CHECKS_PYTHON) tests/cases/scan_clock_crossed.py $(SCAN_PLACED)/top.v $(SCAN_PLACED)/top_bad.v
	$(call expect_miss,check-scan-top-placed-bad,$(CHECKS_PYTHON) scripts/signoff/scan_shift.py top \
	  --tile-netlist $(SCAN_PLACED)/tile.v --top-netlist $(SCAN_PLACED)/top_bad.v \
	  --out $(SCAN_PLACED)/run_bad,^PENDING scan_shift_top chain 3[2-9]: no delay)

# The top's functional constraints with a 900 ps clock
check-flat-timing-bad:
	$(call expect_miss,check-flat-timing-bad,$(CHECKS_PYTHON) scripts/signoff/flat_timing.py \
	  --tile-netlist $(SIGNOFF_TILE)/layout/final.v --tile-parasitics '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --top-parasitics '$(SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --sdc tests/cases/flat_timing_fast_clock.sdc --out $(CHECKS_BUILD)/flat_timing_bad,^PENDING flat_timing_SS_setup worst slack -)

# The top stripped of its signal routing, with one M3 wire across u_tile5, one
# M7 wire above it and one M4 wire into a pin of u_tile5: only the M3 wire counts
check-tile-routing-bad:
	@mkdir -p $(CHECKS_BUILD)
	openroad -python -no_splash tests/cases/tile_routing_planted.py $(TILE_ROUTING_ODB) $(CHECKS_BUILD)/tile_routing_bad.odb
	$(call expect_miss,check-tile-routing-bad,$(TILE_ROUTING) --odb $(CHECKS_BUILD)/tile_routing_bad.odb,^PENDING tile_routing u_tile5 1 top shapes of 1 nets)

# The scan inputs' setup exceptions proven against the wrong enable: scan_mode
# selects no flop's scan input, so no path from scan_in counts as proven
check-flat-timing-scan-bad:
	$(call expect_miss,check-flat-timing-scan-bad,$(CHECKS_PYTHON) scripts/signoff/flat_timing.py \
	  --tile-netlist $(SIGNOFF_TILE)/layout/final.v --tile-parasitics '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --top-parasitics '$(SIGNOFF_TOP)/parasitics/{corner}.spef' \
	  --scan-enable scan_mode --out $(CHECKS_BUILD)/flat_timing_scan_bad,^PENDING flat_timing_SS scan exceptions unproven)

# The top's parasitics without one net that crosses into a tile, by default the
# one from the input buffer of core3_req_wdata[11] into u_tile3 (run top-route-19).
# The tile's side of the net keeps its parasitics, so the driver shows as partly annotated.
FLAT_BAD_NET ?= net7096
FLAT_BAD := $(CHECKS_BUILD)/flat_timing_unannotated_bad
check-flat-timing-unannotated-bad:
	@mkdir -p $(FLAT_BAD)
	for corner in SS FF; do \
	  $(CHECKS_PYTHON) tests/cases/spef_without_net.py $(SIGNOFF_TOP)/parasitics/$$corner.spef $(FLAT_BAD)/$$corner.spef \
	    --net '$(FLAT_BAD_NET)' || exit 1; \
	done
	$(call expect_miss,check-flat-timing-unannotated-bad,$(CHECKS_PYTHON) scripts/signoff/flat_timing.py \
	  --tile-netlist $(SIGNOFF_TILE)/layout/final.v --tile-parasitics '$(SIGNOFF_TILE)/parasitics/{corner}.spef' \
	  --top-netlist $(SIGNOFF_TOP)/layout/final.v --top-parasitics '$(FLAT_BAD)/{corner}.spef' \
	  --out $(FLAT_BAD)/run,^PENDING flat_timing_SS 0 drivers without parasitics and 1 with part of them)

# Hand-written sign-off outputs and grid analysis, the tiles' placements as a
# DEF: u_tile5's supply pin shows 1.1% in sign-off's voltage file, and a node
# on M7 under it 2.257% in the grid analysis. The same analysis without one
# layer's map of VSS must fail too.
IR_BAD := tests/cases/ir_placements_bad
IR_BAD_ARGS := --tile-report $(IR_BAD)/cms_tile --top-report $(IR_BAD)/cobar_cms \
  --top-layout $(IR_BAD)/cobar_cms/layout/final.def --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --lef $(IR_BAD)/cms_tile.lef --sources $(IR_BAD)/power_sources.toml
check-ir-placements-bad:
	$(call expect_miss,check-ir-placements-bad,$(CHECKS_PYTHON) scripts/signoff/ir_placements.py $(IR_BAD_ARGS) \
	  --grid $(IR_BAD)/grid --out $(CHECKS_BUILD)/ir_placements_bad,^PENDING ir_u_tile5 VDD 3.259%)
	rm -rf $(CHECKS_BUILD)/ir_placements_missing
	mkdir -p $(CHECKS_BUILD)/ir_placements_missing
	cp -r $(IR_BAD)/grid $(CHECKS_BUILD)/ir_placements_missing/grid
	rm $(CHECKS_BUILD)/ir_placements_missing/grid/heat/VSS_M6.csv
	$(call expect_miss,check-ir-placements-missing-bad,$(CHECKS_PYTHON) scripts/signoff/ir_placements.py $(IR_BAD_ARGS) \
	  --grid $(CHECKS_BUILD)/ir_placements_missing/grid --out $(CHECKS_BUILD)/ir_placements_missing,^PENDING ir_top cannot run: .*VSS_M6.csv not found)

# A tile with half its cells SLVT and a sixth fewer, and a top with u_tile1 moved 3 um north
check-layout-targets-bad:
	for level in tile top; do \
	  BAD_LEVEL=$$level BAD_OUT=$(CHECKS_BUILD)/layout_bad BAD_TILE_ODB=$(SIGNOFF_TILE)/layout/final.odb \
	  BAD_TOP_ODB=$(SIGNOFF_TOP)/layout/final.odb openroad -no_init -no_splash -exit tests/cases/layout_targets_bad.tcl || exit 1; \
	done
	$(call expect_miss,check-layout-targets-bad,$(CHECKS_PYTHON) scripts/signoff/layout_targets.py \
	  --tile-odb $(CHECKS_BUILD)/layout_bad/tile.odb --top-odb $(CHECKS_BUILD)/layout_bad/top.odb \
	  --out $(CHECKS_BUILD)/layout_targets_bad,^layout_targets: FAIL, 3 misses)
