# Status crossing copy
source [file join [file dirname [info script]] .. mutate.tcl]
lassign $argv root output
set status [file join $root rtl top plhd_status_sync.v]

# Hold the power-up clear at 0, as sign-off's top mutant 105
write_copy $status mutant {{70 {(&both_reset_history)} {1'b0}}} \
    [file join $output plhd_status_sync_mutant.v]
