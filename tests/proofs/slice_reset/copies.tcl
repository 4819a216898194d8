# Slice input copies
source [file join [file dirname [info script]] .. mutate.tcl]
lassign $argv root output
set input [file join $root rtl slice plhd_slice_input.v]

# Drop the reset of cmd_valid, as sign-off's slice mutant 98
write_copy $input mutant {{50 {cmd_valid <= 1'b0;} {cmd_valid <= bist_cmd_valid;}}} \
    [file join $output plhd_slice_input_mutant.v]

# Reset both copies straight from the pin, without the registered reset
write_copy $input "" {{47 {if (!reset_n)} {if (!rst_n)}}} \
    [file join $output plhd_slice_input_pin.v]
write_copy $input mutant {{47 {if (!reset_n)} {if (!rst_n)}} {50 {cmd_valid <= 1'b0;} {cmd_valid <= bist_cmd_valid;}}} \
    [file join $output plhd_slice_input_pin_mutant.v]
