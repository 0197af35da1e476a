include = "signoff/chest_120.limits.toml"
design = "designs/chest.json"

[files]
synth = "build/chest/synth/synth.v"
def = "build/chest/final/chest.def"
gds = "build/chest/final/chest.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef"]

# workload power at least 10% below release 2.1's 41.934 mW at 8.333 ns, each
# partition counted by its own run (specification, section Workload power)
[[goal]]
figure = "power_mw"
max = 37.740

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "area_est"
lef = "build/area_est/abstract/area_est.lef"
gds = "build/area_est/final/area_est.gds"
lib = { slow = "build/area_est/abstract/area_est_slow.lib", typical = "build/area_est/abstract/area_est_typ.lib", fast = "build/area_est/abstract/area_est_fast.lib" }
# the partition's own sign-off run at this grade, whose workload power
# counts for each copy
report = "build/signoff/area_est_120/report.json"

[[mode]]
name = "func"
sdc = ["constraints/chest.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]
vars = { GRADE = "120" }

# drivers and loads of every port, and the scan ports' budgets (40% of the
# chain clock's period); the specification's port budgets are in the limits
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.33]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clock-domain crossings, all in the APB bridge
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset.u_core_sync.*", "u_reset.u_core_flag.*", "u_reset.u_apb_sync.*", "u_reset.u_request_sync.*"]
modes = ["func"]
reason = "each reset clears two-stage synchronizers at once and is released by them at their clock: rst_n those of the core domain, of the APB side's core-reset flag and of the bridge request's clear, presetn those of the APB domain and of the request's clear; of the flag, only the bridge's registered copy reads it as data (make check-reset_crossing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge_n"]
reason = "the level request and acknowledge of the bridge's handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address", "u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_rdata"]
reason = "held without change from before the request (or acknowledge) rises until the handshake is idle, and used only once the synchronized request (or acknowledge) is seen"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after the first global placement"

# the restricted cell views that synthesis, the flow and the hand-off read,
# in place of the flow platform's earlier Liberty revision
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# the workload at the grade's core period
[power]
workload = "test=workload +period_ns=8.333"
