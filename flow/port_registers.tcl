# Port registers of the top, shared by the tree stage (flow/top_cts.tcl) and the ECO (flow/top_eco.tcl)
# Registers that take a symbol, scan or reset input or drive an estimate, report or scan output are held to the
# port skew limit. They are found by walking the netlist from each port through logic to the first registers.
proc port_registers {ports direction} {
  set found {}
  set nets [lmap port $ports {$port getNet}]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]} {
          if {[$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}
proc ports_named {block patterns} {
  lmap port [$block getBTerms] {
    set name [$port getName]
    expr {[llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]] ? $port : [continue]}
  }
}

# Return the top's port registers as a dict of instance name (without escapes) to 1
proc top_port_registers {block} {
  set inputs [ports_named $block {sym_* scan_in* rst_n}]
  set outputs [ports_named $block {est_* rpt_* scan_out*}]
  return [dict merge [port_registers $inputs out] [port_registers $outputs in]]
}
