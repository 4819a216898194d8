# Margins at the slices' pins

# The slice's timing views give each input pin one setup and hold value and each output one delay, and the top
# times the slices through them. Flat timing of run R25 read u_slice1's input registers 10.6 ps later at FF than the
# view (win_first: 0.6 ps of hold slack in the top's view, -10.0 ps flat), and flat timing of R26 read the path
# from u_slice2's bist_pass[2] at -3.8 ps where the view read +8.5 ps (12.3 ps). Those gaps were first put down to
# the view's clk pin having no transition. On R29's slice, scripts/view_timing.tcl showed that the views carry no
# on-chip variation on their input checks (20 ps of setup and hold at SS, 11 ps at FF), which accounts for the
# input gap, while output setup agreed within 1 ps there. Both margins stay at 12 ps until flat timing of a top
# built on these views gives figures to derive them from. The top's ECO and trim keep them beyond their own at the
# slices' inputs (hold) and on paths from the slices' outputs (setup).
set slice_input_hold_margin 12.0
set slice_output_setup_margin 12.0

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
