# Allier-BPF packet filter core: implementation settings
include = "signoff/bpf_core.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is divided from clk_core outside the block and arrives with its rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/synth/bpf_core.synth.v"
odb = "build/final/bpf_core.odb"
gds = "build/final/bpf_core.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpf_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpf_core.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "reset pins are asserted asynchronously by the chip and pass a two-flop synchronizer in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"
