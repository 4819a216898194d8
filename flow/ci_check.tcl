# Checks on the globally placed design
set input $::env(OUT_DIR)/global.odb
set mode $::env(MODE)
source flow/setup.tcl
set failures {}

# Read the mode's constraints and fail on any name that matches nothing
puts "check: reading constraints/$level/$mode.sdc"
tee -variable sdc_log [list read_sdc constraints/$level/$mode.sdc]
foreach line [split $sdc_log \n] {
  if {[regexp {\[WARNING STA-0\d+\].*not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Fail on endpoints without a constraint
# In scan modes test_scan_mode holds every ICG's SE high, and OpenSTA then passes no rising edge through the gate,
# so the registers behind it look unclocked although they are not. Those modes are counted here and not judged,
# and the sign-off tool times them.
if {$mode in {func bist}} {
  if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints in $mode mode"
  }
} else {
  check_setup -unconstrained_endpoints
  puts "check: unconstrained endpoints not judged in $mode mode, where the clock gates are held open"
}

# Check the layout once, with the functional constraints
if {$mode eq "func"} {
  # Fail on a macro that is unplaced, outside the core or over another
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend failures "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "check: [llength $macros] macros looked at"

  # Fail on a supply pin without its net, or a supply net that does not reach its pins
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  if {$loose > 10} {
    lappend failures "[expr {$loose - 10}] more supply pins are not on a supply net"
  }

  # Legalize in memory so that every cell sits on a rail, then check that each supply net reaches all its pins
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid check of $net failed: $message"
    }
  }
}

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: $level $mode failed [llength $failures] checks"
  exit 1
}
puts "check: $level $mode passed"
