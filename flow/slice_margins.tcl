# Margins at the slices' pins

# The slice's timing views give each input pin one setup and hold value and each output one delay, and the top
# times the slices through them. The views carry no on-chip variation on their input checks (20 ps of setup and
# hold at SS, 11 ps at FF on R29's slice, scripts/view_timing.tcl), and they see neither the top's slew at an input
# nor its load on an output. On run R31, scripts/view_gaps.tcl compared every slice pin through the views with flat
# timing: the views read input hold up to 28.0 ps better at SS (13.6 at FF) and output setup up to 12.8 ps better
# at SS (5.9 at FF). The margins below cover the larger figure of each, with 2 ps for a change of the top's tree.
# The top's ECO and trim keep them beyond their own at the slices' inputs (hold) and on paths from the slices'
# outputs (setup).
set slice_input_hold_margin 30.0
set slice_output_setup_margin 15.0

# Return the slices' connected input pins other than clk, as a dict of full names
proc slice_input_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "plhd_slice"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  return $pins
}
