# Timing ECO on the routed database
set input $::env(OUT_DIR)/routed.odb
set ::env(CORNERS) "SS FF"
source flow/setup.tcl
set block [ord::get_db_block]

# Hold scan_en as in function or free it for hold repair
# With scan_en free, hold repair also covers the shift paths, which sign-off's shift mode times; setup keeps scan_en
# at 0.
set test_pins [list [get_ports scan_en]]
set test_values {0}
proc test_modes {state} {
  global test_pins test_values
  foreach pin $test_pins value $test_values {
    if {$state eq "free"} {
      unset_case_analysis $pin
    } else {
      set_case_analysis $value $pin
    }
  }
}
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach name {SS FF} {
  read_spef -corner $name $out/eco_before.spef
}

# Read the constraints on the extracted wires
# The port delays count from the register whose clock arrival is nearest the mean, and the constraints choose that
# register when they are read, as sign-off does after its extraction. Read before the wires, they chose it on
# unwired timing, and the slack at the ports was then in another frame than sign-off's (run R40: the ECO read hold
# -8.9 ps where the same database timed with the constraints read after the wires gave +8.1 ps).
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
foreach name {SS FF} {
  read_spef -corner $name $out/eco_before.spef
}
# BIST mode stays free throughout, so that setup and hold repair cover the collars' test paths and the BIST
# controller, which sign-off's bist mode times at the core clock.
unset_case_analysis [bist_mode_pin]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
test_modes free
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
test_modes held
puts [format "eco: routed setup WNS %.1f ps, hold WNS %.1f ps with the test modes free" $setup $hold]
report_tns

# Take surplus hold buffers off the input ports' paths
# The tree stage's hold repair, on placement estimates with 15 ps of margin, gave each slice input a chain of four to
# seven BUFx2 hold buffers. On the routed slice of run R38, timed on its extracted wires, the inputs kept 22.5 to
# 30.8 ps of hold slack over the -30 ps input hold, while flat timing of R38 found the slice taking up to 285.0 ps of
# its 282 ps share at three inputs (a BUFx2 took about 28 ps at SS and 11.3 to 12.2 ps at FF there). Each input's
# chain gives up as many hold buffers as its hold slack pays for above the margin, at 12.5 ps a buffer. The slack is
# the worst over both corners and every path into the chain's last loads, with the test modes free. The hold repair
# after the reroute puts a buffer back wherever the new wires leave an endpoint short.
set hold_buffer_delay 12.5
set input_hold_margin 10.0
test_modes free
set surplus {}
foreach port [get_ports -filter "direction == input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set holds {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]]} {
      lappend holds [$inst getName]
    }
    set net [[$inst findITerm Y] getNet]
  }
  if {![llength $holds]} continue
  set slack ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin_slack [get_property $pin slack_min]
    if {$pin_slack eq "" || $pin_slack eq "INF"} continue
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} {
    error "eco: no hold slack at the end of [get_full_name $port]'s buffer chain"
  }
  set count [expr {min([llength $holds], max(0, int(floor(($slack - $input_hold_margin) / $hold_buffer_delay))))}]
  if {!$count} continue
  lappend surplus {*}[lrange $holds 0 [expr {$count - 1}]]
  puts [format "eco: %s, hold slack %.1f ps through %d hold buffers, takes %d off" [get_full_name $port] $slack \
    [llength $holds] $count]
}
test_modes held
# remove_buffers with no instance named takes every buffer out, the clock tree's too, so it runs only on a list, and
# the instance count must fall by exactly its length.
if {[llength $surplus]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$surplus
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $surplus]} {
    error "eco: remove_buffers took out $removed instances, not the [llength $surplus] named"
  }
}
puts "eco: took [llength $surplus] surplus hold buffers off the input ports' paths"

# Stop here when the routed database meets timing and no buffer came out
if {$setup >= 0 && $hold >= 0 && ![llength $surplus]} {
  puts "eco: nothing to repair"
  file copy -force $out/routed.odb $out/eco.odb
  file mtime $out/eco.odb [clock seconds]
  puts "eco: wrote $out/eco.odb, a copy of the routed database"
  exit
}

# Take up every signal wire and route globally again
# Repair on a database read from disk finds no global routes and stops (RSZ-0074), and rerouting only the touched
# nets left the router with broken connections on untouched ones, so the whole database is routed again. This costs
# as much as the first route. Fill cells leave no room for new buffers, so they come out and go back after routing.
remove_fillers
set taken 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr taken
}
puts "eco: took up the wires of $taken nets"
set_global_routing_layer_adjustment M2-M3 0.35
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Repair setup with scan_en at 0, then hold with it free
# The SRAM inputs get 25 ps of extra hold margin, since the global route's estimate read a bank input 17 ps better
# than extraction. A margin of 25 ps on every endpoint asked for more buffers than the 5% that the stage allows.
set_clock_uncertainty -hold 33 [get_pins -quiet *u_ram/clk]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
global_route -start_incremental
repair_timing -setup -verbose -repair_tns 100
test_modes free
repair_timing -hold -hold_margin 10 -verbose -max_buffer_percent 5
test_modes held
detailed_placement
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
check_placement -verbose

# Route and fill again
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
filler_placement {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches
write_db $out/eco.odb
puts "eco: wrote $out/eco.odb"

# Report timing after the repair
# The port delays still count from the register that the constraints chose before the repair, so slack at the ports
# may differ from sign-off's here; the finish stage reads the constraints again on the final wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_after.spef
foreach name {SS FF} {
  read_spef -corner $name $out/eco_after.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
test_modes free
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup WNS %.1f ps, hold WNS %.1f ps with the test modes free, after the repair" $setup $hold]
test_modes held
report_tns
