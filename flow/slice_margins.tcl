# Margins at the slices' pins

# The slice's timing views give each pin one setup or hold value and each output one delay, written with no
# transition at the view's clk pin. At the top the slice's clock pin has a real transition, so the slice's own tree
# is later than its view says: flat timing of run R25 read u_slice1's input registers 10.6 ps later at FF than the
# view (win_first: 0.6 ps of hold slack in the top's view, -10.0 ps flat), and flat timing of R26 read the path from
# u_slice2's bist_pass[2] at -3.8 ps where the top's view read +8.5 ps (12.3 ps). The top's ECO and trim keep these
# margins beyond their own at the slices' inputs (hold) and on paths from the slices' outputs (setup).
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
