# Top power grid
set input $::env(OUT_DIR)/floorplan.odb
source flow/setup.tcl

# Give M8 and M9 the extraction rules' resistance
# The kit's RC settings leave them out, which stops the grid's analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top's own cell grid
# M5 and M6 feed the top's rows as in the slices, with M5 straps 2.7 um apart. M7 straps every 5.4 um take a
# fifth of M7 outside the slices and leave the rest to signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0

# Find the slices' supply pins
# The offsets below give the centre of a pair's first strap, VSS unless it starts with power, from the grid's
# lower-left corner, which is where pdngen puts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set slice [$block findInst u_slice0]
foreach name {VDD VSS} {
  set lowest {}
  foreach pin [[[$slice getMaster] findMTerm $name] getMPins] {
    foreach box [$pin getGeometry] {
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$lowest eq "" || $middle < $lowest} { set lowest $middle }
    }
  }
  set pin_y($name) [expr {([lindex [$slice getLocation] 1] + $lowest) / $dbu}]
}

# Lay M8 pairs over the slices' M6 pins
# Over a slice M8 alone carries current east and west. Its pairs repeat at the pins' 5.4 um, a VSS strap just
# below each VSS pin and a VDD strap just above each VDD pin, so every pin has a short M7 run to M8. With 2.0 um
# straps every 6.0 um the lowest VSS pins of u_slice0, which carry the most current, sat 2.6 um from a strap
# (grid estimates p and q on R21: VSS 2.02% and 1.85%). The 1.7 um straps keep the 1.0 um that the deck asks
# between long M8 edges (M8.S.8). The pairs sit 0.06 um below midway: 0.13 um, taken between estimates q (VDD
# 1.91%, VSS 1.85%) and r (1.84%, 1.90%), gave VDD 1.868% and VSS 1.906% at sign-off in run R24, and the pairs'
# position trades about 0.25 points a micron between the rails.
set pitch 5.4
set reach [expr {($pitch / 2 - ($pin_y(VDD) - $pin_y(VSS))) / 2 + 0.06}]
set offset [expr {fmod($pin_y(VSS) - $reach - $core_bottom, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch $pitch -offset $offset

# Centre M9 straps of one net on the bump columns
# A bump is fed along the straps of its net under its 16 um pad, which holds three 2.0 um straps of the net
# centred on the bump but only two of the other. West of the channel between u_slice0 and u_slice1 a VSS strap
# lies on every bump column and east of it a VDD strap, since the nearest VSS bumps of u_slice3 and u_slice0 are
# farther than their VDD bumps and the reverse holds for u_slice1 and u_slice2 (grid estimates k and p on R21:
# the worst VDD fell from 2.01% to 1.86%).
set core_right [expr {[$core xMax] / double($dbu)}]
set first_bump [expr {[[$block getDieArea] xMin] / double($dbu) + 25.0}]
set west_slice [[$block findInst u_slice0] getBBox]
set east_slice [[$block findInst u_slice1] getBBox]
set channel [expr {([$west_slice xMax] + [$east_slice xMin]) / (2.0 * $dbu)}]
set pitch 6.25
set west [expr {$first_bump - floor(($first_bump - $core_left - 1.0) / $pitch) * $pitch}]
set east [expr {$first_bump + ceil(($channel + 3.0 - $first_bump) / $pitch) * $pitch}]
set west_pairs [expr {int(($channel - 3.0 - $pitch / 2 - $west) / $pitch) + 1}]
set east_pairs [expr {int(($core_right - 1.0 - $pitch / 2 - $east) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $pitch -offset [expr {$west - $core_left}] \
  -number_of_straps $west_pairs -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch $pitch -offset [expr {$east - $core_left}] \
  -number_of_straps $east_pairs -starts_with POWER

# Connect the core grid's layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the deck's cut spacing, so the cuts are spread to 78 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the deck's wire rules, so the cuts are spread to 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cover each slice with M7 straps of both nets, five of a net side by side
# The top routes no signal over the slices, so M7 there is nearly all power. Sign-off's solver puts a slice's
# whole current into its M6 pins at the slice's centre x, so the offset places that column in the gap between a
# VDD and a VSS strap. Five straps of a net side by side, VSS east of the column and VDD west, spread each pin's
# current over 3 um of straps of its own net before it reaches M8. Against single straps of alternating nets this
# took u_slice1 from 1.919% to 1.798% on VDD and from 1.908% to 1.804% on VSS in scripts/ir_estimate.tcl, at
# the same M7 cover. Smaller groups, or VDD to the east (1.983% on VDD), did less for one rail or made it worse.
# The gain depends on where the M9 straps fall against the centre columns, so a moved slice needs a new estimate.
define_pdn_grid -name slices -macro -cells plhd_slice -grid_over_boundary -voltage_domains CORE
set width [expr {[[$slice getMaster] getWidth] / double($dbu)}]
set offset [expr {fmod($width / 2 + 0.036 + 0.272, 6.16)}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.072 -pitch 6.16 -offset $offset \
  -nets {VSS VSS VSS VSS VSS VDD VDD VDD VDD VDD}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Join the history macros' M4 rails to the M5 straps over them
define_pdn_grid -name history -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid history -layers {M4 M5}

pdngen

# Remove the V7 arrays that reach past their straps
# Where a core M7 strap starts just north of a slice, it overlaps the M8 strap across the slice's edge by 18 nm,
# and the grid builder puts a one-row V7 array there that reaches past the M8 strap (V7.AUX.1, 103 markers at
# sign-off in run R24). The strap meets the next M8 strap of its net 5.4 um on, so these arrays carry nothing.
proc inside {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
foreach name {VDD VSS} {
  set straps(M7) {}
  set straps(M8) {}
  set vias {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[string match via7_8* [$via getName]]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] in {M7 M8}} {
        lappend straps([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set removed 0
  foreach box $vias {
    if {![inside $box $straps(M7)] || ![inside $box $straps(M8)]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts "pdn: removed $removed of [llength $vias] $name V7 arrays that reach past their straps"
}

write_db $out/pdn.odb
puts "pdn: wrote $out/pdn.odb"
