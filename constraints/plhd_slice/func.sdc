# Slice constraints, functional mode

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test modes
# test_scan_mode is static: the TAP sets it before a test and holds it until the test ends.
set_case_analysis 0 [get_ports test_scan_mode]
# test_bist_mode is static in the same way.
set_case_analysis 0 [get_ports test_bist_mode]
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
# The banks have a typical view only, so their delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Ports
# A top register reaches a slice input register in one cycle of 909 ps less 27 ps of uncertainty, and a slice
# output register reaches a top register the same way. Every slice port has its register beside the pin, so the
# slice keeps 309 ps for the pin-to-register or register-to-pin path (282 ps after uncertainty) and the top gets
# 600 ps for its clock-to-output, the spine wire and its setup. The scan ports carry no data in this mode and
# take the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [get_ports {rst_n sym_* win_* cfg_center* bist_cmd_* bist_clear scan_in*}]
set slice_outputs [get_ports {acc_* bist_pass* scan_out*}]
set_input_delay {*}$outside -max 600 $slice_inputs
# Data from the top may reach an input pin before the slice's mean clock: flat timing of run R36 read up to
# 23.4 ps early at SS (u_slice1/cfg_center[5]) and 20.3 ps at FF. The slice holds its inputs against data 30 ps
# early, so that its own hold repair covers what the top delivers, with 6.6 ps to spare for a change of the top's
# tree.
set_input_delay {*}$outside -min -30 $slice_inputs
set_output_delay {*}$outside -max 600 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
# The flow frees scan_en for hold repair. The earliest change of the other inputs lets that repair cover the paths
# to the SE pins, and without a -max delay their setup is left to scan enable timing.
set_input_delay {*}$outside -min -30 [get_ports scan_en]
