include = "signoff/dsa_slice.limits.toml"
design = "designs/dsa_slice.json"

[files]
synth = "build/synth/dsa_slice/synth.v"
def = "build/pnr/dsa_slice/final.def"
gds = "build/pnr/dsa_slice/final.gds"

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# PORT BUDGETS
# The slice's own, derived from the spine's longest wire in Bateleur-DSA
# constraints, section Slice port budgets.

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.450]

[[timing.port]]
name = "quad_ready"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dsa_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsa_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsa_slice/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dsa_slice/bist.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and the chain ends stay open in the RTL"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where each chain leaves the slice, so that shift holds against the top's clock"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates take their test enable from scan_en, and the top already holds the slice's reset in test mode"
