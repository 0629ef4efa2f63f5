include = ["signoff/bateleur_dsa.limits.toml", "signoff/bateleur_dsa.power.toml"]
design = "design.json"
# The constraint audit of the routed top times each of its 1,176 ports on its
# own, twice (before and after the exceptions), at about 4.4 s a search on the
# routed top at SS: about three hours a mode on an idle core, against a base
# time-out of 60 minutes. Every time-out is taken five times.
patience = 5

[files]
synth = "build/synth/bateleur_dsa/synth.v"
def = "build/pnr/bateleur_dsa/final.def"
gds = "build/pnr/bateleur_dsa/final.gds"

# MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "dsa_slice"
lef = "build/pnr/dsa_slice/dsa_slice.lef"
gds = "build/pnr/dsa_slice/final.gds"
lib = { slow = "build/pnr/dsa_slice/dsa_slice_slow.lib", typical = "build/pnr/dsa_slice/dsa_slice_typical.lib", fast = "build/pnr/dsa_slice/dsa_slice_fast.lib" }

# PORT BUDGETS
# The specification's budgets are locked. These add the ports that it leaves
# to the project, capture mode, which times the same ports at the same clocks,
# and shift, where every port is on the scan clock.

[[timing.port]]
name = "quad_*"
modes = ["capture"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "fab_req_credit*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "fab_req_*"
modes = ["capture"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fab_fill_*"
modes = ["capture"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "t*"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES

[[mode]]
name = "func"
sdc = ["constraints/bateleur_dsa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bateleur_dsa/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bateleur_dsa/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bateleur_dsa/bist.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout, and the chain ends stay open in the RTL; a slice's scan inputs, which the RTL ties to the top's ports and the layout to lockup latches, are read only in shift"

# CROSSINGS
# Test modes come first, since the reset crossings below leave them out.

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode holds both synchronized resets inactive, so only the synchronizers' own flops see the pins"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously at the pin and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller and instruction register at once, the BIST start request with them, and TMS is held high while trst_n rises"

[[crossing]]
scheme = "static"
from = ["capture_domain"]
reason = "set before shift and held through capture"

# The clock controllers watch scan_en and the gated scan clock through
# two-flop synchronizers. No entry names them: scan_en is held in every mode,
# low outside shift and high in shift, which the check does not search, and
# the scan clock is stopped outside shift. The capture check in tests/capture
# drives both.

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.commit_req", "u_commit_ctrl.commit_ack", "u_commit_ctrl.busy", "u_commit_ctrl.reload_req", "u_xbar.credit_overflow"]
reason = "commit request and acknowledge, and single-bit status flags, each held until the other side has seen it"

[[crossing]]
scheme = "synchroniser"
from = ["u_xbar.u_fill_router.stale_gray"]
reason = "Gray-coded stale-fill count, one synchronizer a bit"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.g_descriptor*", "u_cfg_ring.ring_control*"]
reason = "the ring's registers hold still from the commit request to its acknowledge, and the core loads them only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req"]
reason = "BIST start request, held until the TAP sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.start_ack", "u_mbist_ctrl.status_done", "u_mbist_ctrl.status_refused", "u_mbist_ctrl.bist_run"]
gated_by = ["u_tap.state"]
reason = "BIST acknowledge and status flags; the TAP's synchronizers clear in Test-Logic-Reset"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status_fail*", "u_mbist_ctrl.status_fail_addr*"]
reason = "held while done is high, and read by the TAP only while its synchronized done flag is high"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a chain enters or leaves a slice or changes clock domain"

[[allow]]
what = "unread_input"
names = ["quad_data"]
reason = "bits 79 to 49 of each quad word are reserved and ignored"
