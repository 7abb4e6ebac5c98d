include = "signoff/nukus_dpc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/nukus_dpc.v"
def = "build/flow/eco.def"
gds = "build/flow/nukus_dpc.gds"

# RELEASE TARGETS
# Release 1.3 is the 1.25 GHz grade of 1.2. It closes at 800 ps, under the limits' ceiling of 909 ps, and
# keeps 1.2's energy per sample on the same workload, 3.617 pJ, which is 36.2 mW at 10 GS/s.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 36.2

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = "seq_set*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "seq_hold"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "seq_fb_sync"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "seq_swap"
modes = ["func"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "seq_active_set*"
modes = ["func"]
output_ns = [0.0, 0.41]

# The SDC keeps the functional port delays in shift mode too, at the same values.
[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "seq_set*"
modes = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "seq_hold"
modes = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "seq_fb_sync"
modes = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "seq_swap"
modes = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "seq_active_set*"
modes = ["shift"]
output_ns = [0.0, 0.41]

# Scan ports connect to the south neighbours' test logic, so they take the feedback ADC's input
# budget and the DAC interface's output budget.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.41]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# POWER
# Each supply is fed where its M9 straps, the block's supply pins, leave the core at the north and
# south edges, which is where the top's straps join them. The points are those that the grid stage
# lists in build/flow/reports/pdn/supply_sources.rpt.
[power]
sources.VDD = [
  ["M9", 163.229, 2.951], ["M9", 163.229, 109.639],
  ["M9", 157.829, 2.951], ["M9", 157.829, 109.639],
  ["M9", 152.429, 2.951], ["M9", 152.429, 109.639],
  ["M9", 147.029, 2.951], ["M9", 147.029, 109.639],
  ["M9", 141.629, 2.951], ["M9", 141.629, 109.639],
  ["M9", 136.229, 2.951], ["M9", 136.229, 109.639],
  ["M9", 130.829, 2.951], ["M9", 130.829, 109.639],
  ["M9", 125.429, 2.951], ["M9", 125.429, 109.639],
  ["M9", 120.029, 2.951], ["M9", 120.029, 109.639],
  ["M9", 114.629, 2.951], ["M9", 114.629, 109.639],
  ["M9", 109.229, 2.951], ["M9", 109.229, 109.639],
  ["M9", 103.829, 2.951], ["M9", 103.829, 109.639],
  ["M9", 98.429, 2.951], ["M9", 98.429, 109.639],
  ["M9", 93.029, 2.951], ["M9", 93.029, 109.639],
  ["M9", 87.629, 2.951], ["M9", 87.629, 109.639],
  ["M9", 82.229, 2.951], ["M9", 82.229, 109.639],
  ["M9", 76.829, 2.951], ["M9", 76.829, 109.639],
  ["M9", 71.429, 2.951], ["M9", 71.429, 109.639],
  ["M9", 66.029, 2.951], ["M9", 66.029, 109.639],
  ["M9", 60.629, 2.951], ["M9", 60.629, 109.639],
  ["M9", 55.229, 2.951], ["M9", 55.229, 109.639],
  ["M9", 49.829, 2.951], ["M9", 49.829, 109.639],
  ["M9", 44.429, 2.951], ["M9", 44.429, 109.639],
  ["M9", 39.029, 2.951], ["M9", 39.029, 109.639],
  ["M9", 33.629, 2.951], ["M9", 33.629, 109.639],
  ["M9", 28.229, 2.951], ["M9", 28.229, 109.639],
  ["M9", 22.829, 2.951], ["M9", 22.829, 109.639],
  ["M9", 17.429, 2.951], ["M9", 17.429, 109.639],
  ["M9", 12.029, 2.951], ["M9", 12.029, 109.639],
  ["M9", 6.629, 2.951], ["M9", 6.629, 109.639],
]
sources.VSS = [
  ["M9", 166.029, 2.951], ["M9", 166.029, 109.639],
  ["M9", 160.629, 2.951], ["M9", 160.629, 109.639],
  ["M9", 155.229, 2.951], ["M9", 155.229, 109.639],
  ["M9", 149.829, 2.951], ["M9", 149.829, 109.639],
  ["M9", 144.429, 2.951], ["M9", 144.429, 109.639],
  ["M9", 139.029, 2.951], ["M9", 139.029, 109.639],
  ["M9", 133.629, 2.951], ["M9", 133.629, 109.639],
  ["M9", 128.229, 2.951], ["M9", 128.229, 109.639],
  ["M9", 122.829, 2.951], ["M9", 122.829, 109.639],
  ["M9", 117.429, 2.951], ["M9", 117.429, 109.639],
  ["M9", 112.029, 2.951], ["M9", 112.029, 109.639],
  ["M9", 106.629, 2.951], ["M9", 106.629, 109.639],
  ["M9", 101.229, 2.951], ["M9", 101.229, 109.639],
  ["M9", 95.829, 2.951], ["M9", 95.829, 109.639],
  ["M9", 90.429, 2.951], ["M9", 90.429, 109.639],
  ["M9", 85.029, 2.951], ["M9", 85.029, 109.639],
  ["M9", 79.629, 2.951], ["M9", 79.629, 109.639],
  ["M9", 74.229, 2.951], ["M9", 74.229, 109.639],
  ["M9", 68.829, 2.951], ["M9", 68.829, 109.639],
  ["M9", 63.429, 2.951], ["M9", 63.429, 109.639],
  ["M9", 58.029, 2.951], ["M9", 58.029, 109.639],
  ["M9", 52.629, 2.951], ["M9", 52.629, 109.639],
  ["M9", 47.229, 2.951], ["M9", 47.229, 109.639],
  ["M9", 41.829, 2.951], ["M9", 41.829, 109.639],
  ["M9", 36.429, 2.951], ["M9", 36.429, 109.639],
  ["M9", 31.029, 2.951], ["M9", 31.029, 109.639],
  ["M9", 25.629, 2.951], ["M9", 25.629, 109.639],
  ["M9", 20.229, 2.951], ["M9", 20.229, 109.639],
  ["M9", 14.829, 2.951], ["M9", 14.829, 109.639],
  ["M9", 9.429, 2.951], ["M9", 9.429, 109.639],
  ["M9", 4.029, 2.951], ["M9", 4.029, 109.639],
]

# CROSSINGS
# The core and the ring node exchange three four-phase handshakes (specification, Crossings between
# clocks). Requests, acknowledges and the core-ready flag pass through dpc_sync, and the data that
# goes with them is held until the other side has taken it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req_q", "u_ring.coef_req_q", "u_ring.status_req_q", "u_ring.cfg_ack_q", "u_ring.coef_ack_q", "u_ring.status_ack_q"]
reason = "handshake requests and acknowledges, each a single register into u_ring.u_sync_*"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted at any time and pass through their own dpc_reset_sync, for assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_ring.core_ready_q"]
reason = "the core's reset state, synchronized by u_ring.u_sync_core_ready, clears the ring side's requests and status copy"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_hold_q"]
reason = "configuration held in the ring domain while cfg_req_q is high, taken by the core's gate on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_op_hold_q", "u_ring.cmd_index_hold_q", "u_ring.g_word*.word_q"]
reason = "coefficient command, index and word held in the ring domain while coef_req_q is high, taken by the core's gates on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cmd_word_q"]
reason = "word read from the coefficient RAM, held by the core until the request falls, taken by the ring's word gates on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold_q"]
reason = "status held by the core while status_ack_q is high, taken by the ring's copy gate on the synchronized acknowledge"

# SRAM ENABLE RULE
# The bench of design.json may not reach inside the design, so this build of it adds a watch bound into
# each SRAM model, and every run then checks the chip enables against the specification's rule. As in
# design.json, only the workload runs at the core period, and every other run puts the bench's 909 ps
# ahead of it (specification, section Verification).
[[extra_bench]]
top = "nukus_dpc_tb"
files = ["tb/dpc_model_pkg.sv", "tb/nukus_dpc_tb.sv", "tb/dpc_sram_watch.sv"]
plusargs = [
  "+test=workload +sram_rule",
  "+test=min_interval +sram_rule +period_ns=0.909",
  "+test=set_change +sram_rule +period_ns=0.909",
  "+test=set_change_adapt +sram_rule +period_ns=0.909",
  "+test=voids +sram_rule +period_ns=0.909",
  "+test=core_reset +sram_rule +period_ns=0.909",
  "+test=ring_reset +sram_rule +period_ns=0.909",
  "+test=both_resets +sram_rule +period_ns=0.909",
  "+test=config +sram_rule +period_ns=0.909",
  "+test=random +seed=2 +sram_rule +period_ns=0.909",
  "+test=random +seed=3 +sram_rule +period_ns=0.909",
  "+test=sat_lanes +sram_rule +period_ns=0.909",
  "+test=sat_limits +sram_rule +period_ns=0.909",
  "+test=sat_gaps +sram_rule +period_ns=0.909",
  "+test=sat_step +sram_rule +period_ns=0.909",
  "+test=sat_flight +sram_rule +period_ns=0.909",
  "+test=sat_refresh +sram_rule +period_ns=0.909",
  "+test=sat_ring_reset +sram_rule +period_ns=0.909",
  "+test=sat_core_reset +sram_rule +period_ns=0.909",
  "+test=sat_off +sram_rule +period_ns=0.909",
  "+test=sat_take +sram_rule +period_ns=0.909",
]

# SRAM CLOCK EDGES
# A RAM makes its access on the rising edge that closes its enabled cycle (specification, section SRAM
# enables). A gate clocked on the inverted core clock moves every access half a cycle early, which no
# word shows at the ports, so this build binds a check into each SRAM model that its clock rises only
# with the core clock.
[[extra_bench]]
top = "nukus_dpc_tb"
files = ["tb/dpc_model_pkg.sv", "tb/nukus_dpc_tb.sv", "tests/dpc_sram_edge_check.sv"]
plusargs = [
  "+test=workload",
  "+test=set_change +period_ns=0.909",
  "+test=config +period_ns=0.909",
]

# RESETS AT 1.25 GHZ
# The design.json bench keeps its core reset of 24 cycles, too short at 800 ps, so this bench of its own
# runs the reset cases at the minimum lengths, at the core period that the sign-off appends
# (specification, sections Core reset and Verification). Each seed puts the ring edges at another phase.
[[extra_bench]]
top = "dpc_reset_check_tb"
files = ["tb/dpc_model_pkg.sv", "tests/dpc_reset_check.sv"]
plusargs = [
  "+test=core_reset +seed=1",
  "+test=ring_reset +seed=2",
  "+test=both_resets +seed=3",
  "+test=all +seed=4",
]

# LMS TWO-CYCLE PATHS
# The engine's gain product and tap products are two-cycle paths in the constraints. This build binds a check
# of the gate enables and the data at both ends of each path into the engine. The engine bench below checks
# its cycle count against the specification's bound (section Minimum interval).
[[extra_bench]]
top = "nukus_dpc_tb"
files = ["tb/dpc_model_pkg.sv", "tb/nukus_dpc_tb.sv", "tests/dpc_lms_multicycle_check.sv"]
plusargs = [
  "+test=workload",
  "+test=min_interval +period_ns=0.909",
  "+test=set_change +period_ns=0.909",
  "+test=voids +period_ns=0.909",
  "+test=random +seed=2 +period_ns=0.909",
]

# ENGINE COUNT
# No run of the bench has D = 33 at OFFSET 0, where every sample of the window is read and the engine's count
# equals the bound, so the engine bench runs the alignment unit and the engine alone on that case and others.
[[extra_bench]]
top = "dpc_engine_tb"
files = ["tb/dpc_model_pkg.sv", "tests/dpc_lms_count_check.sv", "tests/dpc_lms_multicycle_check.sv", "tests/dpc_engine_tb.sv"]
plusargs = [
  "+seed=1 +period_ns=0.909",
  "+seed=2 +period_ns=0.909",
]
