# Top timing ECO on the routed database
# ECO_ROUND=2 starts a second round from the first round's database, and ECO_ROUND=3 a third that moves no clock
# (see below). The flow runs all three: the first round's clock buffers and repeaters leave nets without extracted
# wires for its own hold search (run R37), and the second searches hold on the rerouted wires. On run R24, without
# those changes, a second round had mended 0.4 ps of hold and lost 2.2 ps of setup to its reroute (run R25).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input $::env(OUT_DIR)/[expr {$eco_round == 1 ? "routed.odb" : "eco.odb"}]
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
define_process_corner -ext_model_index 0 X

# Extract the wires and read them at both corners
proc extract {name} {
  global out platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $out/$name.spef
  }
}
extract top_eco_${eco_round}_before

# Read the constraints on the extracted wires
# The port delays count from the register nearest the clock's mean arrival, which the SDC picks as it is read. Read
# before any wire, it took a register about 90 ps after the mean on R33's tree and timed the symbol inputs' paths
# 100 ps short. The wires are read again, since a load that the SDC sets later is timed wrongly until then.
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $out/top_eco_${eco_round}_before.spef
}

# Free BIST mode throughout
# Setup and hold repair then cover the BIST controller and the collars' paths, which sign-off's bist mode times.
unset_case_analysis [bist_mode_pin]

# Report setup, and hold with scan_en free
# With scan_en free, hold covers the shift paths, which sign-off's shift mode times.
proc worst_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "top eco: %s, setup WNS %.1f ps, hold WNS %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

lassign [worst_slacks "round $eco_round, before"] setup hold
report_tns
report_check_types -max_slew -max_capacitance -violators

# Find the leaves that still reach a clock sink far from their driver
# The tree stage moves far registers to nearer leaves and gives a leaf that keeps a far sink a BUFx16f driver, so
# this normally finds none. A leaf found here gets a BUFx16f driver too. Sinks are never moved here: a moved pin's
# new net has no extracted wire until the reroute, and the hold search below would time that leaf on pin loads alone
# (run R28 left a hold miss of 1.1 ps so).
set dbu [$block getDbUnitsPerMicron]
set strengthen {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found x y
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found sink_x sink_y
    set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
    if {$distance <= 45} continue
    puts [format "top eco: clock sink %s is %.1f um from its driver on %s (%s)" [[$iterm getInst] getName] $distance \
      [$net getName] $master]
    if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([RLS]+)$} $master found vt] && $master ne "BUFx16f_ASAP7_75t_$vt"} {
      dict set strengthen [$net getName] [list $inst $master $vt]
    }
  }
}
puts "top eco: [dict size $strengthen] leaf drivers to strengthen for far sinks"

# The test pins that the slew and hold searches free
set test_pins [list [get_ports scan_en] [get_pins {u_tap.test_mode[0]*/QN}]]
proc test_modes {state} {
  global test_pins
  if {$state eq "free"} {
    unset_case_analysis [lindex $test_pins 0]
    unset_case_analysis [lindex $test_pins 1]
  } else {
    set_case_analysis 0 [lindex $test_pins 0]
    set_case_analysis 1 [lindex $test_pins 1]
  }
}

# Return the pins over the slew limit, with their names as report_check_types gives them
proc slew_pins {} {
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

# Return the registers far from their leaf driver, as {leaf net, driver pin, clock pin, distance} lists
# A register more than far_sink_limit um from the driver of its clknet_leaf_*_clk_regs net gets a clock buffer of its
# own below.
set far_sink_limit 60.0
proc far_registers {} {
  global block dbu far_sink_limit
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found_xy x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![[[$iterm getInst] getMaster] isSequential]} continue
      lassign [$iterm getAvgXY] found_xy sink_x sink_y
      set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
      if {$distance > $far_sink_limit} {
        lappend found [list $net $driver $iterm $distance]
      }
    }
  }
  return $found
}

# Return the hold endpoints under their target, as a dict of pin name to {shortfall, slack}, with scan_en free
# With scan_en free, the search covers the shift paths, which sign-off's shift mode times. The target is the hold
# search's margin, and the slices' inputs take a further margin, for the reason given in flow/slice_margins.tcl.
set margin 10.0
source flow/slice_margins.tcl
set slice_margin $slice_input_hold_margin
set slice_pins [slice_input_pins $block]
proc short_endpoints {} {
  global margin slice_margin slice_pins
  unset_case_analysis [get_ports scan_en]
  set short {}
  set limit [expr {$margin + $slice_margin}]
  foreach path_end [find_timing_paths -path_delay min -slack_max $limit -group_path_count 20000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    set name [get_full_name [$path_end pin]]
    set target [expr {[dict exists $slice_pins $name] ? $margin + $slice_margin : $margin}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $target} continue
    if {![dict exists $short $name] || $target - $slack > [lindex [dict get $short $name] 0]} {
      dict set short $name [list [expr {$target - $slack}] $slack]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $short
}

# Find the port registers off the register mean
# Sign-off holds the registers on port paths within 45.45 ps (5% of the period) of the register mean at every
# corner. On run R44 the tree stage found no source within its 100 um reach for three port registers at the east
# end of the bottom leg (u_detector.u_return.near_sum_q[59], near_sum_i[44] and [45], which end or begin scan
# chains), which reached sign-off 57 to 91 ps after the mean at SS; the routed tree there arrives late. Each port register more
# than port_skew_aim ps off the mean at SS or FF, on the extracted wires, gets a BUFx4 of its own beside it (or keeps
# the one that the far-register step or an earlier round gave it), and that buffer's input goes to the register
# tree's net within 150 um whose arrival, plus the buffer's own delay, comes nearest the mean at SS. A move earlier
# is limited by the setup slack at the register's inputs, and a move later by the setup slack of the paths it
# starts, each less 10 ps; hold is repaired below. The new nets have no extracted wire until the reroute, so the
# second round checks the result on wires again. That wire, from the source net's driver to the new buffer, counts
# port_wire_delay ps per um: on trial R45 (this step without it, on R44's routed top) the three registers came
# out of the first round 59 ps later than their estimates, over 118 to 124 um of such wire. Its second round,
# moving the buffers again without the term, left near_sum_q[59] 89 ps later than estimated and sign-off's port
# skew at 115.9 ps, worse than without the step (91.2 ps). In run R47's first round (clean clone of c5ea8fc)
# no source beat the register as it was, and the BUFx4 put in for the search stayed, 17 ps later than before
# (near_sum_q[59] +30.6 ps at SS, expected +47.9 with the buffer); so the search now starts from the arrival
# before the buffer, and a buffer that no source justifies is taken out again.
source flow/port_registers.tcl
set port_regs [top_port_registers $block]
# The aim is 35 ps, 10 ps inside the limit: the tree stage's estimates and sign-off differed by up to 10 ps at
# the port registers in R44 (u_search_ctrl.sym_data[8] at +30.5 and +20.3 ps), and a move here is timed on a
# guessed wire, so the step acts only on registers that are near the limit.
set port_skew_aim 35.0
set port_reach [expr {150 * $dbu}]
set port_wire_delay 0.5
proc clk_pin_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    error "top eco: no clk arrival at [get_full_name $pin]"
  }
  expr {[dict get $found clk $corner] * 1e12}
}
# Return the register means at SS and FF, and the port registers off them, as {means {name {error_SS error_FF}}}
proc skewed_port_registers {} {
  global port_regs port_skew_aim
  sta::worst_slack_cmd max
  set latencies [dict get [::clock_arrival::latencies] clk]
  set means {}
  foreach corner {SS FF} {
    set sum 0.0
    dict for {pin corners} $latencies {
      set sum [expr {$sum + [dict get $corners $corner] * 1e12}]
    }
    dict set means $corner [expr {$sum / [dict size $latencies]}]
  }
  set skewed {}
  dict for {pin corners} $latencies {
    set name [sta::get_full_name $pin]
    if {![regsub {/CLK$} $name {} inst_name] || ![dict exists $port_regs $inst_name]} continue
    set errors [lmap corner {SS FF} {expr {[dict get $corners $corner] * 1e12 - [dict get $means $corner]}}]
    if {[lindex [lsort -real [lmap error $errors {expr {abs($error)}}]] end] > $port_skew_aim} {
      dict set skewed $inst_name $errors
    }
  }
  return [list $means $skewed]
}
# Return the worst setup or hold slack in ps through the given pins, or 1e6 where no path is timed
proc worst_slack_through {delay option pins} {
  set worst 1e6
  if {![llength $pins]} {
    return $worst
  }
  foreach path_end [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}
proc setup_slack {option pins} {
  worst_slack_through max $option $pins
}
proc hold_slack {option pins} {
  test_modes free
  set worst [worst_slack_through min $option $pins]
  test_modes held
  return $worst
}
# Return the cell at the root of a clock net: the clock gate or other cell above its buffers, or the port
# A port register may only move to a source of the same root, since a source above its clock gate would clock it
# on every cycle: run R55 hung 90 gated registers of the estimate and report outputs on the ungated tree.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "port [$net getName]"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return none
}
# A net that feeds a clock gate is no source: a buffer hung on it slows the gate's input, and the whole gated tree
# below, the report and estimate output registers, moves with it, untimed by these steps. In run R58 the second
# round hung six BUFx4 on clknet_4_3_0_clk_regs; the gate u_report_gate took 91.4 ps instead of 58.5 at SS on the
# rerouted wires, and all 64 rpt_data registers reached sign-off 56 to 61 ps after the register mean (R59).
proc port_sources {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_(leaf_)?[0-9_f]+clk_regs$} [$net getName]]} continue
    set driver ""
    set times {}
    set gate 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate 1
        }
        lappend times [clk_pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] SS]
      }
    }
    if {$driver eq "" || ![llength $times] || $gate} continue
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $net $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [clock_root $net]]
  }
  return $found
}

# Stop here when nothing below would change the routed database
# That is: setup met, no hold endpoint under its target (the slices' inputs included), no leaf that needs a stronger
# driver, no register far from its leaf driver, and no pin over the slew limit with the test modes free. With a bare
# hold >= 0 here, run R39's second round stopped at hold 0.0 ps (u_broadcast.stage2_slice[205]/SI), and the trim's
# swaps left that pin 2.0 ps short of its margin; and an exit that looked at timing alone would skip the clock
# buffers and repeaters below.
set short [short_endpoints]
set far [far_registers]
test_modes free
set slew [slew_pins]
test_modes held
lassign [skewed_port_registers] port_means port_skewed

# Move no clock in the third round
# Its hold search then times every clock as routed. In run R57 the second round's port skew step moved 35 port
# registers on guessed wires, and after its reroute 72 hold endpoints lay under their margin, down to -13.3 ps, most
# at scan inputs of those registers' chains; the trim's swaps left -6.7 ps.
set clock_moves [expr {$eco_round < 3}]
if {!$clock_moves} {
  puts [format "top eco: round %d moves no clock (%d leaves to strengthen, %d far registers and %d port registers off the mean left as they are)" \
    $eco_round [dict size $strengthen] [llength $far] [dict size $port_skewed]]
  set strengthen {}
  set far {}
  set port_skewed {}
}
puts [format "top eco: %d hold endpoints under target, %d leaves to strengthen, %d far registers, %d pins over slew, %d port registers off the mean" \
  [dict size $short] [dict size $strengthen] [llength $far] [llength $slew] [dict size $port_skewed]]
if {$setup >= 0 && ![dict size $short] && ![dict size $strengthen] && ![llength $far] && ![llength $slew] &&
    ![dict size $port_skewed]} {
  puts "top eco: nothing to repair"
  if {$eco_round == 1} {
    file copy -force $out/routed.odb $out/eco.odb
    puts "top eco: wrote $out/eco.odb, a copy of the routed database"
  }
  file copy -force $out/top_eco_${eco_round}_before.spef $out/eco.spef
  file mtime $out/eco.odb [clock seconds]
  exit
}

# Lock the placed cells
# Only new buffers then move in legalization, and every other net keeps its pins and its global route.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Swap threshold voltage on setup paths
# A swap normally keeps the cell's footprint and pins, so no wire changes. The repair can still size a few cells up
# (two in run R56's second round, where one then overlapped a locked hold buffer and legalization failed), so a cell
# whose master changed width is freed to move in legalization.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set widths {}
foreach inst $locked {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -verbose
set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getWidth] != [dict get $widths [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
puts "top eco: $resized cells changed width in the setup repair"

# Upsize the drivers of nets over the slew limit, with the test modes free
# The routed top had 17 pins over the limit, up to 436 ps against 320, on nets that earlier repair had judged on
# estimates. repair_design cannot run here: it builds its trees from the global routes, which stop short of some
# pins on a database read from disk (RSZ-0074). Each driver takes the smallest cell of its family with at least
# twice its drive, and is freed to move in legalization.
proc drive {master} {
  regexp {x([0-9p]+)f?_ASAP7} $master found strength
  string map {p .} $strength
}
proc slew_drivers {} {
  set drivers {}
  foreach name [slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict keys $drivers
}
test_modes free
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach name [slew_drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*x)[0-9p]+f?_ASAP7_75t_([RLS]+)$} $master found family vt]} continue
    set best ""
    foreach cell [get_lib_cells */${family}*_ASAP7_75t_$vt] {
      set cell_name [get_name $cell]
      if {![regexp "^${family}\[0-9p\]+f?_ASAP7_75t_${vt}\$" $cell_name]} continue
      if {[drive $cell_name] < 2 * [drive $master]} continue
      if {$best eq "" || [drive $cell_name] < [drive $best]} {
        set best $cell_name
      }
    }
    if {$best eq ""} continue
    replace_cell $inst $best
    [sta::sta_to_db_inst $inst] setPlacementStatus PLACED
    puts "top eco: [get_full_name $inst] from $master to $best"
    incr changed
    incr upsized
  }
  if {!$changed} break
}
test_modes held
puts "top eco: upsized $upsized drivers for slew"

# Give the leaves that keep a far sink their stronger drivers
dict for {name entry} $strengthen {
  lassign $entry inst master vt
  replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_$vt
  $inst setPlacementStatus PLACED
  puts "top eco: [$inst getName] from $master to BUFx16f_ASAP7_75t_$vt for its far sinks"
}

# Give each register far from its leaf driver a clock buffer of its own beside it
# On run R36 seven registers 77 to 124 um from their BUFx16f leaf drivers had 80.6 ps of clock-pin slew at TT
# against 60; a stronger driver cannot mend the wire. A BUFx4 beside the register takes the long wire on its input,
# which sign-off does not limit as a register's clock pin, and drives the register over a few um. The register's
# pin stays where it is, so the new net has no long wire for the hold search below to miss. Clock gates and other
# buffers on a leaf are left as they are.
# The new buffer's input goes to the register tree's net of the same root within port_reach whose arrival, plus the
# buffer's delay and port_wire_delay ps per um from that net's driver, comes nearest the register's arrival before
# the step, or stays on the leaf net, where the wire to the register is already routed. Taken always from the net
# that feeds the leaf driver, it added a new wire of 60 um or more from there: in run R56 ten registers on
# clknet_5_7_0_clk_regs came out of the first round 55 ps later than before, and setup fell from -45.3 to -73.8 ps.
# Taken always from the leaf net, it added a stage: on run R38 three port registers u_search_ctrl.sym_data[*] then
# arrived 58.8 ps after the port registers' mean at SS, against the port skew limit of 45.45 ps.
set clock_buffers 0
set far_buffered {}
set far [expr {$clock_moves ? [far_registers] : {}}]
if {[llength $far]} {
  sta::worst_slack_cmd max
  set far_sources [port_sources]
}
foreach entry $far {
  lassign $entry net driver iterm distance
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found sink_x sink_y
  incr clock_buffers
  dict set far_buffered [string map {\\ {}} [$inst getName]] 1
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set before [clk_pin_arrival $pin SS]
  insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$sink_x / double($dbu)}] \
    [expr {$sink_y / double($dbu)}]] -buffer_name far_clk_eco${eco_round}_$clock_buffers \
    -net_name far_clk_eco${eco_round}_${clock_buffers}_net
  # insert_buffer appends a number to the net name, so the new net is found from the register's pin, and may
  # append one to the buffer's name too, so the buffer is found as the new net's driver
  set new_net [$iterm getNet]
  $new_net setSigType CLOCK
  set buffer ""
  foreach new_iterm [$new_net getITerms] {
    if {[$new_iterm isOutputSignal]} {
      set buffer [$new_iterm getInst]
    }
  }
  set source [$net getName]
  set expected NaN
  if {$buffer ne ""} {
    sta::worst_slack_cmd max
    set expected [clk_pin_arrival $pin SS]
    set delay [expr {$expected - [clk_pin_arrival [get_pins "[$buffer getName]/A"] SS]}]
    set root [clock_root $net]
    set best ""
    set best_error [expr {abs($expected - $before)}]
    foreach candidate $far_sources {
      lassign $candidate candidate_net driver_x driver_y arrival candidate_root
      set wire [expr {abs($driver_x - $sink_x) + abs($driver_y - $sink_y)}]
      if {$wire > $port_reach || $candidate_root ne $root || $candidate_net eq $net} continue
      set estimate [expr {$arrival + $delay + $port_wire_delay * $wire / $dbu}]
      if {abs($estimate - $before) < $best_error} {
        set best $candidate_net
        set best_error [expr {abs($estimate - $before)}]
        set expected $estimate
      }
    }
    if {$best ne ""} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $best
      set source [$best getName]
    }
  }
  puts [format "top eco: %s, %.1f um from its leaf driver, gets clock buffer %s on %s, %.1f ps at SS before, expected %.1f ps with its wire" \
    [$inst getName] $distance [expr {$buffer eq "" ? "far_clk_eco${eco_round}_$clock_buffers" : [$buffer getName]}] \
    $source $before $expected]
}
puts "top eco: $clock_buffers far registers got a clock buffer of their own"

# Bring the port registers back within the port skew limit (see skewed_port_registers above)
lassign [skewed_port_registers] port_means port_skewed
if {!$clock_moves} {
  set port_skewed {}
}
puts [format "top eco: register mean %.1f ps at SS, %.1f ps at FF, %d port registers over %.1f ps from it" \
  [dict get $port_means SS] [dict get $port_means FF] [dict size $port_skewed] $port_skew_aim]
set port_buffers 0
if {[dict size $port_skewed]} {
  set sources [port_sources]
}
dict for {inst_name errors} $port_skewed {
  # A register that the far step has just buffered is timed here without its new wire, so it keeps that buffer's
  # source: in a trial on R56's routed top the step read three such registers 52 to 58 ps early and would have moved
  # them about 45 ps earlier than they had been. The second round times them on their wires.
  if {[dict exists $far_buffered $inst_name]} {
    puts [format "top eco: port register %s, %+.1f ps at SS and %+.1f at FF without its new wire, left as the far step set it" \
      $inst_name {*}$errors]
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "top eco: port register $inst_name not found"
  }
  set iterm [$inst findITerm CLK]
  set clk_pin [get_pins "[$inst getName]/CLK"]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  sta::worst_slack_cmd max
  set before [clk_pin_arrival $clk_pin SS]
  set original $net
  set root [clock_root $net]
  set inserted 0
  if {$driver eq "" || ![regexp {^(far|port)_clk_eco} [$driver getName]] || [llength [$net getITerms]] != 2} {
    set inserted 1
    incr port_buffers
    lassign [$iterm getAvgXY] found sink_x sink_y
    insert_buffer -load_pins $clk_pin -buffer_cell BUFx4_ASAP7_75t_L -location [list [expr {$sink_x / double($dbu)}] \
      [expr {$sink_y / double($dbu)}]] -buffer_name port_clk_eco${eco_round}_$port_buffers \
      -net_name port_clk_eco${eco_round}_${port_buffers}_net
    set net [$iterm getNet]
    $net setSigType CLOCK
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
  }
  set input [$driver findITerm A]
  sta::worst_slack_cmd max
  set now [clk_pin_arrival $clk_pin SS]
  set delay [expr {$now - [clk_pin_arrival [get_pins "[$driver getName]/A"] SS]}]
  # The move is bounded by setup and hold: earlier by the setup slack into the register and the hold slack of the
  # paths it starts, later by the reverse. In run R55 the last round moved u_return.word_sum_i[27] 17 ps later
  # with no hold repair after it, and it missed hold by 8.1 ps at FF in sign-off.
  set wanted [dict get $port_means SS]
  set data_pins [get_pins -quiet "[$inst getName]/D [$inst getName]/SI"]
  set into [setup_slack -to $data_pins]
  set from [setup_slack -from $clk_pin]
  set hold_into [hold_slack -to $data_pins]
  set hold_from [hold_slack -from $clk_pin]
  set wanted [expr {max($wanted, $before - max(0.0, min($into, $hold_from) - 10.0))}]
  set wanted [expr {min($wanted, $before + max(0.0, min($from, $hold_into) - 10.0))}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_error [expr {abs($before - $wanted)}]
  set expected $before
  foreach source $sources {
    lassign $source candidate driver_x driver_y arrival source_root
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $port_reach || $source_root ne $root} continue
    set error [expr {abs($arrival + $delay + $port_wire_delay * $distance / $dbu - $wanted)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
      set expected [expr {$arrival + $delay + $port_wire_delay * $distance / $dbu}]
    }
  }
  set buffer_name [$driver getName]
  if {$best ne "" && $best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    set source_name [$best getName]
  } elseif {$best eq "" && $inserted} {
    # No source brings the register nearer the mean than it was before this round, so its new buffer goes again
    set new_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $original
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $new_net
    incr port_buffers -1
    set buffer_name none
    set source_name "[$original getName] (no buffer, left as it was)"
  } else {
    set source_name "[[$input getNet] getName] (kept)"
  }
  sta::worst_slack_cmd max
  puts [format "top eco: port register %s, %+.1f ps at SS and %+.1f at FF, aim %.1f ps (setup %.1f in, %.1f out, hold %.1f in, %.1f out), buffer %s on %s, expected %.1f ps at SS with its wire" \
    $inst_name {*}$errors $wanted $into $from $hold_into $hold_from $buffer_name $source_name $expected]
}
puts "top eco: $port_buffers port registers got a clock buffer of their own"

# Break data wires that are still over the slew limit into repeated stages
# On run R36 two broadcast nets, each one buffer driving a register in three slices over about 490 um, reached
# 1,405 ps of slew at SS: placement and global route had judged them on estimated wires, and upsizing the driver
# cannot mend the wire. Each such net gets buffers every 100 um from its driver towards its farthest load, first
# across to the loads' row and then along it; a load stays with the last buffer within 100 um of it.
set repeat_step 100.0
proc slew_nets {} {
  set nets {}
  foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  dict values $nets
}
test_modes free
set repeaters 0
foreach net [slew_nets] {
  set net_name [$net getName]
  set source ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set point [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    if {[$iterm isOutputSignal]} {
      set source $point
    } else {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $point]
    }
  }
  if {$source eq "" || [llength [$net getBTerms]]} {
    puts "top eco: net $net_name is over the slew limit and has no cell driver or has a port, left as it is"
    continue
  }
  while 1 {
    set far ""
    set far_distance 0
    foreach load $loads {
      lassign [lindex $load 1] lx ly
      set distance [expr {abs($lx - [lindex $source 0]) + abs($ly - [lindex $source 1])}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $load
      }
    }
    if {$far_distance <= 1.2 * $repeat_step} break
    lassign [lindex $far 1] fx fy
    lassign $source sx sy
    set step_y [expr {min(abs($fy - $sy), $repeat_step)}]
    set step_x [expr {$repeat_step - $step_y}]
    set nx [expr {$sx + ($fx > $sx ? $step_x : -$step_x)}]
    set ny [expr {$sy + ($fy > $sy ? $step_y : -$step_y)}]
    set beyond {}
    set pins {}
    foreach load $loads {
      lassign [lindex $load 1] lx ly
      if {abs($lx - $sx) + abs($ly - $sy) > $repeat_step} {
        lappend beyond $load
        lappend pins [get_pins [lindex $load 0]]
      }
    }
    incr repeaters
    insert_buffer -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R -location [list $nx $ny] \
      -buffer_name repeat_eco${eco_round}_$repeaters -net_name repeat_eco${eco_round}_${repeaters}_net
    puts [format "top eco: repeater repeat_eco%d_%d on %s at (%.1f, %.1f) um drives %d loads" $eco_round $repeaters \
      $net_name $nx $ny [llength $beyond]]
    set source [list $nx $ny]
    set loads $beyond
  }
}
test_modes held
puts "top eco: $repeaters repeaters on long data wires"

# Delay each short hold endpoint by a chain of buffers
# A BUFx2 adds about 12 ps at FF and 22 ps at SS. The chain is cut short where setup at SS would keep less than
# 10 ps. Endpoints are found on extracted wires, with scan_en free. Slack figures are in ps, the library's unit:
# until this stage read -slack_max in ns, only endpoints below 0.015 ps were found (runs R24 and R25). The margin,
# set above, covers the few ps that the reroute moves slack by; on R25's final database 313 endpoints lay under
# 10 ps and 812 under 15.
# The slices' inputs take the further margin of short_endpoints, searched again after the edits above.
puts "top eco: [dict size $slice_pins] slice input pins take $slice_margin ps more"
set short [short_endpoints]
puts "top eco: [dict size $short] endpoints under $margin ps of hold slack ([expr {$margin + $slice_margin}] ps at the slices' inputs)"
set added 0
set cut 0
dict for {name entry} $short {
  lassign $entry need slack
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts [format "top eco: %s is a port, left at %.1f ps" $name $slack]
    continue
  }
  set count [expr {int(ceil($need / 12.0))}]
  set setup [get_property $pin slack_max]
  if {$setup ne "INF" && $setup ne ""} {
    set allowed [expr {int(floor(($setup - 10.0) / 22.0))}]
    if {$allowed < $count} {
      puts [format "top eco: %s needs %d buffers, setup slack %.1f ps allows %d" $name $count $setup $allowed]
      set count [expr {max($allowed, 0)}]
      incr cut
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    incr added
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_eco${eco_round}_$added -net_name hold_eco${eco_round}_${added}_net
  }
}
puts "top eco: added $added buffers, $cut endpoints limited by setup"

# Place the new buffers
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators

# Take up every signal wire and route again on the kept global routes
# The router cannot route new nets among the old wires (it shorted hundreds of thousands of shapes in a trial), so
# every wire comes up. The global routes stay, and only the new and changed nets get new ones: rerouting the whole
# design globally had moved clock arrivals by 20 to 40 ps.
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "top eco: took up the wires of $taken nets"
global_route -end_incremental -congestion_report_file $out/top_eco_${eco_round}_congestion.rpt
detailed_route -output_drc $out/top_eco_${eco_round}_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "top eco: some nets are not routed"
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches
write_db $out/eco.odb
puts "top eco: wrote $out/eco.odb"

# Report timing after the repair
# The extraction is kept as eco.spef, from which the trim stage times the same wires without extracting again.
extract top_eco_${eco_round}_after
file copy -force $out/top_eco_${eco_round}_after.spef $out/eco.spef
worst_slacks "round $eco_round, after"
report_tns
report_check_types -max_slew -max_capacitance -violators
