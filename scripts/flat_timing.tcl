# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func bist shift capture} || $corner ni {SS FF}} {
  puts "flat_timing: FAIL MODE must be func, bist, shift or capture and CORNER SS or FF, not '$mode' and '$corner'"
  puts "flat_timing: FAILED"
  exit 1
}
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/${mode}_$corner"}]
file mkdir $out
puts "flat_timing: mode $mode, corner $corner, reports in $out"

# Load the shared steps
set prefix flat_timing
set subject $mode
source scripts/timing_common.tcl

set top_netlist [input_file FLAT_TOP_NETLIST build/signoff/plhd/layout/final.v build/plhd/final.v]
set slice_netlist [input_file FLAT_SLICE_NETLIST build/signoff/plhd_slice/layout/final.v build/plhd_slice/final.v]
set top_spef [input_file FLAT_TOP_SPEF build/signoff/plhd/parasitics/$corner.spef build/plhd/final.spef]
set slice_spef [input_file FLAT_SLICE_SPEF build/signoff/plhd_slice/parasitics/$corner.spef build/plhd_slice/final.spef]
set sdc [input_file FLAT_SDC constraints/plhd/$mode.sdc constraints/plhd/$mode.sdc]
set slice_sdc [input_file FLAT_SLICE_SDC constraints/plhd_slice/$mode.sdc constraints/plhd_slice/$mode.sdc]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
  puts "flat_timing: FAILED"
  exit 1
}

# Read the corner's cells and the SRAM
read_cells $corner

# Link the top over the slice's own netlist
read_verilog $slice_netlist
read_verilog $top_netlist
link_design plhd
set slices [top_slices]
set leaves [count_leaves]
puts "flat_timing: linked plhd with [join $slices {, }], $leaves leaf instances"

# Read each level's parasitics
# Read them before the constraints, whose port delays are measured from timed clock pins.
if {($top_spef eq "none") != ($slice_spef eq "none")} {
  fail "parasitics are given for one level only"
}
if {$top_spef eq "none"} {
  puts "flat_timing: no parasitics, so wires are ideal and the figures are not sign-off figures"
} else {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  check_annotation [list $top_spef $slice_spef]
}

# Split the top's constraints where they load the sign-off command's port-budget procedures
# What stands before that line (clocks, case analysis, drivers, loads, derates, crossings) is read as written. The
# port delays after it count from the mean clock arrival at the top's own registers, which this script measures in
# the flat design and writes into plain delays against the clock.
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set split [lsearch -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
if {$split < 0} {
  set split [llength $lines]
}
set handle [open $out/clocks.sdc w]
puts $handle "# Written by scripts/flat_timing.tcl from $sdc, lines 1 to $split"
puts $handle [join [lrange $lines 0 [expr {$split - 1}]] \n]
close $handle

# Read the clocks, test modes and exceptions
read_sdc $out/clocks.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
open_held_gates $mode
foreach clock [all_clocks] {
  if {[$clock is_propagated] != ($clocks eq "propagated")} {
    fail "clock [get_property $clock name] is not $clocks after the constraints"
  }
}
puts "flat_timing: read $out/clocks.sdc, clocks $clocks"

# Rewrite the port delays against the measured mean arrival
# Those procedures name a register as reference pin, and the timer then counts a -max delay from that register's late
# clock arrival and a -min delay from its early one, for inputs and outputs alike. The plain delays do the same with
# the mean late and mean early arrival over the top's registers of that clock. An input delay adds the arrival, an
# output delay subtracts it, and a delay without -max or -min is written once for each.
set before $failures
set means {}
set references {}
set rewritten {}
set number [expr {$split + 1}]
foreach line [lrange $lines [expr {$split + 1}] end] {
  incr number
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $means $clock]} {
      set levels [registers_by_level $clock]
      if {![dict exists $levels top]} {
        fail "$clock reaches none of the top's own registers"
        finish
      }
      set registers [dict get $levels top]
      foreach side {max min} {
        dict set means $clock $side [mean_insertion $registers $side]
      }
      puts [format "flat_timing: %s port delays count from its mean arrival over %d top registers, %.1f ps late and %.1f ps early" \
        $clock [llength $registers] [dict get $means $clock max] [dict get $means $clock min]]
    }
    dict set references $variable $clock
    lappend rewritten [format "# %s: %s, mean arrival at the top's registers %.1f ps late, %.1f ps early" \
      $variable $clock [dict get $means $clock max] [dict get $means $clock min]]
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]} {
    if {![dict exists $references $variable] || ![regexp {^((?:-\w+\s+)*)(-?[0-9.]+)\s+(\S.*)$} $rest -> options value objects]} {
      fail "cannot rewrite line $number of $sdc: $line"
      continue
    }
    set clock [dict get $references $variable]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set arrival [dict get $means $clock [string range $side 1 end]]
      set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend rewritten "$indent[join [concat $command -clock $clock $side $options [format %.1f $delay]]] $objects"
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|\{\*\}\$|^\s*source\s} $line]} {
    fail "cannot rewrite line $number of $sdc: $line"
    continue
  }
  lappend rewritten $line
}
if {$failures > $before} {
  finish
}
set handle [open $out/ports.sdc w]
puts $handle "# Written by scripts/flat_timing.tcl from $sdc, lines [expr {$split + 2}] on, with the port delays in ps against the mean clock arrival at $corner"
puts $handle [join $rewritten \n]
close $handle
read_sdc $out/ports.sdc
puts "flat_timing: read $out/ports.sdc, the port delays as plain numbers"

# Report slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat_timing: setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "flat_timing: hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
if {$setup_wns < 0} {
  fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  fail [format "hold slack %.1f ps" $hold_wns]
}

# Report the worst paths
puts "flat_timing: worst setup endpoints"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
puts "flat_timing: worst hold endpoints"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 100 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 100 -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Read the hop's budget from the slice's constraints
# The slice's SDC is run in an interpreter of its own, in which the commands that carry the budget are recorded and
# every other command does nothing. The slice counts its port delays from its own mean clock arrival, so the top
# takes the slice's -max port delay of the cycle, the slice keeps the rest after uncertainty, and the -min delays
# bound the earliest data at its pins.
set before $failures
set slice_commands {}
proc record_slice_command {command args} {
  global slice_commands
  switch -- $command {
    get_ports {
      return [concat ports [lsearch -all -inline -not -glob [join $args] -*]]
    }
    at_mean_arrival {
      return [list -clock [lindex $args 0]]
    }
  }
  lappend slice_commands [concat $command $args]
  return ""
}
set reader [interp create -safe]
$reader eval {proc unknown {args} {return ""}}
foreach command {source get_ports at_mean_arrival create_clock set_clock_uncertainty set_case_analysis set_input_delay \
                   set_output_delay} {
  $reader alias $command record_slice_command $command
}
set handle [open $slice_sdc]
if {[catch {$reader eval [read $handle]} message]} {
  fail "cannot read $slice_sdc: $message"
  finish
}
close $handle
interp delete $reader

# Collect the slice ports that the mode holds by case analysis
# A delay on such a port (scan_en in function) times nothing in the mode and is there for the flow's hold repair,
# which frees the port, so it is no part of the hop budget.
set held_ports {}
foreach command $slice_commands {
  if {[lindex $command 0] eq "set_case_analysis"} {
    foreach word [lrange $command 1 end] {
      if {[lindex $word 0] eq "ports"} {
        lappend held_ports {*}[lrange $word 1 end]
      }
    }
  }
}

# Sort the recorded commands into the budget
set budget {}
foreach command $slice_commands {
  set name [lindex $command 0]
  set words [lrange $command 1 end]
  switch -- $name {
    create_clock {
      set index [lsearch -exact $words -period]
      if {$index >= 0 && [lsearch -exact $words "ports clk"] >= 0} {
        dict set budget period [lindex $words [expr {$index + 1}]]
      }
    }
    set_clock_uncertainty {
      if {[lindex $words 0] eq "-setup"} {
        dict set budget uncertainty [lindex $words 1]
      }
    }
    set_input_delay -
    set_output_delay {
      set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
      set sides {}
      set value ""
      set ports ""
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-clock -reference_pin}} {
          incr index
        } elseif {$word in {-max -min}} {
          lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] && $value eq ""} {
          set value $word
        } elseif {[lindex $word 0] eq "ports"} {
          set ports [lrange $word 1 end]
        } elseif {![string match -* $word]} {
          fail "cannot read the delay '$command' in $slice_sdc"
        }
      }
      if {$value eq "" || ![llength $ports]} {
        fail "cannot read the delay '$command' in $slice_sdc"
        continue
      }
      set free 0
      foreach port $ports {
        if {$port ni $held_ports} {
          incr free
        }
      }
      if {!$free} {
        puts "flat_timing: left out of the hop budget, held by case analysis in $mode: [join $ports]"
        continue
      }
      if {![llength $sides]} {
        set sides {max min}
      }
      foreach side $sides {
        if {[dict exists $budget ${direction}_$side]} {
          fail "$slice_sdc sets more than one $side delay on its ${direction}s, and this script reads one for each"
        }
        dict set budget ${direction}_$side $value
      }
      if {[dict exists $budget ${direction}_ports] && [dict get $budget ${direction}_ports] ne $ports} {
        fail "$slice_sdc gives its ${direction}s' -max and -min delays to different ports"
      }
      dict set budget ${direction}_ports $ports
    }
  }
}
foreach key {period uncertainty input_ports input_max input_min output_ports output_max output_min} {
  if {![dict exists $budget $key]} {
    fail "$slice_sdc sets no $key for clk"
  }
}
if {$failures > $before} {
  finish
}
set cycle [expr {[dict get $budget period] - [dict get $budget uncertainty]}]
puts [format "flat_timing: hop budget in %s from %s: %.0f ps after uncertainty, top %.0f ps in and %.0f out, slice %.0f ps in and %.0f out" \
  $mode $slice_sdc $cycle [dict get $budget input_max] [dict get $budget output_max] \
  [expr {$cycle - [dict get $budget input_max]}] [expr {$cycle - [dict get $budget output_max]}]]
puts [format "flat_timing: earliest data at a slice pin: %.0f ps after the slice's mean clock at inputs, %.0f ps at outputs" \
  [dict get $budget input_min] [expr {-[dict get $budget output_min]}]]

# Tell whether case analysis holds a slice pin or nothing outside the slice connects to it
# Hierarchical pins carry no logic value of their own, so the leaf pins on their net are asked.
proc idle_reason {pin slice} {
  set iterator [[$pin net] connected_pin_iterator]
  set held 0
  set outside 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [sta::pin_sim_logic_value $other] in {0 1}} {
      set held 1
    }
    if {([$other is_leaf] || [$other is_top_level_port]) && ![string match $slice/* [get_full_name $other]]} {
      set outside 1
    }
  }
  $iterator finish
  if {$held} {
    return constant
  }
  if {!$outside} {
    return unconnected
  }
  return ""
}

# Find a register's clock pin
proc clock_pin_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[sta::pin_direction $candidate] eq "input" && [sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return ""
}

# Measure the mean clock arrival over each slice's registers, as the slice's constraints take it, and over the top's
set levels [registers_by_level clk]
set mean {}
foreach level [concat top $slices] {
  if {![dict exists $levels $level]} {
    fail "$level has no registers on clk"
    dict set mean $level 0.0
    continue
  }
  dict set mean $level [mean_insertion [dict get $levels $level]]
  puts [format "flat_timing: %s mean clock arrival %.1f ps over %d registers" $level [dict get $mean $level] \
    [llength [dict get $levels $level]]]
}

# Time every budgeted slice pin
# The hop is split where it crosses the slice's outline: at the first slice pin on the way in, and at the slice's
# driver on the way out, so that the wire between the levels counts to the top, as the budget gives it the spine.
set rows {}
set untimed {}
set idle {}
foreach slice $slices {
  puts "flat_timing: timing the paths through each pin of $slice"
  foreach direction {input output} {
    set pins [get_pins [lmap pattern [dict get $budget ${direction}_ports] {string cat $slice/ $pattern}]]
    foreach pin $pins {
      set name [get_full_name $pin]
      set reason [idle_reason $pin $slice]
      if {$reason ne ""} {
        dict lappend idle $reason $name
        continue
      }
      set row [dict create slice $slice pin $name direction $direction]
      foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          lappend untimed "$name ($side)"
          continue
        }
        set end [lindex $ends 0]
        set crossing ""
        foreach point [get_property $end points] {
          set inside [string match $slice/* [get_full_name [get_property $point pin]]]
          if {$direction eq "input" && $inside} {
            set crossing [get_property $point arrival]
            break
          }
          if {$direction eq "output" && $inside} {
            set crossing [get_property $point arrival]
          }
        }
        set launch [clock_pin_of [get_property $end startpoint]]
        set capture [expr {[$end is_check] ? [get_property $end endpoint_clock_pin] : ""}]
        dict set row $side slack [sta::time_sta_ui [$end slack]]
        dict set row $side share [expr {$crossing - [dict get $mean $slice]}]
        dict set row $side start [get_full_name [get_property $end startpoint]]
        dict set row $side end [get_full_name [get_property $end endpoint]]
        if {$launch ne "" && $capture ne "NULL" && $capture ne ""} {
          dict set row $side launch [insertion $launch]
          dict set row $side capture [insertion $capture]
        }
      }
      lappend rows $row
    }
  }
}
puts "flat_timing: [llength $rows] slice pins timed"
dict for {reason names} $idle {
  puts "flat_timing: [llength $names] slice pins $reason in $mode, such as [lrange $names 0 3]"
}
if {[llength $untimed]} {
  fail "[llength $untimed] slice pins have no timed path, such as [lrange $untimed 0 5]"
}

# Write every slice pin's paths
set handle [open $out/crossing.rpt w]
puts $handle "# Slice pins in $mode at $corner: setup slack, the top's and the slice's share of the hop, hold slack, the"
puts $handle "# earliest arrival after the slice's mean clock, and the launch and capture clock arrivals, in ps."
puts $handle "# pin direction setup top slice hold early launch capture start end"
foreach row $rows {
  set fields [list [dict get $row pin] [dict get $row direction]]
  foreach side {max min} {
    if {![dict exists $row $side]} {
      lappend fields - - -
      continue
    }
    set share [dict get $row $side share]
    set used [expr {$cycle - [dict get $row $side slack]}]
    if {$side eq "max"} {
      set top [expr {[dict get $row direction] eq "input" ? $share : $used - $share}]
      set own [expr {[dict get $row direction] eq "input" ? $used - $share : $share}]
      lappend fields [format %.1f [dict get $row $side slack]] [format %.1f $top] [format %.1f $own]
    } else {
      lappend fields [format %.1f [dict get $row $side slack]] [format %.1f $share]
    }
  }
  foreach key {launch capture} {
    lappend fields [expr {[dict exists $row max $key] ? [format %.1f [dict get $row max $key]] : "-"}]
  }
  foreach key {start end} {
    lappend fields [expr {[dict exists $row max $key] ? [dict get $row max $key] : "-"}]
  }
  puts $handle [join $fields " "]
}
close $handle
puts "flat_timing: wrote every slice pin's paths to $out/crossing.rpt"

# Summarize each slice's pins against the hop's budget
proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [format "%.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}]]
}

# Return the values of {value pin} pairs
proc firsts {pairs} {
  return [lmap {value pin} $pairs {set value}]
}

# Return the count and the worst of the pins past a limit, as {count value pin}
proc past {pairs limit sense} {
  set count 0
  set worst {}
  foreach {value pin} $pairs {
    set beyond [expr {$sense eq "above" ? $value > $limit : $value < $limit}]
    if {!$beyond} continue
    incr count
    if {![llength $worst] || ($sense eq "above" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
      set worst [list $value $pin]
    }
  }
  return [concat $count $worst]
}

set worst {}
foreach slice $slices {
  foreach direction {input output} {
    set top_limit [dict get $budget ${direction}_max]
    set own_limit [expr {$cycle - $top_limit}]
    set early_limit [expr {$direction eq "input" ? [dict get $budget input_min] : -[dict get $budget output_min]}]
    foreach list {setup hold top_shares own_shares early launch capture skew offset} {
      set $list {}
    }
    foreach row $rows {
      if {[dict get $row slice] ne $slice || [dict get $row direction] ne $direction} continue
      set pin [dict get $row pin]
      if {[dict exists $row max]} {
        set slack [dict get $row max slack]
        set share [dict get $row max share]
        set used [expr {$cycle - $slack}]
        set top [expr {$direction eq "input" ? $share : $used - $share}]
        lappend setup $slack $pin
        lappend top_shares $top $pin
        lappend own_shares [expr {$used - $top}] $pin
        if {![dict exists $worst $direction,max] || $slack < [lindex [dict get $worst $direction,max] 0]} {
          dict set worst $direction,max [list $slack $pin]
        }
        if {[dict exists $row max launch]} {
          set launch_time [dict get $row max launch]
          set capture_time [dict get $row max capture]
          lappend launch $launch_time
          lappend capture $capture_time
          lappend skew [expr {$capture_time - $launch_time}]
          lappend offset [expr {$direction eq "input" ? $launch_time - [dict get $mean $slice] : [dict get $mean $slice] - $capture_time}]
        }
      }
      if {[dict exists $row min]} {
        set slack [dict get $row min slack]
        lappend hold $slack $pin
        lappend early [dict get $row min share] $pin
        if {![dict exists $worst $direction,min] || $slack < [lindex [dict get $worst $direction,min] 0]} {
          dict set worst $direction,min [list $slack $pin]
        }
      }
    }
    set label [expr {$direction eq "input" ? "top to slice" : "slice to top"}]
    puts "flat_timing: $slice $label, [expr {[llength $setup] / 2}] pins"
    puts "flat_timing:   setup slack [spread [firsts $setup]] ps, hold slack [spread [firsts $hold]] ps"
    puts [format "flat_timing:   top share %s ps (budget %.0f), slice share %s ps (budget %.0f)" \
      [spread [firsts $top_shares]] $top_limit [spread [firsts $own_shares]] $own_limit]
    puts [format "flat_timing:   earliest data %s ps after the slice's mean clock (at least %.0f)" \
      [spread [firsts $early]] $early_limit]
    set top_side [expr {$direction eq "input" ? "launch" : "capture"}]
    set slice_side [expr {$direction eq "input" ? "capture" : "launch"}]
    puts "flat_timing:   clock insertion at $corner: top registers [spread [set $top_side]] ps,\
      slice port registers [spread [set $slice_side]] ps, slice mean [format %.1f [dict get $mean $slice]] ps"
    puts "flat_timing:   clock skew, capture less launch: [spread $skew] ps"
    puts "flat_timing:   top registers' clock against the slice's mean, counted in the top's share: [spread $offset] ps"

    # Fail the pins past the budget
    lassign [past $top_shares $top_limit above] count value pin
    if {$count} {
      fail [format "%s %s: the top takes more than its %.0f ps at %d pins, %.1f ps at %s" \
        $slice $label $top_limit $count $value $pin]
    }
    lassign [past $own_shares $own_limit above] count value pin
    if {$count} {
      fail [format "%s %s: the slice takes more than its %.0f ps at %d pins, %.1f ps at %s" \
        $slice $label $own_limit $count $value $pin]
    }
    lassign [past $early $early_limit below] count value pin
    if {$count} {
      fail [format "%s %s: data %s the slice pin less than %.0f ps after the slice's mean clock at %d pins, %.1f ps at %s" \
        $slice $label [expr {$direction eq "input" ? "reaches" : "leaves"}] $early_limit $count $value $pin]
    }
  }
}

# Show the worst crossing paths
foreach key [lsort [dict keys $worst]] {
  lassign [split $key ,] direction side
  lassign [dict get $worst $key] slack pin
  puts [format "flat_timing: worst %s path through a slice %s: %.1f ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] $direction $slack $pin]
  report_checks -through [get_pins $pin] -path_delay $side -fields {slew cap fanout} -digits 1
}

if {$failures} {
  finish
}
puts "flat_timing: PASS, $mode at $corner"
