# Netlist from a database
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The top's database needs the slice's abstract
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}

# Write the netlist
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "netlist: $::env(DATABASE) written to $::env(NETLIST)"
