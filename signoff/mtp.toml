include = ["signoff/mtp.limits.toml", "signoff/mtp_bumps.toml"]
design = "design.json"
patience = 4

# The layout is the flow's own final database of the routed top (flow
# variant base); -D layout=NAME reads another variant's
[vars]
layout = "base"

[files]
synth = "build/flow/top/results/asap7/mtp/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/mtp/$layout/6_final.odb"
gds = "build/flow/top/results/asap7/mtp/$layout/6_final.gds"

# Power from the virus run, fed at the bumps
[power]
workload = "test=virus"

[[mode]]
name = "func"
sdc = ["flow/sdc/mtp.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mtp.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# Test ports take 40% of their clock's period each way in both modes; the
# functional ports keep their functional budgets in shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test_mode both reset pins drive their domains' reset nets directly, bypassing the synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains on clk and aclk are stitched once the clock tree is built, one clock gate's tree at a time and leaf by leaf, as in the tile"

# Port bits that the design never drives or reads
[[allow]]
what = "constant_output"
names = ["req_op[3]", "req_op[6]", "req_op[7]"]
reason = "the network opcodes are 0x30 to 0x34, so these bits of req_op are always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and selected by address bits 11 to 2; bits 1 and 0 are ignored"

# the hardened tile: its views come from the tile's own flow
[[macro]]
name = "mtp_tile"
lef = "build/flow/tile/views/mtp_tile.lef"
gds = "build/flow/tile/results/asap7/mtp_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/views/mtp_tile_slow.lib", typical = "build/flow/tile/views/mtp_tile_typical.lib", fast = "build/flow/tile/views/mtp_tile_fast.lib" }
report = "build/signoff-runs/mtp_tile.full/report.json"
