# Accumulator copies
source [file join [file dirname [info script]] .. mutate.tcl]
lassign $argv root output
set accumulator [file join $root rtl slice plhd_accumulator.v]

# Hold ce of bank 1 or bank 3 at 1, as sign-off's slice mutants 97 and 99
foreach bank {1 3} {
    write_copy $accumulator mutant \
        [list [list 85 {(read_request | write_request)} "((b == $bank) ? 1'b1 : (read_request | write_request))"]] \
        [file join $output plhd_accumulator_bank$bank.v]
}
