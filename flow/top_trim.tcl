# Top timing trim on the rerouted database: threshold-voltage swaps only
# The ECO's reroute moves slack by a few ps (runs R24 and R25), and a second round of the ECO moves it again. A swap
# between the R, L and SL flavours of a cell keeps its footprint and pins, so this stage changes no wire: the slack
# that it reads on the extracted wires is the slack of the final database. Setup takes faster flavours, and hold
# takes slower ones on cells whose setup slack can pay for them. Every swap is a replace_cell, which keeps the wires,
# and the stage fails before it writes the database if any signal net has lost its wire.
set input [expr {[info exists ::env(TRIM_INPUT)] ? $::env(TRIM_INPUT) : "$::env(OUT_DIR)/eco.odb"}]
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# Margins, in ps
# The trim aims a little above zero: the flow's extraction read R25's final slack within 0.1 ps of sign-off's.
set setup_margin 2.0
set hold_margin 2.0
# A hold swap must leave this much setup slack through the swapped cell at SS, and a setup swap this much hold slack.
set setup_guard 15.0
set hold_guard 10.0
# Paths from the slices' outputs take more setup margin, and the slices' inputs more hold margin, for the reason
# given in flow/slice_margins.tcl
source flow/slice_margins.tcl
set slice_out_margin $slice_output_setup_margin
set slice_pin_margin $slice_input_hold_margin
set slice_pins [slice_input_pins $block]
puts "trim: [dict size $slice_pins] slice input pins take $slice_pin_margin ps of extra hold margin"

# Read the ECO's extraction of these wires at both corners
# The trim does not extract: a database written after extraction loses the router's patches (run R26: 80,395 patch
# shapes missing from the DEF and 9 shapes of the database missing from the GDS). A swap keeps every wire, so the
# ECO's parasitics stay those of the final database.
set spef [expr {[info exists ::env(TRIM_SPEF)] ? $::env(TRIM_SPEF) : "$out/eco.spef"}]
foreach name {SS FF} {
  read_spef -corner $name $spef
}

# Read the constraints on the extracted wires
# The port delays count from the register nearest the clock's mean arrival, which the SDC picks as it is read. Read
# before any wire, it took a register about 90 ps after the mean on R33's tree and timed the symbol inputs' paths
# 100 ps short. The wires are read again, since a load that the SDC sets later is timed wrongly until then.
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [bist_mode_pin]
foreach name {SS FF} {
  read_spef -corner $name $spef
}

# Worst slacks, hold with scan_en free so that the shift paths count
proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "trim: %s, setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
  report_tns
  return [list $setup $hold]
}
worst_slacks "before"

# A cell's base name and flavour, and the next slower flavour of it
proc flavour {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master found base vt]} {
    return [list $base $vt]
  }
  return {}
}
proc slower {master} {
  lassign [flavour $master] base vt
  if {$vt eq ""} {
    return ""
  }
  set next [dict get {SL L L R R ""} $vt]
  if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

proc faster {master} {
  lassign [flavour $master] base vt
  if {$vt eq ""} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq "" || [get_lib_cells -quiet */${base}_ASAP7_75t_$next] eq ""} {
    return ""
  }
  return ${base}_ASAP7_75t_$next
}

# Worst hold slack through an instance's outputs, in ps
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup endpoints under their margin, worst first, as {slack, name, pin, target} lists
# Paths from the slices' outputs take the larger margin.
proc setup_endpoints {} {
  global setup_margin slice_out_margin
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$setup_margin + $slice_out_margin}] \
                      -group_path_count 5000 -endpoint_path_count 1] {
    set target $setup_margin
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && [get_property [get_cells -of_objects $pin] ref_name] eq "plhd_slice"} {
        set target [expr {$setup_margin + $slice_out_margin}]
        break
      }
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $target} continue
    lappend found [list $slack [get_full_name [$path_end pin]] [$path_end pin] $target]
  }
  lsort -real -index 0 $found
}

# The worst setup path to an endpoint: its slack in ps and its pins
proc setup_path {pin} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  list [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]
}

# Worst setup slack through an instance's outputs, in ps
proc setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold endpoints under their margin, worst first
# Each entry is the endpoint's name, its pin or port, and its margin. The hold step runs with scan_en free, so that
# the shift paths count, and the setup guard then reads the worse of function and shift; a change of case analysis
# retimes the whole design, so it is made once a round.
proc margin_of {name} {
  global hold_margin slice_pin_margin slice_pins
  expr {[dict exists $slice_pins $name] ? $hold_margin + $slice_pin_margin : $hold_margin}
}
proc hold_endpoints {} {
  global hold_margin slice_pin_margin
  set limit [expr {$hold_margin + $slice_pin_margin}]
  set found {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 20000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    set short [expr {[sta::time_sta_ui [$path_end slack]] - [margin_of $name]}]
    if {$short < 0 && (![dict exists $found $name] || $short < [lindex [dict get $found $name] 0])} {
      dict set found $name [list $short $pin]
    }
  }
  set sorted {}
  foreach {name entry} [lsort -real -index {1 0} -stride 2 $found] {
    lappend sorted [list $name [lindex $entry 1] [margin_of $name]]
  }
  return $sorted
}

# The worst hold path to an endpoint: its slack in ps and its pins
proc hold_path {pin} {
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  list [sta::time_sta_ui [$path_end slack]] [[$path_end path] pins]
}

# Swap for setup, then for hold, and again while either gains
# The global router's incremental mode is opened first: a swap notifies it, and without it the swap crashed
# (signal 11 in GRouteDbCbk::instItermsDirty). It is never closed, since no net is routed again.
global_route -start_incremental
set hold_swaps 0
set hold_swapped {}
set setup_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set swaps_before $setup_swaps
  # Setup: faster flavours on each short endpoint's worst path, from its end back, on cells outside the clock tree
  # with hold slack to spare, until the endpoint meets its margin
  # repair_timing's own flavour swaps are not used here: on a routed database they take up the wires of every net
  # on a swapped cell (run R42: 3 swaps left 13 nets open; on R42's routed top, 616 swaps left 1,530 nets without a
  # wire), while replace_cell keeps them.
  # scan_en is freed from here to the end of the hold step, so that the hold guard of a setup swap counts the shift
  # paths too.
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  unset_case_analysis [get_ports scan_en]
  set short [setup_endpoints]
  puts "trim: round $round, [llength $short] setup endpoints under their margin"
  foreach entry $short {
    lassign $entry slack name endpoint target
    lassign [setup_path $endpoint] slack pins
    foreach pin [lreverse $pins] {
      if {$slack >= $target} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      if {[sta::is_clock $pin] || [get_property $inst ref_name] eq "plhd_slice"} continue
      set master [get_property $inst ref_name]
      set next [faster $master]
      if {$next eq "" || [hold_slack $inst] < $hold_guard} continue
      replace_cell $inst $next
      if {[hold_slack $inst] < $hold_guard} {
        replace_cell $inst $master
        continue
      }
      incr setup_swaps
      lassign [setup_path $endpoint] slack
      puts [format "trim: setup at %s: %s from %s to %s, slack %.1f ps" $name [get_full_name $inst] $master $next $slack]
    }
    if {$slack < $target} {
      puts [format "trim: setup at %s is still %.1f ps short of its margin" $name [expr {$target - $slack}]]
    }
  }
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]

  # Hold: each short endpoint's worst path takes slower flavours, from the endpoint back, on cells outside the clock
  # tree with setup slack to spare, until the endpoint meets its margin
  set swapped 0
  set short [hold_endpoints]
  puts "trim: round $round, [llength $short] hold endpoints under their margin"
  foreach entry $short {
    lassign $entry name endpoint margin
    lassign [hold_path $endpoint] slack pins
    set done [expr {$slack >= $margin}]
    foreach pin [lreverse $pins] {
      if {$done} break
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      # A clock buffer on a path where the clock is data (run R25: a soft-decision weight gate) stays as it is.
      if {[sta::is_clock $pin] || [get_property $inst ref_name] eq "plhd_slice"} continue
      set master [get_property $inst ref_name]
      set target [slower $master]
      if {$target eq "" || [setup_slack $inst] < $setup_guard} continue
      replace_cell $inst $target
      if {[setup_slack $inst] < $setup_guard} {
        replace_cell $inst $master
        continue
      }
      incr swapped
      dict set hold_swapped $inst_name $master
      lassign [hold_path $endpoint] slack
      puts [format "trim: hold at %s: %s from %s to %s, slack %.1f ps" $name $inst_name $master $target $slack]
      set done [expr {$slack >= $margin}]
    }
    if {!$done} {
      puts [format "trim: hold at %s is still %.1f ps short of its margin" $name [expr {$margin - $slack}]]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  incr hold_swaps $swapped
  lassign [worst_slacks "round $round"] setup hold
  if {!$swapped && $setup_swaps == $swaps_before} break
}
puts "trim: $setup_swaps swaps for setup, $hold_swaps for hold"

# Take back hold swaps whose output breaks the slew limit
# The slower flavour drives less. Slew is judged with the test modes free, as the ECO's slew repair judges it.
set test_pins [list [get_ports scan_en] [get_pins {u_tap.test_mode[0]*/QN}]]
foreach pin $test_pins {
  unset_case_analysis $pin
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set restored 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found name]} continue
  set violator [get_pins -quiet $name]
  if {$violator eq ""} continue
  foreach pin [get_pins -of_objects [get_nets -of_objects $violator] -filter "direction == output"] {
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $hold_swapped $inst_name]} {
      replace_cell [get_cells $inst_name] [dict get $hold_swapped $inst_name]
      dict unset hold_swapped $inst_name
      puts "trim: $inst_name back to its flavour for slew"
      incr restored
    }
  }
}
puts "trim: $restored hold swaps taken back for slew"

# Give the drivers of pins still over the slew limit a faster flavour
# The ECO upsizes slew drivers before its reroute, so a pin can come out of the reroute just over the limit (run
# R31: u_detector.u_return.word_sum_i[76]/D at 321.8 ps against 320 at SS, and its neighbour at 320.7). A faster
# flavour drives a sharper edge in the same footprint, so no wire changes. A swap that would leave hold through the
# driver under the hold margin is taken back, and the pin is reported.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line found name]} {
      lappend names $name
    }
  }
  return $names
}
set slew_swaps 0
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach name [slew_violators] {
    set violator [get_pins -quiet $name]
    if {$violator eq ""} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects $violator] -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set next [faster $master]
      if {$next eq "" || [sta::is_clock $pin]} continue
      replace_cell $inst $next
      if {[hold_slack $inst] < $hold_margin} {
        replace_cell $inst $master
        continue
      }
      puts "trim: slew at $name: [get_full_name $inst] from $master to $next"
      incr slew_swaps
      incr changed
    }
  }
  if {!$changed} break
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach name [lsort -unique [slew_violators]] {
  puts "trim: slew at $name is still over the limit"
}
set_case_analysis 0 [lindex $test_pins 0]
set_case_analysis 1 [lindex $test_pins 1]
puts "trim: $slew_swaps swaps for slew"
worst_slacks "after"

check_placement -verbose

# Fail on any signal net that has lost its wire
# A swap must keep every wire. Run R42's trim left 13 nets without one (repair_timing's swaps, since replaced), and
# the router never saw them again; sign-off then read them as open.
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "trim: [llength $unwired] signal nets have no wire, such as [lrange $unwired 0 4]"
}
puts "trim: every signal net keeps its wire"
write_db $out/eco.odb
puts "trim: wrote $out/eco.odb"
report_check_types -max_slew -max_capacitance -violators
