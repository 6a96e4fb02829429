include = "signoff/mtp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/mtp/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/mtp/base/6_final.odb"
gds = "build/flow/top/results/asap7/mtp/base/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the core's and aclk's own chains are stitched by location after global placement"
