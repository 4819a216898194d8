# Global placement and scan stitching
set input $::env(OUT_DIR)/pdn.odb
source flow/setup.tcl
read_sdc constraints/$level/func.sdc
source flow/scan.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25

# Swap in scan flops before placement sees their size
scan_swap {clk apb_pclk} {rst_n apb_presetn} $out/scopes.txt

# Place for timing and routing
# The target density leaves 10 points above the rows' utilization, so that repair and the tree find room beside the
# paths, and is at least 0.6, so that the sparse top keeps its logic together instead of spreading it over the L.
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set density [format %.2f [expr {max(0.60, double($cell_area) / $row_area + 0.10)}]]
puts "placement: rows [format %.1f [expr {100.0 * $cell_area / $row_area}]]% filled, target density $density"
global_placement -density $density -timing_driven -routability_driven

# Move a register beside the pin that it is the only load of
# The placer may leave a register anywhere on the line between two registers of a chain, since every position there
# gives the same wire length. These ports' hops are budgeted against one side's share of the cycle, so their
# registers are put at the pin; detailed placement legalizes them later.
proc place_at_pin {pin_name net x y} {
  # Follow the buffers that timing-driven placement kept, which a register beside the pin no longer needs
  set buffers {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[[$load getInst] getMaster] getName]]} break
    lappend buffers [$load getInst]
    set net [[[$load getInst] findITerm Y] getNet]
  }
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"} {
    error "placement: $pin_name drives [llength $loads] loads, expected the D pin of one register"
  }
  if {[llength $buffers]} {
    set first [[[lindex $buffers 0] findITerm A] getNet]
    $load disconnect
    $load connect $first
    foreach buffer $buffers {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts "placement: removed [llength $buffers] buffers between $pin_name and its register"
  }
  set inst [$load getInst]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  return [$inst getName]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
if {$level eq "plhd_slice"} {
  # Put the reset and centre registers one row inside the south edge, under their pins
  foreach port [get_ports {rst_n cfg_center*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    place_at_pin [$bterm getName] [$bterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + 0.27 * $dbu}]
    incr moved
  }
} else {
  # Put the top's register at each slice data pin beside the pin, outside the slice
  # Every slice port's budget assumes a register beside the pin at both levels. Run R31 left the registers ahead of
  # u_slice2's cfg_center up to 446 um away and those behind its acc outputs up to 354 um away, and the long wires
  # took the slice's share of the hop. Buffers between register and pin go, inverters move with the register.
  source flow/slice_ports.tcl
  set farthest 0.0
  dict for {name entry} [slice_pin_registers $block] {
    lassign $entry slice iterm cells
    set box [$iterm getBBox]
    set outline [$slice getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$outline yMin]} {
      set y [expr {[$outline yMin] - 2 * $dbu}]
    } elseif {[$box yMax] >= [$outline yMax]} {
      set y [expr {[$outline yMax] + 2 * $dbu}]
    } elseif {[$box xMin] <= [$outline xMin]} {
      set x [expr {[$outline xMin] - 6 * $dbu}]
    } else {
      set x [expr {[$outline xMax] + 2 * $dbu}]
    }
    set register [$block findInst $name]
    lassign [[$register findITerm CLK] getAvgXY] found old_x old_y
    set farthest [expr {max($farthest, (abs($old_x - $x) + abs($old_y - $y)) / double($dbu))}]
    foreach cell $cells {
      if {[string match BUF* [[$cell getMaster] getName]]} {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        foreach other [$output getITerms] {
          $other disconnect
          $other connect $input
        }
        odb::dbNet_destroy $output
      } else {
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
      }
    }
    $register setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved
  }
  puts [format "placement: the farthest slice pin register moved %.1f um" $farthest]
}
puts "placement: moved $moved registers beside their pins"

# Stitch the slice's chains in placement order
if {$level eq "plhd_slice"} {
  set lengths [scan_stitch 4 0 [scan_units $out/scopes.txt] $out/scan_chains.txt]
}

# Stitch the top's own chains, and give the slice chains what they cannot take
# The top's own chains may be no longer than the shortest slice chain, and the top's flops beyond four such chains
# go ahead of the slice chains.
if {$level eq "plhd"} {
  set slice_lengths {}
  set file [open $::env(SLICE_DIR)/scan_chains.txt]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain"} {
      lappend slice_lengths [lindex $line 4]
    }
  }
  close $file
  set limit [tcl::mathfunc::min {*}$slice_lengths]
  set units [scan_units $out/scopes.txt]
  set flops [llength [concat {*}$units]]
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {[sta::sta_to_db_inst $cell] getName}]]
  lassign [scan_share_with_slices $units [expr {$flops - 4 * $limit + 4}] $slices] units shared
  set lengths [scan_stitch 4 16 $units $out/scan_chains.txt]
  set file [open $out/scan_chains.txt a]
  puts $file "# A block line gives a chain through a slice: its scan input and output at the top, the slice instance, the"
  puts $file "# chain's number in the slice's own description, and the whole length. Element lines for top flops ahead of"
  puts $file "# the slice follow it as above, and the last gives the slice, whose own description then holds, with its"
  puts $file "# instance names after the slice's name and its complements taken again where this line gives 1."
  set port 0
  foreach slice $slices {
    foreach chain {0 1 2 3} {
      scan_stitch_block $port $slice $chain [lindex $shared $port] [lindex $slice_lengths $chain] $file
      incr port
    }
  }
  close $file
  puts "scan: [llength [concat {*}[concat {*}$shared]]] top flops go ahead of the slice chains, own chains at most $limit"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: own chains within %.1f%% of the longest" [expr {100.0 * ($longest - $shortest) / $longest}]]
global_connect

write_db $out/global.odb
puts "placement: wrote $out/global.odb"
