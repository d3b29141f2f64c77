# Snoop responder, the top with eight slices
# The bumps feed the grid in the IR check
include = ["signoff/snoop_responder.limits.toml", "signoff/snoop_responder.bumps.toml"]
design = "designs/snoop_responder.json"

# The routed slice's views; before the slice is routed, --early runs on its RTL ports alone
[vars]
slice_views = "build/snoop_slice/pnr/views"

# Power workload: full load by default; -D power_run=test=quarter (or idle) with its window
# gives the other two workloads
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/snoop_responder/synth/snoop_responder.v"
def = "build/snoop_responder/pnr/results/asap7/snoop_responder/base/6_final.def"
gds = "build/snoop_responder/pnr/results/asap7/snoop_responder/base/6_final.gds"

[[macro]]
name = "snoop_slice"
lef = "$slice_views/snoop_slice.lef"
gds = "build/snoop_slice/pnr/final.gds"
lib = { slow = "$slice_views/snoop_slice_ss.lib", typical = "$slice_views/snoop_slice_tt.lib", fast = "$slice_views/snoop_slice_ff.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/snoop_responder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_responder.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snoop_responder.mbist.sdc"]

# Port budgets of the project's own
# Clock, reset and phase from the clock source on the west edge; the phase also ends at a root
# clock gate, so it gets less
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["axi_phase"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

# Test and memory test, south edge
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*", "mbist_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In shift the interfaces keep their budgets, against scan_clk
[[timing.port]]
name = ["h2d_*", "d2h_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cc_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the top's chains and the inferred clock gates' test enables are added in the layout"

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = [
  "h2d_rsp_cqid[8]", "h2d_rsp_cqid[9]", "h2d_rsp_cqid[10]", "h2d_rsp_cqid[11]",
  "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
  "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
  "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]",
  "s_axi_wstrb[3]"
]
reason = "CQID bits 11 to 8 are ignored on a GO, and no register has a writable bit above bit 8, so the upper write data and its byte strobes are read by nothing"

# A snoop in its line's last write-back beat's cycle, worst over every slice, clock running and
# stopped
[[goal]]
figure = "bench_last_beat_data_cycles"
max = 10

# The project's own benches beside the locked one: pulls under snoop reads, the stale-entry case at
# every queue place, and the three starvation cases. Whole runs count them for coverage and
# mutants, and a release run counts the locked bench alone.
[[extra_bench]]
top = "pull_port_tb"
files = [
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/pull_port_tb.sv"
]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "survivors_tb"
files = [
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/survivors_tb.sv"
]
plusargs = ["+test=stale_entry"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "starvation_tb"
files = [
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/starvation_tb.sv"
]
plusargs = ["+test=all"]
timescale = "1ns/1ps"
