# Synthesis
yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set period $::env(PERIOD_PS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: $level at $period ps into $out"

# Read slow-corner cells, low and regular threshold
set cell_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_liberty -lib -overwrite -setattr liberty_cell {*}$cell_libs
read_liberty -lib -overwrite -setattr liberty_cell $lib_dir/fakeram_256x64.lib

# Keep out cells that the swap to scan flops or the placer cannot use
# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must come from DFFHQN or DFFLQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read RTL
read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach module $::env(BLACKBOXES) {
  puts "synth: $module is a black box"
  blackbox $module
}
hierarchy -check -top $level

# Map the clock gate wrapper to the kit's ICG
techmap -map flow/clock_gate_map.v

# Flatten and record where each module instance went
yosys proc
flatten
set scope_file [open $out/scopes.txt w]
puts $scope_file "# instance module"
set scopes 0
foreach scope [tee -q -s result.string select -list t:\$scopeinfo] {
  set name [join [lrange [split $scope /] 1 end] /]
  puts $scope_file "$name [rtlil::get_attr -string $level $name module]"
  incr scopes
}
close $scope_file
puts "synth: $scopes flattened instances listed in $out/scopes.txt"

# Run the generic passes
# These are the coarse and fine steps of synth, run with -keepdc. Without it, registers that have no reset are
# merged or replaced by the constant they load, and the sign-off RTL comparison cannot pair them.
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# ABC's default script with -D left the slice's metric 160 ps short at synthesis. Delay mapping with area
# recovery (map -B) and sizing met the period with 6% more area, so it is used instead.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
abc -D $period -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" -constr $out/abc.constr \
  {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]] {*}$dont_use_args

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write
tee -o $out/synth_cells.txt stat {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]] -liberty $lib_dir/fakeram_256x64.lib
foreach {vt suffix} {LVT L RVT R SLVT SL} {
  regexp {\d+} [tee -q -s result.string select -count t:*_ASAP7_75t_$suffix] count
  set file [open $out/synth_cells.txt a]
  puts $file "$vt cells: $count"
  close $file
}
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
puts "synth: wrote $out/synth.v"
