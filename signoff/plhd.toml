# PLHD top sign-off
include = ["signoff/plhd.limits.toml", "signoff/plhd.bumps.toml"]
design = "designs/plhd.json"
patience = 4

[files]
synth = "build/plhd/synth.v"
odb = "build/plhd/final.odb"
gds = "build/plhd/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/common/fakeram_256x64.v"]

[[macro]]
name = "plhd_slice"
lef = "build/plhd_slice/views/plhd_slice.lef"
gds = "build/plhd_slice/final.gds"
lib = { slow = "build/plhd_slice/views/plhd_slice_slow.lib", typical = "build/plhd_slice/views/plhd_slice_typical.lib", fast = "build/plhd_slice/views/plhd_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/plhd/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/plhd/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plhd/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plhd/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the placement stage"
