# Top clock tree corrections
set input $::env(OUT_DIR)/cts.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
unset_case_analysis [get_ports scan_en]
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
# Registers that take a symbol input or drive an estimate or report output are held to the port skew limit. They
# are found by walking the netlist from each port through logic to the first registers.
proc port_registers {ports direction} {
  set found {}
  set nets [lmap port $ports {$port getNet}]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]} {
          if {[$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
set inputs [lmap port [$block getBTerms] {expr {[string match sym_* [$port getName]] ? $port : [continue]}}]
set outputs [lmap port [$block getBTerms] {expr {[string match est_* [$port getName]] || [string match rpt_* [$port getName]] ? $port : [continue]}}]
set ports [dict merge [port_registers $inputs out] [port_registers $outputs in]]
puts "top clock tree: [dict size $ports] port registers"

# Return the leaf within reach whose arrival is nearest the wanted one
proc best_leaf {x y wanted reach current} {
  global leaves
  set best ""
  set best_error 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y arrival count
    if {$name eq $current || $count >= 20} continue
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
# port registers on late leaves missed the port skew limit by 60 ps. A far sink goes to the leaf within 40 um
# whose arrival is nearest its own leaf's, and a port register more than 20 ps from the mean to the leaf within
# 80 um whose arrival is nearest the mean.
set reach_far [expr {40 * $dbu}]
set reach_port [expr {80 * $dbu}]
set moved_far 0
set moved_port 0
dict for {name leaf} $leaves {
  lassign $leaf net leaf_x leaf_y arrival count
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
    lassign [$iterm getAvgXY] found x y
    set new ""
    if {[dict exists $ports $inst_name] && [dict exists $arrivals $inst_name/CLK] &&
        abs([dict get $arrivals $inst_name/CLK] - $target) > 20} {
      set new [best_leaf $x $y $target $reach_port $name]
      if {$new ne "" && abs([lindex [dict get $leaves $new] 3] - $target) >= abs([dict get $arrivals $inst_name/CLK] - $target)} {
        set new ""
      }
      if {$new ne ""} {
        incr moved_port
      }
    } elseif {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_far} {
      set new [best_leaf $x $y $arrival $reach_far $name]
      if {$new ne ""} {
        incr moved_far
      }
    }
    if {$new eq ""} continue
    $iterm disconnect
    $iterm connect [lindex [dict get $leaves $new] 0]
    dict set leaves $new [lreplace [dict get $leaves $new] 4 4 [expr {[lindex [dict get $leaves $new] 4] + 1}]]
  }
}
puts "top clock tree: moved $moved_far far sinks and $moved_port port registers"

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
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_db $out/cts.odb
puts "top clock tree: wrote $out/cts.odb"
