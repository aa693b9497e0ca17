# Sign-off of the cluster top
include = "signoff/cobar_cms.limits.toml"
design = "designs/cobar_cms.json"
# The top is timed, simulated and checked flat with its eight tiles, about 230,000
# cells, so every tool's time-out is four times the default
patience = 4

[files]
synth = "build/cobar_cms/synth.v"
odb = "build/cobar_cms/final.odb"
gds = "build/cobar_cms/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cobar_cms.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cobar_cms.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "cms_tile"
lef = "build/cms_tile/views/cms_tile.lef"
gds = "build/cms_tile/final.gds"
lib = { slow = "build/cms_tile/views/cms_tile_SS.lib", typical = "build/cms_tile/views/cms_tile_TT.lib", fast = "build/cms_tile/views/cms_tile_FF.lib" }

# The APB slave takes a transfer when psel rises and answers with pready, so
# penable, which only marks the access phase that always follows, is not read.
# The DMA port counts write beats from awlen, so wlast is not read either.
[[allow]]
what = "unread_input"
names = ["apb_penable", "axi_wlast"]
reason = "the APB slave starts on psel and the DMA port counts write beats from axi_awlen (interface specification, Registers and DMA port)"

# The DMA port answers OKAY or SLVERR only, whose low bit is 0.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the DMA port answers OKAY (00) or SLVERR (10) only (interface specification, DMA port)"

# Crossings between clk and pclk
# The APB request and its acknowledge each cross through two flops. The held
# address, data and direction, and the held read data and error, are taken
# only when the synchronized request or acknowledge says they are stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_regs.ack_q"]
reason = "APB request and acknowledge handshake, each through a two-flop cms_sync (specification, Clocking and reset)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_sync_pclk.stage1_q"]
reason = "presetn is synchronized by two flops without asynchronous clear (cms_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_clk.stage1_q"]
reason = "rst_n is synchronized by two flops without asynchronous clear (cms_reset_sync)"

[[crossing]]
scheme = "reset"
from = ["u_regs.in_reset_q"]
reason = "the clk domain's reset state, seen from the pclk side through two flops"

# In functional mode the scan inputs are not timed for setup (interface
# specification, Scan: scan ports are defined only while scan_en is high, and
# shift mode times them at 10 ns), so the scan inputs that enter a tile's scan
# chain are asynchronous there. scan_en is held low in functional mode, and each
# tile's first scan stage then takes its functional input, so the value on
# scan_in is never captured. The tile is a macro here, whose inside the search
# does not enter; the bench's scan-shift runs and the project's scan-shift
# script on the final netlists test the chains.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in*"]
to = ["u_tile*.scan_in*"]
reason = "scan inputs are defined only while scan_en is high; with scan_en low in functional mode each tile's first scan stage takes its functional input and scan_in is never captured (interface specification, Scan)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.err_q", "u_regs.rdata_q"]
to = ["u_apb.prdata_q", "u_apb.slverr_q"]
reason = "read data and error are held in the clk domain from the acknowledge until the pclk side has loaded them on the synchronized acknowledge and dropped its request, also while the clk domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.index_q", "u_apb.wdata_q", "u_apb.write_q"]
reason = "address, write data and direction are held on the pclk side until the synchronized request loads them in the clk domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
mode = "func"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
# The kit's views give less than the estimates of the specification: every macro accessed in every cycle.
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x64 = 4.0

# Port budgets of the project's own, beside the specification's functional ones
# In shift mode the functional ports keep their functional budgets, which the
# 10 ns shift clock meets with room. The scan ports get the core ports' budget
# in func mode, where only the chain ends drive them, and 2 ns from the tester
# in shift mode.
[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"
