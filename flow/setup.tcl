# Libraries, design and settings shared by the OpenROAD stages

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
puts "setup: $level, $::env(NUM_CORES) threads, results in $out"

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "plhd"} {
  read_lef $::env(SLICE_DIR)/views/plhd_slice.lef
}

# Read the timing of one corner, or of several where a stage names them
# The kit's SIMPLE libraries have a timing group on an output pin, which OpenSTA reports on every read. Where the
# kit ships two releases of a library (SIMPLE RVT at FF), the later one is read.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]}]
set corner [lindex $corners 0]
suppress_message STA 1212
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*]] end]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
  if {$level eq "plhd"} {
    read_liberty {*}$option $::env(SLICE_DIR)/views/plhd_slice_[dict get {SS slow TT typical FF fast} $name].lib
  }
}

# Load the design
# Each stage sets input to the netlist or database it starts from.
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design $level
}
puts "setup: loaded $input"

# Keep out the weakest cells, flops without a scan twin and clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# Hold SLVT back until timing repair asks for it
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The pin that holds BIST mode off by case analysis in the functional SDC
# The slice takes the mode at its input; at the top it comes from the TAP's register, whose QN reads 1 in function.
# The stages free it for setup and hold repair, since sign-off's bist mode times the collars and the BIST
# controller at the core clock: a slice repaired with it held missed setup by 32.5 ps in bist mode (run R22).
proc bist_mode_pin {} {
  global level
  if {$level eq "plhd_slice"} {
    return [get_ports test_bist_mode]
  }
  set pin [get_pins -quiet {u_tap.test_mode[1]*/QN}]
  if {[llength $pin] != 1} {
    error "setup: found [llength $pin] BIST mode register outputs, expected 1"
  }
  return $pin
}

# Set wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
