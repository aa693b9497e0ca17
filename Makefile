# Cobar-CMS build and checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
export PYTHON_EXE
export FLOW_HOME

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cobar_cms.json"))["files"]))')
MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv

.PHONY: ci lint lint-top lock design-tile design-top bench bench-bad xcheck xcheck-selftest xcheck-bad bist-faults bist-faults-selftest bist-faults-netlist model top-early-synth

# Checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# Lint each unit in Verilator, with the kit's clock-gate cell model read for its ports
UNITS := cms_tile cms_xbar cms_bank cms_barrier cms_bist cms_apb cms_regs cms_dma
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN flow/lint/waivers.vlt

lint:
	@for unit in $(UNITS); do echo "lint: $$unit"; $(LINT) --top-module $$unit $(KIT_SEQ) $(RTL) $(MODELS) || exit 1; done

# Lint the integrated top
lint-top:
	$(LINT) --top-module cobar_cms $(KIT_SEQ) $(RTL) $(MODELS)

# Compare the locked limits with the project's copies
lock:
	signoff lock

design-tile:
	signoff run signoff/cms_tile.toml --only lock,design

design-top:
	signoff run signoff/cobar_cms.toml --only lock,design

# Testbench on the RTL at both levels
bench:
	signoff run signoff/cms_tile.toml --only lock,design,bench
	signoff run signoff/cobar_cms.toml --only lock,design,bench

# RTL with the DMA port's read buffer one entry short, and with the crossbar's
# read-data register tracked one stage short: test=dma_burst must fail on the
# read rate with the first, and on the data of a load miss with the second.
# RTL whose register file reloads its response in reset while the pclk side may
# take it, and whose refill ignores an invalidation applied in its miss cycle:
# test=reset_crossing must fail on a read acted on before the reset, and
# test=flush on the load that follows such a miss. With only the response
# gate reverted, the register file's own assertion must fire.
BENCH_BAD_BUILD = $(CHECKS_BUILD)/bench_bad

bench-bad:
	$(call expect_miss,bench-bad-read-buffer,BENCH_OUT=$(BENCH_BAD_BUILD)/read_buffer bash scripts/bench_patched.sh \
	  tests/cases/bench_dma_read_buffer_short.patch +test=dma_burst,^ERROR .*dma_read_beats_per_cycle 0\.[0-9]+ on 256 beats)
	$(call expect_miss,bench-bad-tracking,BENCH_OUT=$(BENCH_BAD_BUILD)/tracking bash scripts/bench_patched.sh \
	  tests/cases/bench_xbar_tracking_short.patch +test=dma_burst,^ERROR .*LOAD [0-9a-f]{8} accepted at cycle [0-9]+. latency [0-9]+. data)
	$(call expect_miss,bench-bad-response-reset,BENCH_OUT=$(BENCH_BAD_BUILD)/response_reset bash scripts/bench_patched.sh \
	  tests/cases/bench_regs_response_reset.patch +test=reset_crossing,^ERROR .*reset_crossing: BAR_MASK read acted at [0-9.]+ ns. before rst_n reached the clk side)
	$(call expect_miss,bench-bad-response-gate,BENCH_OUT=$(BENCH_BAD_BUILD)/response_gate bash scripts/bench_patched.sh \
	  tests/cases/bench_regs_response_gate.patch +test=reset_crossing,Assertion failed in cms_tb.dut.u_regs)
	$(call expect_miss,bench-bad-refill-mark,BENCH_OUT=$(BENCH_BAD_BUILD)/refill_mark bash scripts/bench_patched.sh \
	  tests/cases/bench_refill_mark_at_miss.patch +test=flush,^ERROR .*flush: core 6 LOAD [0-9a-f]{8} hit after a miss looked up 0 cycles from the)

# Four-state reset simulation, and its bad-input case
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck

xcheck:
	XCHECK_OUT=$(XCHECK_BUILD) bash scripts/xcheck.sh

xcheck-selftest:
	XCHECK_OUT=$(XCHECK_BUILD)_selftest bash scripts/xcheck.sh --selftest

# RTL with an APB state register left out of the reset, and with the read-data
# clock gate shut during reset: each must fail on the APB output it leaves unknown
xcheck-bad:
	$(call expect_miss,xcheck-bad-state,XCHECK_OUT=$(XCHECK_BUILD)_bad_state bash scripts/xcheck.sh \
	  --patch tests/cases/xcheck_apb_state_unreset.patch,^XCHECK unknown apb_pready)
	$(call expect_miss,xcheck-bad-read-gate,XCHECK_OUT=$(XCHECK_BUILD)_bad_read_gate bash scripts/xcheck.sh \
	  --patch tests/cases/xcheck_apb_read_gate.patch,^XCHECK unknown apb_prdata)

# BIST runs with faults forced into one L1 and one bank macro model, and the
# check's bad-input case
BIST_FAULTS_DIR ?= build/bist_faults

bist-faults:
	python3 scripts/bist_faults.py --out $(BIST_FAULTS_DIR)/runs

bist-faults-selftest:
	python3 scripts/bist_faults.py --selftest --out $(BIST_FAULTS_DIR)/selftest

# The fault-free run and three faults in each kind of macro on the final netlists
# of both levels; the build takes about 15 minutes and each run 2.5 to 3, so
# each run gets 20 minutes before it counts as broken.
bist-faults-netlist:
	python3 scripts/bist_faults.py --runs tests/cases/bist_faults_netlist.txt \
	  --netlist build/cobar_cms/final.v --netlist build/cms_tile/final.v \
	  --jobs 2 --run-timeout 1200 --out $(BIST_FAULTS_DIR)/netlist

# Protocol models, outside CI
model:
	$(MAKE) -C model

include flow/top/top.mk
include flow/tile/tile.mk

# Constraints of the top on its synthesized netlist, which CI does not place
top-early-synth: $(TOP_BUILD)/1_synth.v
	signoff run signoff/cobar_cms.toml --early $< --out $(TOP_BUILD)/so_early_synth

# Picture of the routed tile, M3 to M6
tile-gds-picture: $(TILE_BUILD)/final.gds
	$(PYTHON_EXE) flow/common/gds_picture.py $< $(TILE_BUILD)/reports/final_metal.png 400 600
include flow/signoff.mk
include flow/handoff.mk
