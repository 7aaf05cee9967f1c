# Lobby-TSU top after its first ECO: the top's limits from the specification, unchanged
kind = "block"
kit = "asap7"

# ceiling: twice the estimated 17,000 cells of the top's own logic
cells = 34000

[limits]
# share of the 3% per rail left to the top; each bank has 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# control clock, divided from the same source
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West: fabric command and response
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# North: core-ring invalidations and acknowledgments
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South: lookup request and response
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South: walk launch and refill
[[timing.port]]
name = ["walk_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East: AXI4-Lite on the control clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and reset inputs
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency, printed by the testbench
[[goal]]
figure = "bench_max_inv_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_max_sweep_cycles"
max = 300

[[goal]]
figure = "bench_max_inv_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 13

# outline fixed at RTL freeze: 489.024 x 307.260 um (1.59:1, long side
# east-west), from eight partitions at 52% utilization, the spine, the
# channels and the sensor site
[[goal]]
figure = "die_area_um2"
min = 149500
max = 151000
