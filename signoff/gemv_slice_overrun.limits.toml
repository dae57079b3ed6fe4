# Markaryd-GEMV slice after the code_overrun ECO: the same limits as gemv_slice, flat in ASAP7
kind = "block"
kit = "asap7"

# Planned size 52,000 placed cells. The size check allows 1.5 times this
# figure, so the ceiling on synthesized logic cells is twice the estimate.
cells = 69334

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory power for static IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Activation link, north edge, normalization block adjacent
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Code link, west edge, fabric bridge far
[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Result link, east edge, reduction block adjacent
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Pass-through bus, in on north and out on south
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

# AHB-Lite, south edge, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Sustained rate: one code per decoder per cycle
[[goal]]
figure = "bench_decode_rate_pct"
min = 99.5

# Outline fixed at RTL freeze: 249.48 x 166.32 um, width 1.5 times height,
# 47% starting utilization of the frozen netlist (scan flops and memories in)
[[goal]]
figure = "die_area_um2"
min = 41493.0
max = 41494.0
