# ofb_slice_spare: the 1.7 GHz grade with spare cells in its base layers, slice partition, from the specification

kind = "block"
kit = "asap7"
cells = 60000                          # ceiling: twice the planned 30000

[limits]
ir_drop_pct = 0.8                      # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.4, fakeram7_256x32 = 1.1333 }  # 3 and 1 mW at 1.5 GHz, scaled to 1.7 GHz

# Core clock, functional and scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.588235
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Outline of the compact derivative: the same area reshaped, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12774
