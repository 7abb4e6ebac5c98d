# SHARED BY BOTH LEVELS
# Modes, port budgets, macros, scan, crossings and the extra benches of release 1.3, which the compact
# derivative of version 2.0 keeps unchanged. Each level's configuration includes this file beside its
# locked limits, and adds its files, goals and supply points.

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

# scan_en takes the same input budget in shift mode, where it is timed.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.455]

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
  "+test=ring_node +sram_rule +period_ns=0.909",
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
  "+test=set_change_timing +sram_rule +period_ns=0.909",
  "+test=capture_correction +sram_rule +period_ns=0.909",
  "+test=correction_switch +sram_rule +period_ns=0.909",
  "+test=reload_correction_off +sram_rule +period_ns=0.909",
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
