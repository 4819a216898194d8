# BIST vectors for product test
lassign $argv output top_netlist slice_netlist
set interface [expr {[info exists ::env(INTERFACE)] ? $::env(INTERFACE) : "doc/interface.rst"}]
set clk_ns [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 0.909}]
set tck_ns [expr {[info exists ::env(TCK_PERIOD_NS)] ? $::env(TCK_PERIOD_NS) : 20.0}]

proc stop {message} {
  puts "bist_vectors: FAIL $message"
  exit 1
}

if {$slice_netlist eq ""} {
  puts "usage: tclsh scripts/bist_vectors.tcl OUTPUT TOP_NETLIST SLICE_NETLIST"
  exit 1
}
foreach file [list $interface $top_netlist $slice_netlist] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Read the TAP and BIST sections of the interface document
# A section runs from its title to the next title underlined with the same character.
proc section {lines title} {
  for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    if {[lindex $lines $i] eq $title && [regexp {^([-=~^])\1*$} [lindex $lines $i+1] -> mark]} {
      break
    }
  }
  set body {}
  for {incr i 2} {$i < [llength $lines]} {incr i} {
    if {[string length [lindex $lines $i]] && [regexp "^\\$mark+\$" [lindex $lines $i+1]]} {
      break
    }
    lappend body [lindex $lines $i]
  }
  return [join $body \n]
}
set handle [open $interface]
set lines [split [read $handle] \n]
close $handle
set tap_text [section $lines TAP]
set bist_text [section $lines BIST]
if {$tap_text eq "" || $bist_text eq ""} {
  stop "$interface has no TAP or no BIST section"
}
if {![regexp {with\s+a\s+(\d+)-bit\s+instruction\s+register} $tap_text -> ir_length]} {
  stop "$interface gives no instruction register length"
}
if {![regexp {Capture-IR\s+loads\s+([01]+)\.} $tap_text -> ir_capture] || [string length $ir_capture] != $ir_length} {
  stop "$interface gives no Capture-IR value"
}
if {![regexp {``done``\s+rises\s+([\d,]+)\s+core\s+cycles\s+after\s+``running``} $bist_text -> run_cycles]} {
  stop "$interface gives no run length"
}
set run_cycles [string map {, {}} $run_cycles]

# Read the register table, whose columns follow its border line
# A row whose first column is blank continues the row above.
set registers {}
set lines [split $tap_text \n]
set border [lsearch -regexp $lines {^=+(\s+=+)+$}]
if {$border < 0} {
  stop "$interface has no register table in the TAP section"
}
set columns {}
foreach match [regexp -all -indices -inline {=+} [lindex $lines $border]] {
  lappend columns $match
}
set name ""
foreach line [lrange $lines [expr {$border + 3}] end] {
  if {[regexp {^=+(\s+=+)+$} $line]} {
    break
  }
  set cells {}
  foreach column $columns {
    lassign $column first last
    if {$column eq [lindex $columns end]} {
      set last end
    }
    lappend cells [string trim [string range $line $first $last]]
  }
  lassign $cells code register length capture update
  if {$code ne ""} {
    set name $register
    dict set registers $name [dict create code [expr {$code}] length $length capture $capture update $update]
  } elseif {$name ne ""} {
    foreach key {capture update} {
      dict set registers $name $key [string trim "[dict get $registers $name $key] [set $key]"]
    }
  }
}
foreach register {IDCODE TESTMODE BISTCTRL BISTSTAT} {
  if {![dict exists $registers $register]} {
    stop "$interface has no $register in its TAP table"
  }
}
proc field {register key pattern} {
  global registers interface
  set found [regexp -inline $pattern [dict get $registers $register $key]]
  if {![llength $found]} {
    stop "$interface: $register $key does not match '$pattern'"
  }
  return [lrange $found 1 end]
}
lassign [field IDCODE capture {^32'h([0-9A-Fa-f_]+)$}] idcode
set idcode [expr {"0x[string map {_ {}} $idcode]"}]
lassign [field TESTMODE update {\[(\d+)\] BIST mode}] bist_mode_bit
lassign [field BISTSTAT capture {\[(\d+):(\d+)\] pass bits}] pass_high pass_low
lassign [field BISTSTAT capture {\[(\d+)\] done}] done_bit
lassign [field BISTSTAT capture {\[(\d+)\] running}] running_bit
if {$pass_low != 0 || $pass_high != 19} {
  stop "BISTSTAT holds pass bits $pass_high:$pass_low, the map below expects 19:0"
}
puts "bist_vectors: from $interface: IR of $ir_length bits, IDCODE [format 0x%08X $idcode], run of $run_cycles cycles"

# Map each pass bit to its macro and check that the netlists hold each one
# Bit 4s + b is bank b of slice s, and bit 16 + m is history macro m.
proc macros_in {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {\mfakeram_256x64\s+\\?(\S+)\s*\(} $text] {
    lappend names $name
  }
  return [list $names $text]
}
lassign [macros_in $slice_netlist] slice_macros -
lassign [macros_in $top_netlist] top_macros top_text
set map {}
for {set slice 0} {$slice < 4} {incr slice} {
  if {![regexp "\\mplhd_slice\\s+u_slice$slice\\s*\\(" $top_text]} {
    stop "$top_netlist has no u_slice$slice"
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    set macro "u_accumulator.bank\[$bank\].u_sram.u_ram"
    if {$macro ni $slice_macros} {
      stop "$slice_netlist has no macro $macro"
    }
    lappend map [expr {4 * $slice + $bank}] "u_slice$slice/$macro" "slice $slice, accumulator bank $bank"
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  set macro "u_detector.u_history.g_bank\[$bank\].u_sram.u_ram"
  if {$macro ni $top_macros} {
    stop "$top_netlist has no macro $macro"
  }
  lappend map [expr {16 + $bank}] $macro "history bank $bank"
}
if {[llength $slice_macros] != 4 || [llength $top_macros] != 4} {
  stop "the netlists hold [llength $slice_macros] macros per slice and [llength $top_macros] at the top, not 4 and 4"
}
unset top_text

# TAP controller
set next_state {
  Test-Logic-Reset {Run-Test/Idle Test-Logic-Reset}
  Run-Test/Idle {Run-Test/Idle Select-DR-Scan}
  Select-DR-Scan {Capture-DR Select-IR-Scan}
  Capture-DR {Shift-DR Exit1-DR}
  Shift-DR {Shift-DR Exit1-DR}
  Exit1-DR {Pause-DR Update-DR}
  Pause-DR {Pause-DR Exit2-DR}
  Exit2-DR {Shift-DR Update-DR}
  Update-DR {Run-Test/Idle Select-DR-Scan}
  Select-IR-Scan {Capture-IR Test-Logic-Reset}
  Capture-IR {Shift-IR Exit1-IR}
  Shift-IR {Shift-IR Exit1-IR}
  Exit1-IR {Pause-IR Update-IR}
  Pause-IR {Pause-IR Exit2-IR}
  Exit2-IR {Shift-IR Update-IR}
  Update-IR {Run-Test/Idle Select-DR-Scan}
}

# Add one TCK cycle: TMS and TDI for its rising edge, and TDO as strobed before that edge
# TDO is 0 outside Shift-IR and Shift-DR, and unknown until the TAP has seen five cycles with TMS high.
set rows {}
set state unknown
set reset_cycles 0
proc cycle {tms {tdi 0} {tdo 0} {note ""}} {
  global rows state reset_cycles next_state
  set mask [expr {$state eq "unknown" ? 0 : 1}]
  lappend rows [list $tms $tdi [expr {$mask ? $tdo : 0}] $mask $state $note]
  if {$state eq "unknown"} {
    set reset_cycles [expr {$tms ? $reset_cycles + 1 : 0}]
    if {$reset_cycles == 5} {
      set state Test-Logic-Reset
    }
  } else {
    set state [lindex [dict get $next_state $state] $tms]
  }
  return [llength $rows]
}

# Shift a register from Run-Test/Idle back to Run-Test/Idle, bit 0 first
# Returns the cycles of the first shift and of Update. Notes, where given, label the shift cycles by bit.
proc shift_register {instruction data length expected {notes {}}} {
  global state
  if {$state ne "Run-Test/Idle"} {
    stop "a scan starts in $state"
  }
  cycle 1
  if {$instruction} {
    cycle 1
  }
  cycle 0
  cycle 0
  for {set bit 0} {$bit < $length} {incr bit} {
    set row [cycle [expr {$bit == $length - 1}] [expr {($data >> $bit) & 1}] [expr {($expected >> $bit) & 1}] \
      [lindex $notes $bit]]
    if {$bit == 0} {
      set first $row
    }
  }
  cycle 1
  set update [cycle 0]
  return [list $first $update]
}

proc instruction {name} {
  global registers ir_length ir_capture
  shift_register 1 [dict get $registers $name code] $ir_length "0b$ir_capture"
}

# Reset the TAP by TMS and read IDCODE
for {set i 0} {$i < 5} {incr i} {
  cycle 1
}
cycle 0
shift_register 0 0 32 $idcode

# Set BIST mode and start the run
set mode_length [dict get $registers TESTMODE length]
set bist_mode [expr {1 << $bist_mode_bit}]
instruction TESTMODE
shift_register 0 $bist_mode $mode_length 0
instruction BISTCTRL
lassign [shift_register 0 1 [dict get $registers BISTCTRL length] 0] - start_row

# Read the run going
set stat_length [dict get $registers BISTSTAT length]
instruction BISTSTAT
set notes [lrepeat $stat_length ""]
lset notes $running_bit running
shift_register 0 0 $stat_length [expr {1 << $running_bit}] $notes

# Wait in Run-Test/Idle until the run is done
# The start crosses two synchronizer flops and the controller's start register, and done crosses two flops on its
# way back. The wait covers the run with a core clock 25% slower than the one given, and done's crossing with a
# third TCK edge for its phase.
set start_cycles 4
set needed [expr {int(ceil(1.25 * ($start_cycles + $run_cycles) * $clk_ns / $tck_ns)) + 3}]
set capture_row [expr {[llength $rows] + 3}]
set idle [expr {max(0, $start_row + $needed - $capture_row)}]
for {set i 0} {$i < $idle} {incr i} {
  cycle 0
}
set edges [expr {[llength $rows] + 3 - $start_row}]
set slowest [expr {($edges - 3) * $tck_ns / ($start_cycles + $run_cycles)}]

# Read the result, labelling each pass bit with its macro
set notes [lrepeat $stat_length ""]
set expected 0
foreach {bit macro -} $map {
  lset notes $bit "pass\[$bit\]=$macro"
  set expected [expr {$expected | (1 << $bit)}]
}
lset notes $done_bit done
lset notes $running_bit running
set expected [expr {$expected | (1 << $done_bit)}]
lassign [shift_register 0 0 $stat_length $expected $notes] result_row

# Leave BIST mode and reset the TAP
instruction TESTMODE
shift_register 0 0 $mode_length $bist_mode
for {set i 0} {$i < 5} {incr i} {
  cycle 1
}

# Write the vector file
set compared 0
foreach row $rows {
  incr compared [lindex $row 3]
}
file mkdir [file dirname $output]
set handle [open $output.new w]
puts $handle "# PLHD memory BIST through the TAP"
puts $handle "# Written by scripts/bist_vectors.tcl from $interface, with macros found in $top_netlist and $slice_netlist"
puts $handle "#"
puts $handle "# One line per TCK cycle: cycle, TMS and TDI for its rising edge, TDO expected before that edge, mask"
puts $handle "# (1 where TDO is compared), the TAP state during the cycle, and a label or -."
puts $handle "# TCK period $tck_ns ns, clk period [format %.3f $clk_ns] ns. The run of $run_cycles clk cycles starts at the\
  rising edge of"
puts $handle "# cycle $start_row, and its result is captured $edges TCK cycles later, which holds for clk periods up to\
  [format %.3f $slowest] ns."
puts $handle "#"
puts $handle "# Pass bits, strobed in cycles $result_row to [expr {$result_row + 19}] (BISTSTAT bit n in cycle\
  [expr {$result_row}] + n), 1 for a pass:"
foreach {bit macro description} $map {
  puts $handle [format "#   %2d  cycle %4d  %-48s %s" $bit [expr {$result_row + $bit}] $macro $description]
}
puts $handle "cycles [llength $rows] compared $compared"
set index 0
foreach row $rows {
  lassign $row tms tdi tdo mask state note
  puts $handle [format "%5d %d %d %d %d %-16s %s" [incr index] $tms $tdi $tdo $mask $state \
    [expr {$note eq "" ? "-" : $note}]]
}
close $handle
file rename -force $output.new $output
puts "bist_vectors: [llength $rows] TCK cycles, $compared compared, wait of $edges TCK cycles for the run\
  (clk up to [format %.3f $slowest] ns), pass bits in cycles $result_row to [expr {$result_row + 19}], written to $output"
