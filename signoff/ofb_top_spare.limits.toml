# ofb_top_spare: the 1.7 GHz grade with spare cells in its base layers, top level, from the specification

kind = "block"
kit = "asap7"
cells = 70000                          # ceiling: twice the planned 35000

[limits]
ir_drop_pct = 2.2                      # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.588235
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Tributary input, functional
[[timing.port]]
name = "trib_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Line output, functional
[[timing.port]]
name = "line_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Register port, functional
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Test ports, functional
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and return latency
[[goal]]
figure = "line_gbps_per_slice"
value = "bench_line_gbps / bench_slices"
min = 105.2581

[[goal]]
figure = "bench_return_latency_cycles"
max = 13

[[goal]]
figure = "bench_return_latency_spread_cycles"
max = 0

# Outline of the compact derivative: 2:1, slices reshaped at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 145000
