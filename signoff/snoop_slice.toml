# Snoop slice, the hardened partition
include = "signoff/snoop_slice.limits.toml"
design = "designs/snoop_slice.json"

# Power workload: full load by default; -D power_run=test=quarter (or idle) with its window
# gives the other two workloads
[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/snoop_slice/synth/snoop_slice.v"
def = "build/snoop_slice/pnr/final.def"
gds = "build/snoop_slice/pnr/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/snoop_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/snoop_slice.mbist.sdc"]

# Port budgets
# The root clock gate's enable: the top's side gets at most 250 ps
[[timing.port]]
name = ["clk_en"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"

# Data merge, budgeted from the slice's egress register to the top's output stage
[[timing.port]]
name = ["data_valid", "data_chunk", "data_bogus", "data_uqid*", "data_data*"]
output_ns = [0.0, 0.75]
load_ff = 5

# The test pins come from the top's own ports, with no register between
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

# Registered on both sides of the boundary: 650 ps for the top, and at least 30 ps from the top's
# launch, the earliest seen at either corner less a margin
[[timing.port]]
name = ["*"]
input_ns = [0.03, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and the inferred clock gates' test enables are added in the layout"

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
  "rtl/top_round_robin.sv",
  "rtl/top_queue.sv",
  "rtl/top_reset.sv",
  "rtl/top_ingress.sv",
  "rtl/top_steering.sv",
  "rtl/top_clock_enable.sv",
  "rtl/top_response_merge.sv",
  "rtl/top_data_merge.sv",
  "rtl/top_release_merge.sv",
  "rtl/top_registers.sv",
  "rtl/top_error_counters.sv",
  "rtl/top_mbist.sv",
  "rtl/snoop_responder.sv",
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/pull_port_tb.sv"
]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "survivors_tb"
files = [
  "rtl/top_round_robin.sv",
  "rtl/top_queue.sv",
  "rtl/top_reset.sv",
  "rtl/top_ingress.sv",
  "rtl/top_steering.sv",
  "rtl/top_clock_enable.sv",
  "rtl/top_response_merge.sv",
  "rtl/top_data_merge.sv",
  "rtl/top_release_merge.sv",
  "rtl/top_registers.sv",
  "rtl/top_error_counters.sv",
  "rtl/top_mbist.sv",
  "rtl/snoop_responder.sv",
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/survivors_tb.sv"
]
plusargs = ["+test=stale_entry"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "starvation_tb"
files = [
  "rtl/top_round_robin.sv",
  "rtl/top_queue.sv",
  "rtl/top_reset.sv",
  "rtl/top_ingress.sv",
  "rtl/top_steering.sv",
  "rtl/top_clock_enable.sv",
  "rtl/top_response_merge.sv",
  "rtl/top_data_merge.sv",
  "rtl/top_release_merge.sv",
  "rtl/top_registers.sv",
  "rtl/top_error_counters.sv",
  "rtl/top_mbist.sv",
  "rtl/snoop_responder.sv",
  "tb/snoop_ref_model.sv",
  "tb/snoop_scoreboard.sv",
  "tests/bench/starvation_tb.sv"
]
plusargs = ["+test=all"]
timescale = "1ns/1ps"
