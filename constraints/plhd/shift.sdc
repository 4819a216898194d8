# Top constraints, scan shift mode

# Clocks at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test modes
# Scan mode is static: the TAP's test-mode register holds it from before a test until after it. QN of the register is the complement of the bit.
set_case_analysis 0 [get_pins {u_tap.test_mode[0]*/QN}]
# BIST mode is static in the same way.
set_case_analysis 1 [get_pins {u_tap.test_mode[1]*/QN}]
# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives clk and apb_pclk together in scan modes, so paths between them are timed as between related
# clocks, and lockup latches keep the chains' hold where they pass from one to the other.
# While the chains shift, every scan flop takes its scan input, so no D input captures. The apb_pclk tree is
# about 500 ps shorter than the clk tree, so hold checks from apb_pclk registers to the D inputs of scan flops are
# dropped. The APB input ports keep theirs. The synthesized netlist has no scan flops yet, so the exception
# applies only once they are in.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -filter {ref_name =~ SDFH*}] -filter {lib_pin_name == D}]
if {[llength $scan_data]} {
  set_false_path -hold -from [all_registers -clock apb_pclk] -to $scan_data
}
# BIST start, done and pass cross between clk and tap_tck through two-flop synchronizers, and the pass bits are
# read only after done. Each path is held to one period of the faster clock and its hold check is dropped.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
set tap_clock [at_mean_arrival tap_tck]

# Asynchronous inputs
# The two resets enter plain two-flop synchronizers, so each is held to one period of its clock without a hold
# check. The zero input delay only gives the bound its start.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports apb_presetn]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
# tap_trst_n clears the TAP at any time, so it is held to one TCK period without a removal check.
set_input_delay {*}$tap_clock 0 [get_ports tap_trst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# Functional and scan ports at the tester's rate
set_input_delay {*}$core_clock -max 4000 [get_ports {sym_* scan_in* scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {sym_* scan_in* scan_en}]
set_output_delay {*}$core_clock -max 4000 [get_ports {est_* rpt_* scan_out*}]
set_output_delay {*}$core_clock -min 0 [get_ports {est_* rpt_* scan_out*}]

# APB at the tester's rate
set_input_delay {*}$apb_clock -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_clock -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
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
