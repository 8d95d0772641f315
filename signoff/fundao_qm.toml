include = "signoff/fundao_qm.limits.toml"
design = "design.json"
patience = 3

# clk_cfg is divided from clk outside the block and enters phase-aligned
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/synth/fundao_qm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Kit macros with our own models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan lockup and unused address bits
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 23 passes from the clk tree to the clk_cfg tree; it is open while clk is low, so the clk_cfg flop after it samples data launched half a period earlier"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32 bits wide at word-aligned offsets, so address bits 1:0 are ignored (register map, introduction)"
