# Ingress cluster top: arbiter, ring, pass-through and eight ingress_pipe partitions
kind = "block"
kit = "asap7"
cells = 38000                      # twice the planned 19,000 of the top's own logic

[timing]
max_delay_ns = 0.909               # reset and static inputs settle within the faster period

[[timing.clock]]
name = "core_clk*"                 # core_clk and the forwarded core clock
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "pt_clk*"                   # pt_clk and the forwarded pass-through clock
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.029]

# Traffic-manager ready ahead of the other north ports
[[timing.port]]
name = "out_ready*"
modes = ["func"]
input_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Parser: cells in, ready out
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Traffic manager: cells out
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# PFC toward the MACs
[[timing.port]]
name = "pfc_*"
modes = ["func"]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Configuration ring, timed at the pins against the clock that travels with it
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Pass-through bus, timed at the pins against pt_clk and its forwarded copy
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.410]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.410]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% per rail; the partitions hold the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Write-port throughput: 400 Gb/s per pipeline, so 3.2 Tb/s with eight
[[goal]]
figure = "bench_pipelines"
min = 6
max = 8

[[goal]]
figure = "throughput_margin_gbps"
value = "bench_write_gbps - 400 * bench_pipelines"
min = 0

# Demand registered to grant loaded
[[goal]]
figure = "bench_grant_loop_cycles"
max = 18

# Outline at RTL freeze: one partition of at most 46,500 um2 and about
# 9,500 um2 of channels, margins and top logic for each pipeline
[[goal]]
figure = "die_area_per_pipeline_um2"
value = "die_area_um2 / bench_pipelines"
max = 56000
