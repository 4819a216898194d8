# PLHD top: limits from the specification
kind = "block"
kit = "asap7"

# Twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# 3% per rail at 1.25 times full-load power, shared with the slices (0.5%)
# Static drop is linear in current, so at the workload's power the two levels together get 2.4%
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
# Full-load power of one history macro
macro_mw = { fakeram_256x64 = 2.0 }

# Core clock: functional and memory BIST at 1.1 GHz, scan at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0

# APB at 200 MHz, shifted with the core clock in scan modes
[[timing.clock]]
name = "apb_pclk"
modes = ["func", "bist"]
period_ns = 5.0

[[timing.clock]]
name = "apb_pclk"
modes = ["shift", "capture"]
period_ns = 10.0

# TAP at 50 MHz in every mode
[[timing.clock]]
name = "tap_tck"
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# TAP, every mode
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in test modes
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Symbols in
[[timing.port]]
name = "sym_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.410]

# Estimate and report out
[[timing.port]]
name = ["est_*", "rpt_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.455]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports while the tester drives them at 100 MHz
[[timing.port]]
name = ["sym_*", "est_*", "rpt_*", "apb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput: one symbol per cycle over the sustained workload
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 1000

# Frequency loop: detected header's last symbol in to estimate out, worst run
[[goal]]
figure = "bench_max_estimate_latency"
max = 40

# Outline frozen at RTL freeze: the L around the LDPC corner from four slices at 54%, channels and spine (150,033 um2)
[[goal]]
figure = "die_area_um2"
max = 150100
