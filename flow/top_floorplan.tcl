# Top floorplan
set input $::env(OUT_DIR)/synth.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Find the slices and the history macros
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == plhd_slice" *] {[sta::sta_to_db_inst $cell] getName}]]
set history [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {[sta::sta_to_db_inst $cell] getName}]]
if {[llength $slices] != 4 || [llength $history] != 4} {
  error "floorplan: expected 4 slices and 4 history macros, found [llength $slices] and [llength $history]"
}
set slice_master [[ord::get_db] findMaster plhd_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set macro_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# Lay out the L from the slice size
# Slices 0 to 2 stand in a row above the spine, slice 3 sits in the north-west above the top's own logic, and the
# LDPC decoder takes the north-east corner above the row. Slices step by whole multiples of 0.432 um, the common
# pitch of the sites and of the M5 tracks that their pins stand on, which leaves channels of 10.8 to 11.2 um, under
# the 12 um limit. The spine is 27 um high, room for about 1,300 east-west tracks on M2, M4 and M6 against some
# 600 nets of the broadcast, return, BIST and scan pipelines.
set margin 2.16
set grid 0.432
set step [expr {ceil(($slice_width + 10.8) / $grid) * $grid}]
set channel [expr {$step - $slice_width}]
set spine 27.0
set row_bottom [expr {$margin + $spine}]
set row_top [expr {$row_bottom + $slice_height}]
# The small allowance keeps a width that is already a whole number of steps from growing by one, which left a 54 nm
# sliver east of slice 2 and a power channel that the grid builder could not repair.
set die_width [expr {ceil((2 * $margin + 3 * $step + $slice_width) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil(($spine + 2 * $slice_height + $channel) / 0.54 - 1e-6) * 0.54 + 2 * $margin}]
set ldpc [list [expr {$margin + $step}] [expr {$row_top + $channel}] $die_width $die_height]
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, channels %.3f um" $die_width $die_height $slice_width $slice_height $channel]
puts [format "floorplan: LDPC keep-out (%.3f, %.3f) to (%.3f, %.3f)" {*}$ldpc]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices, ports south
set slice_places {}
for {set index 0} {$index < 3} {incr index} {
  lappend slice_places [list [expr {$margin + ($index + 1) * $step}] $row_bottom]
}
lappend slice_places [list $margin [expr {$row_top + $channel}]]
foreach slice $slices place $slice_places {
  place_macro -macro_name $slice -location $place -orientation R0
  [$block findInst $slice] setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f)" $slice {*}$place]
}

# Place the history macros under slice 3 in two mirrored pairs
# Each pair faces its pins into a 20 um channel. The west pair touches the core's west edge and the east pair ends
# at the column's east edge, so no row beside a macro is cut short.
set pair_width [expr {2 * $macro_width + 20.0}]
set macro_bottom [expr {floor(($row_top - $macro_height) / 0.048) * 0.048}]
set column_east [expr {$margin + $slice_width}]
set macro_places [list \
  [list $margin MY] \
  [list [expr {$margin + $macro_width + 20.0}] R0] \
  [list [expr {$column_east - $pair_width}] MY] \
  [list [expr {$column_east - $macro_width}] R0]]
foreach macro $history place $macro_places {
  lassign $place x orientation
  place_macro -macro_name $macro -location [list $x $macro_bottom] -orientation $orientation
  puts [format "floorplan: %s %s at (%.3f, %.3f)" $macro $orientation $x $macro_bottom]
}

# Keep the LDPC corner clear of cells, wires and power
set ldpc_dbu [lmap value $ldpc {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$ldpc_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    odb::dbObstruction_create $block $layer {*}$ldpc_dbu
  }
}

# Cut rows under the slices, their channels and the LDPC corner
# Rows are also dropped where less than 14 um would remain, since such a row gets no tap.
set keep_out [list $ldpc]
foreach place $slice_places {
  lassign $place x y
  lappend keep_out [list [expr {$x - $channel / 2}] [expr {$y - 1.0}] [expr {$x + $slice_width + $channel / 2}] [expr {$y + $slice_height + 1.0}]]
}
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set spans [list [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]]
  foreach area $keep_out {
    lassign $area x1 y1 x2 y2
    if {$top <= $y1 || $bottom >= $y2} {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span left right
      if {$left < $x1} {
        lappend cut [list $left [expr {min($right, $x1)}]]
      }
      if {$right > $x2} {
        lappend cut [list [expr {max($left, $x2)}] $right]
      }
    }
    set spans $cut
  }
  set site [$row getSite]
  set site_width [expr {[$site getWidth] / double($dbu)}]
  set orientation [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  foreach span $spans {
    lassign $span left right
    set first [expr {ceil(($left - $margin) / $site_width - 1e-6)}]
    set sites [expr {int(floor(($right - $margin) / $site_width + 1e-6) - $first)}]
    if {$sites * $site_width < 14.0} {
      continue
    }
    odb::dbRow_create $block ${name}_$row_count $site [expr {round(($margin + $first * $site_width) * $dbu)}] \
      [expr {round($bottom * $dbu)}] $orientation HORIZONTAL $sites [$site getWidth]
    incr row_count
  }
}
puts "floorplan: $row_count row segments"

# Put the symbols on the west edge and the rest on the south edge
# The symbol pins lie on the west edge below the history macros, beside the input register. On the south edge the
# APB, TAP, estimate, report and the top's own scan pins lie under the west column, and the scan pins of each slice
# in the row lie under that slice.
set west_pins [concat clk rst_n sym_tvalid [lmap port [get_ports sym_tdata*] {get_full_name $port}]]
set west_pins [lsort -dictionary $west_pins]
set west_step [expr {($macro_bottom - 2 * $margin) / ([llength $west_pins] + 1)}]
set index 1
foreach pin [linsert [lsearch -all -inline -not -exact $west_pins clk] [expr {[llength $west_pins] / 2}] clk] {
  set y [expr {$margin + $index * $west_step}]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $pin -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  incr index
}

# Return the ports that match each pattern, in the patterns' order
proc ordered_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $ports]} {
      error "floorplan: no port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

# Spread pins evenly on M5 tracks along the south edge between two x positions
proc place_south {pins left right} {
  set step [expr {($right - $left) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set x [expr {$left + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $pin -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
}

set west_south [ordered_ports {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
  tap_tck tap_trst_n tap_tms tap_tdi tap_tdo est_tvalid est_tdata* rpt_tvalid rpt_tdata* scan_en}]
foreach chain {12 13 14 15 16 17 18 19} {
  lappend west_south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_south $west_south $margin [expr {$margin + $slice_width}]
for {set index 0} {$index < 3} {incr index} {
  set pins {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  lassign [lindex $slice_places $index] x
  place_south $pins [expr {$x + $slice_width / 2 - 10.0}] [expr {$x + $slice_width / 2 + 10.0}]
}
set placed [expr {[llength $west_pins] + [llength $west_south] + 24}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: placed $placed pins of [llength [get_ports *]]"
}

# Add taps, with halos around the history macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Give every tie its own cell
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "floorplan: top cells %.1f um2 on %.1f um2 of rows, %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

write_db $out/floorplan.odb
puts "floorplan: wrote $out/floorplan.odb"
