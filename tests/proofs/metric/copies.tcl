# Metric copies
source [file join [file dirname [info script]] .. mutate.tcl]
lassign $argv root output
set metric [file join $root rtl slice plhd_metric.v]

# Invert bit 1 of the im bottom square, as sign-off's slice mutant 7
write_copy $metric mutant {{138 {total_im[8:0] * total_im[8:0];} {(total_im[8:0] * total_im[8:0]) ^ 18'd2;}}} \
    [file join $output plhd_metric_mutant.v]

# Invert bit 10 instead, which reaches the energy
write_copy $metric mutant {{138 {total_im[8:0] * total_im[8:0];} {(total_im[8:0] * total_im[8:0]) ^ 18'd1024;}}} \
    [file join $output plhd_metric_control.v]
