# PLHD slice: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 27,000 cells, so that synthesis settings alone cannot fail it
cells = 54000

[limits]
# 3% per rail at 1.25 times full-load power, shared with the top (1.9%)
# Static drop is linear in current, so at the workload's power the two levels together get 2.4%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
# Full-load power of one accumulator bank
macro_mw = { fakeram_256x64 = 4.0 }

# Core clock: functional and memory BIST at 1.1 GHz, scan at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Outline frozen at RTL freeze: what 54% starting utilization gives the slice (14,192 um2)
[[goal]]
figure = "die_area_um2"
max = 14200
