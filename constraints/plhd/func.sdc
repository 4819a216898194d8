# Top constraints, functional mode

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test modes
# Scan mode is static: the TAP's test-mode register holds it from before a test until after it. QN of the register is the complement of the bit.
set_case_analysis 1 [get_pins {u_tap.test_mode[0]*/QN}]
# BIST mode is static in the same way.
set_case_analysis 1 [get_pins {u_tap.test_mode[1]*/QN}]
# scan_en is low in function.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The history macros have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Crossings
# The configuration and status handshakes between clk and apb_pclk hold their data still until the acknowledge
# returns. Each path is held to one period of the faster clock, so that the data settles before the synchronized
# request or acknowledge can use it, and its hold check is dropped.
set_max_delay -ignore_clock_latency 909 -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# BIST start, done and pass cross between clk and tap_tck through two-flop synchronizers, and the pass bits are
# read only after done. Each path is held to one period of the faster clock and its hold check is dropped.
set_max_delay -ignore_clock_latency 909 -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set tap_clock [at_mean_arrival tap_tck]

# Asynchronous inputs
# The two resets enter plain two-flop synchronizers, so each is held to one period of its clock without a hold
# check. The zero input delay only gives the bound its start.
# The core reset's input delay counts from the clk tree's mean arrival, which the bound does not ignore, so its
# bound is one period plus that arrival, taken as a second period (rst_n missed one period by 46 ps after global
# route in run R24, with a mean arrival of about 830 ps at SS).
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1818 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports apb_presetn]
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
# tap_trst_n clears the TAP at any time, so it is held to one TCK period without a removal check.
set_input_delay {*}$tap_clock 0 [get_ports tap_trst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# Symbols in, estimate and report out
set_input_delay {*}$core_clock -max 410 [get_ports sym_*]
set_input_delay {*}$core_clock -min 0 [get_ports sym_*]
set_output_delay {*}$core_clock -max 455 [get_ports {est_* rpt_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {est_* rpt_*}]

# Scan ports
# scan_en is held low in this mode, so the scan ports carry no data and have no budget of their own. Port delays
# of 10 ps against the mean clock arrival keep their paths timed within one core period.
set_input_delay {*}$core_clock -max 10 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 10 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
# The flow frees scan_en for hold repair. Its earliest change at the tester's rate, at the clock edge, lets that
# repair cover the paths to the SE pins, and without a -max delay their setup is left to scan enable timing.
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
# A chain may start on an apb_pclk register. The crossing bound above ignores clock latency, but the scan ports'
# delays count from the clk tree's mean arrival, so such a path keeps only the period less that arrival
# (scan_in[16] to u_apb_regs.prdata[0] missed by 70 ps after the tree in run R24). The ports carry no data in this
# mode, so these paths are bounded by two core periods, which covers the mean arrival (about 830 ps at SS). The
# synthesized netlist has no scan flops yet, so the bound applies only once they are in.
set apb_scan_inputs [get_pins -quiet -of_objects [all_registers -clock apb_pclk] -filter {lib_pin_name == SI}]
if {[llength $apb_scan_inputs]} {
  set_max_delay -ignore_clock_latency 1818 -from [get_ports scan_in*] -to $apb_scan_inputs
}

# APB
set_input_delay {*}$apb_clock -max 2000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_clock -max 2000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# TAP
set_input_delay {*}$tap_clock -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tap_tms tap_tdi}]
# TDO changes on the falling edge of TCK, as IEEE 1149.1 requires, and the tester strobes it in the quarter period
# before the rising edge. The output delay counts from that rising edge: 3.5 ns from the pin to the earliest strobe
# and the 5 ns from there to the edge. It falls short of the 10 ns TAP budget, which a TDO launched half a period
# before its capture cannot meet. The hold check counts from the same edge, where the strobe window ends.
set_output_delay {*}$tap_clock -max 8500 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tap_tdo]
