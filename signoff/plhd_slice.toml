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
