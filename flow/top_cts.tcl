# Top clock tree corrections
set input $::env(OUT_DIR)/cts.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [bist_mode_pin]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the leaves of the ungated register tree
# The tree builder names them clknet_leaf_N_clk_regs. Each leaf's arrival is the mean of its registers' at SS.
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  set times [lmap iterm $sinks {
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
    expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}
  }]
  if {![llength $times]} continue
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $sinks]]
}
if {![dict size $leaves]} {
  error "top clock tree: found no leaves of the register tree"
}
set values [dict values $arrivals]
set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "top clock tree: %d register leaves, register mean %.1f ps at SS" [dict size $leaves] $target]
report_worst_slack -max
report_worst_slack -min

# Find the port registers
source flow/port_registers.tcl
set ports [top_port_registers $block]
puts "top clock tree: [dict size $ports] port registers"

# Aim the early registers ahead of the slices' inputs at the slice's register mean
# Data from a top register clocked 45 to 171 ps before u_slice1's registers reached its sym_i pins up to 40.8 ps
# before the slice's mean clock at SS (flat timing of run R31), against the 20 ps that the slice holds for. The
# slice's registers sit a fixed time after its clock pin, measured on the slice's own database. Only registers more
# than 20 ps early are aimed: aiming all 449 registers at the slices' pins, late ones and those behind the outputs
# too, gave 71 leaves of their own and left 176 of them over 40 ps late in a trial on R31's grid, and that tree
# stage ended at -100.1 ps of estimated setup against R31's -60.6.
set file [open $::env(SLICE_DIR)/clock_arrival_SS.txt]
set slice_latency [string trim [read $file]]
close $file
if {![string is double -strict $slice_latency] || $slice_latency <= 0} {
  error "top clock tree: no slice clock arrival in $::env(SLICE_DIR)/clock_arrival_SS.txt"
}
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk SS]} {
    error "top clock tree: no clk arrival at [get_full_name $pin]"
  }
  expr {[dict get $found clk SS] * 1e12}
}
source flow/slice_ports.tcl
set wanted [dict map {name flag} $ports {set target}]
set slice_means {}
set slice_registers 0
dict for {name entry} [slice_pin_registers $block] {
  set name [string map {\\ {}} $name]
  lassign $entry slice iterm
  if {[dict exists $wanted $name] || ![$iterm isInputSignal] || ![dict exists $arrivals $name/CLK]} continue
  incr slice_registers
  set slice [$slice getName]
  if {![dict exists $slice_means $slice]} {
    dict set slice_means $slice [expr {[pin_arrival [get_pins $slice/clk]] + $slice_latency}]
    puts [format "top clock tree: %s registers at %.1f ps at SS" $slice [dict get $slice_means $slice]]
  }
  if {[dict get $slice_means $slice] - [dict get $arrivals $name/CLK] > 20} {
    dict set wanted $name [dict get $slice_means $slice]
  }
}
puts "top clock tree: [expr {[dict size $wanted] - [dict size $ports]}] of $slice_registers registers ahead of the slices' inputs more than 20 ps early"

# Tell a register from a clock gate or latch by its cell
proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Return the leaf within reach whose arrival is nearest the wanted one
proc best_leaf {x y wanted reach current limit} {
  global leaves
  set best ""
  set best_error 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y arrival count
    if {$name eq $current || $count >= $limit} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set error [expr {abs($arrival - $wanted)}]
    if {$best eq "" || $error < $best_error} {
      set best $name
      set best_error $error
    }
  }
  return $best
}

# Move far sinks and skewed port registers to better leaves
# A leaf whose sinks lie up to 90 um from its driver gave 98 ps of clock slew at TT against the limit of 60, and
# port registers on late leaves missed the port skew limit by 60 ps. A far register goes to the leaf within 40 um
# with fewer than 40 sinks whose arrival is nearest its own leaf's, and a port register more than 20 ps from the
# mean to the leaf within 80 um with fewer than 20 sinks whose arrival is nearest the mean. Only registers move: a
# clock gate carries its whole branch, so a far gate keeps its leaf and the leaf gets a stronger driver below. With
# a limit of 20 sinks for far registers too, run R26 moved none of the four that broke clock slew. A register at a
# slice's pin looks for its slice's register mean within 40 um only, since 439 of them moved up to 80 um made 67
# leaves far (trial on R31's tree); the rest get leaves of their own below.
set reach_far [expr {40 * $dbu}]
set reach_port [expr {80 * $dbu}]
set moved_far 0
set moved_port 0
set moved {}
dict for {name leaf} $leaves {
  lassign $leaf net leaf_x leaf_y arrival count
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![is_register [$iterm getInst]]} continue
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[dict exists $moved $inst_name]} continue
    lassign [$iterm getAvgXY] found x y
    set new ""
    if {[dict exists $wanted $inst_name] && [dict exists $arrivals $inst_name/CLK] &&
        abs([dict get $arrivals $inst_name/CLK] - [dict get $wanted $inst_name]) > 20} {
      set aim [dict get $wanted $inst_name]
      set reach [expr {[dict exists $ports $inst_name] ? $reach_port : $reach_far}]
      set new [best_leaf $x $y $aim $reach $name 20]
      if {$new ne "" && abs([lindex [dict get $leaves $new] 3] - $aim) >= abs([dict get $arrivals $inst_name/CLK] - $aim)} {
        set new ""
      }
      if {$new ne ""} {
        incr moved_port
      }
    } elseif {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_far} {
      set new [best_leaf $x $y $arrival $reach_far $name 40]
      if {$new ne ""} {
        incr moved_far
      }
    }
    if {$new eq ""} continue
    $iterm disconnect
    $iterm connect [lindex [dict get $leaves $new] 0]
    dict set moved $inst_name 1
    dict set leaves $new [lreplace [dict get $leaves $new] 4 4 [expr {[lindex [dict get $leaves $new] 4] + 1}]]
  }
}
puts "top clock tree: moved $moved_far far sinks and $moved_port port registers"

# Give a leaf that keeps a far sink a BUFx16f driver
# Such a sink is a register with no leaf within reach, or a clock gate. The stronger driver leaves only the wire's
# share of the slew (run R26: 38 ps at a BUFx8 driver, 65.5 ps at TT at a register 62 um from it).
set strengthened 0
dict for {name leaf} $leaves {
  lassign $leaf net leaf_x leaf_y arrival count
  set far ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_far} {
      set far [string map {\\ {}} [[$iterm getInst] getName]]
      break
    }
  }
  if {$far eq ""} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([RLS]+)$} $master found vt] || $master eq "BUFx16f_ASAP7_75t_$vt"} {
    puts "top clock tree: $name keeps far sink $far with driver $master"
    continue
  }
  replace_cell [get_cells [string map {\\ {}} [$driver getName]]] BUFx16f_ASAP7_75t_$vt
  puts "top clock tree: [$driver getName] from $master to BUFx16f_ASAP7_75t_$vt for far sink $far"
  incr strengthened
}
puts "top clock tree: $strengthened leaf drivers strengthened for far sinks"

# Read clock arrivals at SS
set reach_source [expr {100 * $dbu}]
proc clock_sink_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  return $arrivals
}
proc net_arrival {net} {
  set times {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend times [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }
  expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}
}
# List the clock nets that may drive a moved pin, with their drivers' places and their sinks' mean arrival
proc tree_nets {pattern} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {![regexp $pattern [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set arrival [net_arrival $net]
    if {$arrival eq ""} continue
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $net $x $y $arrival]
  }
  return $found
}

# Return the listed net within reach whose arrival is nearest the wanted one
proc best_source {sources x y wanted reach} {
  set best ""
  set best_error 0
  foreach source $sources {
    lassign $source net driver_x driver_y arrival
    if {[dict exists $::removed_nets $net]} continue
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set error [expr {abs($arrival - $wanted)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Remove the buffers left driving nothing, back to the tree
set removed_nets {}
proc remove_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    puts "top clock tree: removed unloaded [$driver getName]"
    dict set ::removed_nets $net 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
# Return the register clock pins that a clock gate's output reaches through buffers
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $found
}

# Clock late gated branches of port registers from earlier nets
# The tree stage delays early gated branches but cannot speed up late ones: the report outputs' 64 registers sat
# behind their gate 43 ps after the register mean in run R21. Such a gate's clock pin moves to the ungated net
# within 100 um whose sinks arrive earlier by the branch's lateness, and the delay buffers left driving nothing go.
# Only gates with port registers behind them move, since the other late branches are late together and moving
# them after the hold repair cost 57 ps of setup in a trial on the R21 tree.
estimate_parasitics -placement
set arrivals [clock_sink_arrivals]
set sources [tree_nets {^clknet_(leaf_)?[0-9_f]+clk(_regs)?$}]
set moved_gate 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [gated_registers $inst]
  if {![llength [lmap pin $pins {expr {[dict exists $ports [file dirname $pin]] ? 1 : [continue]}}]]} continue
  set times [lmap pin $pins {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
  if {![llength $times]} continue
  set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
  if {$late <= 20} continue
  set iterm [$inst findITerm CLK]
  set current [pin_arrival [get_pins "[$inst getName]/CLK"]]
  lassign [$iterm getAvgXY] found x y
  set source [best_source $sources $x $y [expr {$current - $late}] $reach_source]
  if {$source eq ""} continue
  set earlier [expr {$current - [net_arrival $source]}]
  if {$earlier <= 5} continue
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
  remove_unloaded $old
  incr moved_gate
  puts [format "top clock tree: gate %s, %d registers %.1f ps late, clock moved to %s, %.1f ps earlier" [$inst getName] \
    [llength $times] $late [$source getName] $earlier]
}
puts "top clock tree: moved $moved_gate gates"

# Give the port registers still off the mean, and the registers still far from their leaf, a leaf of their own
# The chains' first and last registers near the slices sat up to 70 ps off the register mean in run R21, with no
# better leaf within reach. Each ungated leaf's group of such registers gets a new buffer, driven from the
# register tree's net within 100 um whose sinks arrive nearest the mean less the buffer's delay. A second pass
# moves each new buffer's input once its own delay is known. A register more than 50 um from its leaf's driver
# after the moves above gets the same, aimed at its own leaf's arrival so that its timing stays: a BUFx16f leaf
# left u_broadcast.stage1_slice[91] 80 um from its driver, at 86.7 ps of clock slew at TT against 60 (run R31).
estimate_parasitics -placement
set arrivals [clock_sink_arrivals]
set sources [tree_nets {^clknet_(leaf_)?[0-9_f]+clk_regs$}]
set reach_own [expr {50 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {![is_register $inst] || ![dict exists $arrivals $inst_name/CLK]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match clknet_*_clk_regs [[$iterm getNet] getName]]} continue
  if {[dict exists $wanted $inst_name] && abs([dict get $arrivals $inst_name/CLK] - [dict get $wanted $inst_name]) > 20} {
    dict lappend groups [list [[$iterm getNet] getName] port [dict get $wanted $inst_name]] $iterm
    continue
  }
  # Keep a far port register on its leaf
  # Own leaves hung on the register tree's nets left six far registers of the symbol input 40 to 85 ps after the
  # register mean (first start of run R33), beyond the port skew limit, while far port registers on BUFx16f leaves
  # passed sign-off's clock slew in run R31.
  if {[dict exists $ports $inst_name]} continue
  set driver [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($driver_x - $x) + abs($driver_y - $y) > $reach_own} {
    dict lappend groups [list [[$iterm getNet] getName] far] $iterm
  }
}
set port_leaves {}
dict for {key iterms} $groups {
  lassign $key leaf_name kind aim
  set x 0
  set y 0
  set mean 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
    set mean [expr {$mean + [dict get $arrivals "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"] / [llength $iterms]}]
  }
  set leaf_wanted [expr {$kind eq "port" ? $aim : $mean}]
  set source [best_source $sources $x $y [expr {$leaf_wanted - 30.0}] $reach_source]
  if {$source eq ""} {
    puts "top clock tree: no source within reach for the $kind registers on $leaf_name"
    continue
  }
  set name "clk_port_leaf_[expr {[llength $port_leaves] + 1}]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/CLK"}]
  lappend port_leaves [list $inst $x $y $pins $leaf_wanted]
  puts "top clock tree: [llength $pins] $kind registers from $leaf_name to $name on [$source getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement
set sources [tree_nets {^clknet_(leaf_)?[0-9_f]+clk_regs$}]
foreach leaf $port_leaves {
  lassign $leaf inst x y pins aim
  set input [[$inst findITerm A] getNet]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins]}]
  set delay [expr {$mean - [net_arrival $input]}]
  set source [best_source $sources $x $y [expr {$aim - $delay}] $reach_source]
  if {$source ne "" && $source ne $input &&
      abs([net_arrival $source] + $delay - $aim) < abs($mean - $aim)} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $source
    puts [format "top clock tree: %s at %.1f ps, buffer %.1f ps, input moved to %s" [$inst getName] $mean $delay [$source getName]]
  } else {
    puts [format "top clock tree: %s at %.1f ps, buffer %.1f ps, input kept" [$inst getName] $mean $delay]
  }
}

# Feed the own leaves still late from earlier register tree nets through a tap buffer
# At the east end of the bottom leg the whole local subtree arrives late, and in run R44 two own leaves stayed 65 to
# 78 ps after the register mean with no earlier source within 100 um of their drivers: the near_sum registers
# that begin and end scan chains there missed the port skew limit at sign-off by up to 46 ps. Earlier nets of
# the register tree pass 80 to 160 um away. Hung straight on such a net, an own leaf gained little (the long wire
# loads a level-5 net whose slew is already 90 to 150 ps at SS). A BUFx12f tap at the net's nearest pin, driving
# the own leaf moved halfway towards it, brought the leaves to within 11 to 25 ps of the mean on placement
# estimates (trial on R44's tree). The wire is what makes such a move hard to guess, so each choice is timed:
# every net of the register tree whose nearest pin lies within 160 um and arrives 20 to 200 ps before the aim is
# tried with the leaf as BUFx8 or BUFx12f, at its place or halfway, the parasitics are estimated again, and the
# choice that brings the leaf's registers nearest the aim is kept if it beats the leaf as it is and keeps the
# clock pins' slew within 50 ps at SS (60 ps is the limit at TT).
proc register_tree_nets {} {
  global block
  set found {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
proc pins_mean {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {pin_arrival $pin}]] / [llength $pins]}
}
proc pins_slew {pins} {
  tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max_rise}]
}
set reach_tap [expr {160 * $dbu}]
set tap_slew_limit 50.0
set tapped 0
foreach leaf $port_leaves {
  lassign $leaf inst x y pins aim
  estimate_parasitics -placement
  set mean [pins_mean $pins]
  if {$mean - $aim <= 20} continue
  set leaf_net [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  set location [$inst getLocation]
  set master [$inst getMaster]
  lassign [[$inst findITerm Y] getAvgXY] found leaf_x leaf_y
  set candidates {}
  dict for {name net} [register_tree_nets] {
    if {[regexp {^(clk_balance|clk_sram|clk_port_)} $name] || $net eq $leaf_net} continue
    set nearest ""
    set distance 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set here [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
      if {$nearest eq "" || $here < $distance} {
        set nearest $iterm
        set distance $here
      }
    }
    if {$nearest eq "" || $distance > $reach_tap} continue
    set arrival [pin_arrival [get_pins "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"]]
    if {$arrival < $aim - 200 || $arrival > $aim - 20} continue
    lassign [$nearest getAvgXY] found pin_x pin_y
    lappend candidates [list $net $pin_x $pin_y $distance]
  }

  # Try the eight nearest sources only
  # Each choice costs a timing update of the whole top, about 12 s, and a leaf in the middle of the top has up to
  # 90 sources within reach (run R49, where one leaf took 70 minutes).
  set candidates [lrange [lsort -real -index 3 $candidates] 0 7]
  set best ""
  set best_error [expr {$mean - $aim}]
  set name "clk_port_tap_[expr {$tapped + 1}]"
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  foreach candidate $candidates {
    lassign $candidate net pin_x pin_y
    $tap setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $tap_net
    foreach cell {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      foreach share {0.0 0.5} {
        $inst setLocation [expr {int($x + $share * ($pin_x - $x))}] [expr {int($y + $share * ($pin_y - $y))}]
        estimate_parasitics -placement
        set error [expr {[pins_mean $pins] - $aim}]
        set slew [pins_slew $pins]
        if {$slew <= $tap_slew_limit && abs($error) < abs($best_error)} {
          set best [list $net $pin_x $pin_y $cell $share]
          set best_error $error
        }
      }
    }
    [$tap findITerm A] disconnect
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  $inst swapMaster $master
  $inst setLocation {*}$location
  if {$best eq ""} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    puts [format "top clock tree: %s at %+.1f ps from its aim, no tap among %d nets" [$inst getName] [expr {$mean - $aim}] \
      [llength $candidates]]
    continue
  }
  lassign $best net pin_x pin_y cell share
  $tap setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $tap_net
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setLocation [expr {int($x + $share * ($pin_x - $x))}] [expr {int($y + $share * ($pin_y - $y))}]
  remove_unloaded $input
  incr tapped
  puts [format "top clock tree: %s from %+.1f to %+.1f ps of its aim, tapped from %s by %s, leaf %s at %.1f of the way" \
    [$inst getName] [expr {$mean - $aim}] $best_error [$net getName] $name $cell $share]
}
puts "top clock tree: tapped $tapped late own leaves"
estimate_parasitics -placement

# Clock the lockup latches ahead of the slices from the slices' own clock nets
# Such a latch opens on the falling edge, and in function its path to the slice's scan input is timed over half a
# period. On a register leaf 190 ps after the register mean it missed setup by 63 ps at global route. The net at
# the slice's clock pin arrives about 300 ps before the register mean, which an early latch can take, since it
# holds its data from the falling edge until the rising edge after that of the flop ahead of it.
set moved_latch 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_slice_* [$inst getName]]} continue
  set slice ""
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 4 && $slice eq "" && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "plhd_slice"} {
          set slice $load
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {$slice eq ""} {
    error "top clock tree: [$inst getName] reaches no slice"
  }
  set iterm [$inst findITerm CLK]
  set current [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [[$slice findITerm clk] getNet]
  incr moved_latch
  puts "top clock tree: [$inst getName] from $current to the clock net of [$slice getName]"
}
puts "top clock tree: moved $moved_latch lockup latches"

# Repair hold again on the changed tree
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing -hold -hold_margin 15 -verbose -max_buffer_percent 20
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report port register arrivals
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set worst 0
set over 0
dict for {inst_name flag} $ports {
  if {![dict exists $arrivals $inst_name/CLK]} continue
  set error [expr {abs([dict get $arrivals $inst_name/CLK] - $mean)}]
  set worst [expr {max($worst, $error)}]
  if {$error > 40} {
    incr over
    puts [format "top clock tree: port register %s at %.1f ps" $inst_name [dict get $arrivals $inst_name/CLK]]
  }
}
puts [format "top clock tree: register mean %.1f ps, port registers within %.1f ps of it at SS, %d over 40 ps" $mean $worst $over]
set worst 0
set over 0
dict for {inst_name aim} $wanted {
  if {[dict exists $ports $inst_name] || ![dict exists $arrivals $inst_name/CLK]} continue
  set error [expr {[dict get $arrivals $inst_name/CLK] - $aim}]
  set worst [expr {max($worst, abs($error))}]
  if {abs($error) > 40} {
    incr over
    puts [format "top clock tree: slice pin register %s at %.1f ps, %+.1f ps from its slice" $inst_name \
      [dict get $arrivals $inst_name/CLK] $error]
  }
}
puts [format "top clock tree: registers at the slices' pins within %.1f ps of their slice's register mean at SS, %d over 40 ps" $worst $over]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $out/cts.odb
puts "top clock tree: wrote $out/cts.odb"
