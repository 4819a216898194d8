# Mutated RTL copies

# Write a copy of an RTL module with some lines edited, renamed unless the suffix is empty
# Each edit is {line old new}. The old text must stand exactly once on that line, so that a change of the RTL
# stops the proof instead of mutating the wrong statement.
proc write_copy {source suffix edits output} {
    set handle [open $source r]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle

    set index [lsearch -regexp $lines {^\s*module\s+\w+}]
    if {$index < 0} {
        error "no module header in $source"
    }
    regexp {^\s*module\s+(\w+)} [lindex $lines $index] -> module
    if {$suffix ne ""} {
        lset lines $index [regsub "module\\s+$module\\y" [lindex $lines $index] "module ${module}_$suffix"]
        append module _$suffix
    }

    foreach edit $edits {
        lassign $edit number old new
        set text [lindex $lines [expr {$number - 1}]]
        set first [string first $old $text]
        if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
            error "$source:$number does not hold '$old' exactly once: $text"
        }
        lset lines [expr {$number - 1}] [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
    }

    file mkdir [file dirname $output]
    set handle [open $output w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "copies: wrote $output (module $module, lines edited: [llength $edits])"
}
