# Deliberate test bug: a top abstract with an open corner, a pin on the wrong layer and a supply strap missing
# The floorplan check must fail all three with ABSTRACT pointing at the output.
# Run: tclsh tests/faults/abstract_damage.tcl INPUT.lef OUTPUT.lef
lassign $argv input output
set handle [open $input]
set text [read $handle]
close $handle

# Shrink the M5 obstruction to the west half of the outline
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
set half [expr {$width / 2}]
set count [regsub {(LAYER M5 ;\n\s+RECT\s+0 0 )[0-9.]+ ([0-9.]+ ;)} $text "\\1$half \\2" text]

# Move est_tvalid from M5 to M6
incr count [regsub {(PIN est_tvalid\n(?:[^\n]*\n){3}\s+LAYER) M5} $text {\1 M6} text]

# Drop the first M9 shape of VSS
incr count [regsub {(PIN VSS\n(?:[^\n]*\n){4})\s+RECT[^\n]*\n} $text {\1} text]

if {$count != 3} {
  puts "abstract_damage: FAIL made $count of the 3 changes in $input"
  exit 1
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "abstract_damage: wrote $output"
