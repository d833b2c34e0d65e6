# Leedsa-PUCCH slice partition (pucch_slice), eight copies under pucch_top
kind = "block"
kit = "asap7"

# planned 28,000 cells a slice; set at twice that, since synthesis settings alone move the count by half
cells = 56000

[limits]
# 3% at 1.25 times sustained full-load power is 2.4% at the workload's power: 0.3% in the slice, 2.1% in the top
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power estimates of the specification, per instance
macro_mw = { fakeram_256x128 = 6.0, fakeram7_128x64 = 2.5 }

# core clock 1.125 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# scan shift 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
