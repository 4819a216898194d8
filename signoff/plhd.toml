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

# The scan ports carry no data in function and BIST, so their SDC gives them 10 ps against the mean clock arrival
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[inserted]]
hold = { scan_en = 0, "plhd_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the placement stage, which also joins the slices' scan inputs to the top's chains; a slice reads its scan inputs only while scan_en is high"

# The BIST run through the TAP fails on a history macro with a stuck read bit
[[fault]]
name = "stuck_history_bit"
build = "tclsh tests/faults/scan_bist_stuck_bit.tcl build/plhd/final.v"
command = "bash scripts/gate_sim.sh bist"
says = "gate_sim bist: FAIL"
needs = ["build/plhd/final.v", "build/plhd_slice/final.v", "build/plhd/views/plhd_bist.vec"]

# Scan enable timing fails on a top scan flop cut from scan_en
[[fault]]
name = "scan_enable_cut_top"
build = "tclsh tests/faults/scan_enable_cut.tcl build/plhd/final.v"
command = "env LEVEL=plhd CORNER=SS SCAN_ENABLE_TOP_NETLIST=build/plhd/final.v SCAN_ENABLE_TOP_SPEF=build/plhd/final.spef SCAN_ENABLE_SLICE_NETLIST=build/plhd_slice/final.v SCAN_ENABLE_SLICE_SPEF=build/plhd_slice/final.spef sta -no_init -no_splash -exit scripts/scan_enable_timing.tcl"
says = "scan_enable_timing: FAIL 1 SE pins have no timed setup path"
needs = ["build/plhd/final.v", "build/plhd/final.spef", "build/plhd_slice/final.v", "build/plhd_slice/final.spef"]

# The four-state run fails on an estimate valid without reset
[[fault]]
name = "unreset_estimate_valid"
patch = "tests/faults/xcheck_unreset_valid.patch"
command = "bash scripts/xcheck.sh rtl"
says = "xcheck: FAIL"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while their clock is low, join scan chains across clocks and into the slices"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 24 bits wide, so the address's byte bits and the top data byte are ignored"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.bist_ack", "u_bist_ctrl.done", "u_bist_ctrl.running", "u_config_sync.ack", "u_config_sync.request",
        "u_status_sync.ack", "u_status_sync.request", "u_tap.bist_request"]
reason = "requests and acknowledges of the four-phase handshakes, and BIST done and running, each enter a plhd_sync2"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "the core reset is synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.u_sync.first_stage"]
reason = "the APB reset is synchronized for assertion and release"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.registered.reset_stage_n"]
reason = "the core's reset enters a plhd_sync2 on the APB side, which clears both handshakes with the APB reset and refuses commits"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.instruction", "u_tap.state", "u_tap.tdo_enable", "u_tap.test_mode"]
reason = "IEEE 1149.1 resets the TAP controller, instruction and test-mode registers directly and asynchronously"

[[crossing]]
scheme = "other"
from = ["u_bist_ctrl.pass"]
to = ["u_tap.data_shift"]
reason = "the pass bits stand still from the end of a run until the next start, and are read only while done is set"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_*"]
to = ["u_status_sync.apb_*", "u_status_sync.core_in_reset"]
reason = "the status copy is held still from request to acknowledge and loaded after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.held_*"]
to = ["u_config_sync.cfg_*"]
reason = "the committed copy is held still from request to acknowledge and loaded after the synchronized request"

# The target check fails on a top with too many hold buffers
[[fault]]
name = "targets_hold_top"
build = "env LEVEL=plhd openroad -no_init -no_splash -exit tests/faults/targets_hold.tcl"
command = "env LEVEL=plhd openroad -no_init -no_splash -exit scripts/check_targets.tcl"
says = "not under 10%"
needs = ["build/plhd/final.odb", "build/plhd/scan_chains.txt", "build/plhd_slice/scan_chains.txt"]

# The floorplan check fails on a top abstract with its corner open, a pin on the wrong layer and a strap missing
[[fault]]
name = "damaged_abstract"
build = "tclsh tests/faults/abstract_damage.tcl build/plhd/views/plhd.lef build/plhd/views/plhd.lef"
command = "env LEVEL=plhd BUILD=build openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "the abstract leaves the LDPC corner open"
needs = ["build/plhd/views/plhd.lef", "build/plhd/placed.odb", "build/plhd/floorplan.odb", "build/plhd/scan_chains.txt",
         "build/plhd_slice/views/plhd_slice.lef", "build/plhd_slice/scan_chains.txt"]
