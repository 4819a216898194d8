# Slice floorplan
set input $::env(OUT_DIR)/synth.v
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the banks and add up the standard cells
set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] {[sta::sta_to_db_inst $cell] getName}]]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Keep the outline frozen at the RTL freeze
# The core was sized once for 54% utilization of the rows left by the banks (run R23: 42,931 cells) and is now
# fixed, so that a later change of the synthesized area moves the utilization and not the slice or the top.
# The banks sit on the north edge, the outer two on the west and east edges, so their halos fall inside the core on
# two or three sides.
set halo 2.0
set channel 20.0
set blocked [expr {2 * ($bank_width + $halo) * ($bank_height + $halo) + 2 * ($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set core_width 165.240
set core_height 82.620
puts [format "floorplan: standard cells %.1f um2, banks and halos %.1f um2" $cell_area $blocked]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% of the free rows" $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked)}]]

# Outline with room for the pins on the south edge
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the banks in two mirrored pairs along the north edge
# Each pair faces its pins (left edge of the macro) into the channel between its two banks, where the collars and the accumulators meet them.
# Bank pins are on M4, so a bank's origin must lie on the 48 nm M4 grid, rounded down to stay inside the core.
set north [expr {floor(($margin + $core_height - $bank_height) / 0.048) * 0.048}]
set west $margin
set east [expr {$margin + $core_width}]
set bank_places [list \
  [list $west MY] \
  [list [expr {$west + $bank_width + $channel}] R0] \
  [list [expr {$east - 2 * $bank_width - $channel}] MY] \
  [list [expr {$east - $bank_width}] R0]]
foreach bank $banks place $bank_places {
  lassign $place x orientation
  place_macro -macro_name $bank -location [list $x $north] -orientation $orientation
  set box [[$block findInst $bank] getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f)" $bank $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Order the pins along the south edge as the data flows
# Symbols and their window tags enter at the west end, results leave at the east end, test pins lie between, and the clock takes the middle.
set pin_groups {
  sym_valid sym_i* sym_q* cfg_center* win_valid win_pos* win_first win_last rst_n
  bist_cmd_valid bist_cmd_write bist_cmd_compare bist_cmd_background bist_cmd_invert bist_cmd_addr* bist_clear
  test_scan_mode test_bist_mode scan_en scan_in* scan_out* bist_pass*
  acc_valid acc_pos* acc_energy* acc_sum_i* acc_sum_q*
}
set pins {}
foreach group $pin_groups {
  set found [lsort -dictionary [lmap port [get_ports $group] {get_full_name $port}]]
  if {![llength $found]} {
    error "floorplan: no port matches $group"
  }
  lappend pins {*}$found
}
set unplaced [lsearch -all -inline -not -exact [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] clk]
if {[llength $unplaced] != [llength $pins] || [lsort -dictionary -unique $pins] ne [lsort -dictionary $unplaced]} {
  error "floorplan: the pin order does not list every port once"
}
set middle [expr {[llength $pins] / 2}]
set pins [linsert $pins $middle clk]

# Spread the pins evenly on M5 tracks
set track_offset 0.012
set track_pitch 0.048
set step [expr {$core_width / [llength $pins]}]
set index 0
foreach pin $pins {
  set x [expr {$margin + ($index + 0.5) * $step}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24} -force_to_die_boundary
  incr index
}
puts "floorplan: [llength $pins] pins on the south edge, [format %.3f $step] um apart"

# Cut rows around the banks and add taps
# Outer banks touch the core edge and the channels leave 16 um of rows, so no row beside a bank is shorter than the 14 um that gets a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Give every tie its own cell
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

write_db $out/floorplan.odb
puts "floorplan: wrote $out/floorplan.odb"
