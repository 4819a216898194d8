# Slice constraints, scan capture mode

# Core clock at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test modes
# test_scan_mode is static: the TAP sets it before a test and holds it until the test ends.
set_case_analysis 1 [get_ports test_scan_mode]
# test_bist_mode is static in the same way.
set_case_analysis 0 [get_ports test_bist_mode]
# scan_en is low for the capture clock.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The banks have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Ports
# At the tester's rate the top's scan and functional ports get 4 ns of the 10 ns period outside the chip. The
# slice gives the top 6 ns, which covers those 4 ns and the top's wire from its port to the slice pin, and keeps
# 4 ns for itself.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [get_ports {rst_n sym_* win_* cfg_center* bist_cmd_* bist_clear scan_in*}]
set slice_outputs [get_ports {acc_* bist_pass* scan_out*}]
set_input_delay {*}$outside -max 6000 $slice_inputs
# Data from the top may reach an input pin before the slice's mean clock: flat timing of run R36 read up to
# 23.4 ps early at SS (u_slice1/cfg_center[5]) and 20.3 ps at FF. The slice holds its inputs against data 30 ps
# early, so that its own hold repair covers what the top delivers, with 6.6 ps to spare for a change of the top's
# tree.
set_input_delay {*}$outside -min -30 $slice_inputs
set_output_delay {*}$outside -max 6000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
