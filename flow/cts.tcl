# Clock tree and timing repair
set input $::env(OUT_DIR)/placed.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
read_sdc constraints/$level/func.sdc
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that talk to
# them. They are hung on the register tree after it is built.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend rams [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: took [llength $rams] SRAM clock pins off the tree"

# Build the register tree
# Low-threshold buffers with M5 wires keep the insertion delay near 250 ps. At the top the slices' clock pins are
# macro sinks, and the tree builder takes their insertion delay from the views.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -repair_clock_nets

# Hang each SRAM on the leaf net whose driver is nearest its clock pin
# The collar and datapath registers that talk to an SRAM sit at its pins, so the nearest leaf buffer clocks them.
# Only leaves that reach the clock port through buffers alone qualify, since an SRAM must not sit behind a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set flops 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  set driver $inst
  set ungated 0
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      set ungated 1
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} break
    set driver $next
  }
  if {$ungated} {
    lappend leaves [list $inst [$output getNet]]
  }
}
if {![llength $leaves]} {
  error "cts: found no leaf buffers of the tree"
}
set sram_buffers 0
foreach ram $rams {
  lassign $ram inst root
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[[lindex $leaf 0] findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 1]
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # Drive the SRAM's clock pin from a buffer beside it
  # Straight from a leaf 50 um away, the pin's slew reached 110 ps at TT against the limit of 60.
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
  set name "clk_sram_[incr sram_buffers]"
  insert_buffer -load_pins [get_pins "[$inst getName]/clk"] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
}

# Legalize the tree's buffers
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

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

# Delay each early branch to the ungated registers' mean arrival at SS
# The tree builder puts clock gates and slices on its macro tree and balances their pins, not the registers behind
# them, so gated branches and the slices' registers come out early. Buffers ahead of a gate's or a slice's clock
# pin close each gap, about 20 ps apiece.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set slice_insertion 0.0
if {$level eq "plhd"} {
  set file [open $::env(SLICE_DIR)/views/plhd_slice_slow.lib]
  set values [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $file]]
  close $file
  if {[llength $values] != 4} {
    error "cts: the slice's slow view gives no clock tree path"
  }
  set slice_insertion [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
  puts [format "cts: slice insertion delay %.1f ps at SS" $slice_insertion]
}
set added 0
for {set round 1} {$round <= 4} {incr round} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }
  set branches {}
  set gated {}
  foreach gate $gates {
    set pins [lmap pin [gated_registers $gate] {expr {[dict exists $arrivals $pin] ? $pin : [continue]}}]
    if {![llength $pins]} continue
    lappend gated {*}$pins
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
    lappend branches [list [$gate findITerm CLK] $mean]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "plhd_slice"} {
      set vertex [lindex [[get_pins "[$inst getName]/clk"] vertices] 0]
      set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk SS] * 1e12}]
      lappend branches [list [$inst findITerm clk] [expr {$arrival + $slice_insertion}]]
    }
  }
  set gate_pins [lmap gate $gates {string cat [string map {\\ {}} [$gate getName]] /CLK}]
  set free [lmap pin [dict keys $arrivals] {expr {$pin in $gated || $pin in $gate_pins ? [continue] : [dict get $arrivals $pin]}}]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set inserted 0
  foreach branch $branches {
    lassign $branch iterm mean
    set count [expr {int(round(($target - $mean) / 20.0))}]
    for {set index 0} {$index < $count} {incr index} {
      set name "clk_balance_[incr added]"
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
      incr inserted
    }
  }
  puts [format "cts: round %d, ungated mean %.1f ps, %d branches, %d buffers added" $round $target [llength $branches] $inserted]
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
# scan_en is left free so that hold repair also covers the shift paths, which sign-off's shift mode times, and BIST
# mode so that setup and hold repair cover the paths that only BIST uses.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [bist_mode_pin]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1 > $out/cts_latency.rpt

# Repair setup at SS, then hold at both corners
# Hold gets 15 ps of margin for the change from placement to extracted wires.
repair_design
repair_timing -setup -verbose -repair_tns 100
if {[sta::worst_slack_cmd max] < 0} {
  puts "cts: setup still fails, allowing SLVT"
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -verbose -repair_tns 100
}
repair_timing -hold -hold_margin 15 -verbose -max_buffer_percent 20
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $out/cts.odb

# Report timing after the tree
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/cts_hold_paths.rpt
report_design_area
puts "cts: wrote $out/cts.odb"
