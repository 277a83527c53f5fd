# Sign-off configuration of the flat block fmbconv
include = "signoff/fmbconv.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fmbconv/synth/fmbconv.v"
def = "build/fmbconv/final/fmbconv.def"
gds = "build/fmbconv/final/fmbconv.gds"

# SRAM macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fmbconv.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fmbconv.sdc"]
vars = { MODE = "shift" }

# Asynchronous inputs and the register crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the block edge, synchronized in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
