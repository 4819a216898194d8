# PLHD slice sign-off
include = "signoff/plhd_slice.limits.toml"
design = "designs/plhd_slice.json"

[files]
synth = "build/plhd_slice/synth.v"
odb = "build/plhd_slice/final.odb"
gds = "build/plhd_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/common/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/plhd_slice/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plhd_slice/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plhd_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plhd_slice/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the placement stage"

# Port budgets of the slice: one register-to-register hop to the top, of which the top takes 600 ps
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "sym_*", "win_*", "cfg_center*", "bist_cmd_*", "bist_clear", "scan_in*"]
modes = ["func", "bist"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = ["acc_*", "bist_pass*", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n", "sym_*", "win_*", "cfg_center*", "bist_cmd_*", "bist_clear", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [-0.03, 6.0]

[[timing.port]]
name = ["acc_*", "bist_pass*", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 6.0]

# The floorplan and scan target check fails on a turned bank and a pin off the south edge
[[fault]]
name = "turned_bank"
build = "openroad -no_init -no_splash -exit tests/faults/turn_bank.tcl"
command = "env LEVEL=plhd_slice BUILD=build openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAILED"
needs = ["build/plhd_slice/placed.odb", "build/plhd_slice/floorplan.odb", "build/plhd_slice/scan_chains.txt"]

# The scan flush fails on a chain that skips a flop
[[fault]]
name = "skipped_scan_flop"
build = "tclsh tests/faults/scan_skip_flop.tcl build/plhd_slice/final.v build/plhd_slice/scan_chains.txt"
command = "bash scripts/gate_sim.sh scan slice"
says = "gate_sim scan: FAIL"
needs = ["build/plhd_slice/final.v", "build/plhd_slice/scan_chains.txt", "build/plhd_slice/views/plhd_slice_scan.txt"]

# Scan enable timing fails on a scan flop cut from scan_en
[[fault]]
name = "scan_enable_cut"
build = "tclsh tests/faults/scan_enable_cut.tcl build/plhd_slice/final.v"
command = "env LEVEL=plhd_slice CORNER=SS SCAN_ENABLE_SLICE_NETLIST=build/plhd_slice/final.v SCAN_ENABLE_SLICE_SPEF=build/plhd_slice/final.spef sta -no_init -no_splash -exit scripts/scan_enable_timing.tcl"
says = "scan_enable_timing: FAIL 1 SE pins have no timed setup path"
needs = ["build/plhd_slice/final.v", "build/plhd_slice/final.spef"]

# The cell, hold-buffer and chain target check fails on too much SLVT, too many hold buffers and a short chain
[[fault]]
name = "targets_slvt"
build = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit tests/faults/targets_slvt.tcl"
command = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit scripts/check_targets.tcl"
says = "over 32%"
needs = ["build/plhd_slice/final.odb", "build/plhd_slice/scan_chains.txt"]

[[fault]]
name = "targets_hold"
build = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit tests/faults/targets_hold.tcl"
command = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit scripts/check_targets.tcl"
says = "not under 8%"
needs = ["build/plhd_slice/final.odb", "build/plhd_slice/scan_chains.txt"]

[[fault]]
name = "targets_chain"
build = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit tests/faults/targets_chain.tcl"
command = "env LEVEL=plhd_slice openroad -no_init -no_splash -exit scripts/check_targets.tcl"
says = "over 5%"
needs = ["build/plhd_slice/final.odb", "build/plhd_slice/scan_chains.txt"]
