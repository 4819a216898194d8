# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Routed top: four slices with their M7 straps (purple), the history macros in the west, the LDPC keep-out (red)](runs/final.png)

**Not signed off.** Both levels go from RTL to GDS with `make gds`, and `make signoff` runs the
sign-off command on each level and the project's own checks. The slice's last sign-off run is
R18 at commit 29db500, SIGNOFF PASS in all four modes. The top's (R16) fails on hold, IR drop,
clock skew and slew at its ports, the slew of its test-enable net and the comparison with the RTL
(see Status and `signoff/pending`).

**RTL freeze.** The RTL is frozen from commit e50c59c on. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/runs.rst`.

## Status

Each figure names the commit and run that made it. The checks that CI runs on every landing are in
`scripts/ci.sh`; `make signoff` runs `scripts/signoff.sh`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice (routed, extracted, 5% OCV, 27 ps uncertainty) | WNS 0 at sign-off | +17.4 ps (setup slack at SS; +123 ps at FF) | R18 at 29db500 |
| Hold at FF and SS, slice, all four modes | 0 | +7.7 ps (FF), +25.3 ps (SS) | R18 |
| Core clock at SS, top | WNS 0 at sign-off | +0.5 ps at sign-off in every mode (the flow's own report read -13.1 ps) | R16 (working tree before 29db500) |
| Hold, top | 0 | -35.4 ps in func and bist (scan paths), -587 ps in shift and capture (apb_pclk to clk) | R16 |
| Flat timing across the levels | 0 | setup -24.2 ps, hold -35.4 ps (func, SS) | R17 (`scripts/flat_timing.sh`) |
| Throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`) | R8, `+test=workload` |
| Estimate latency, last header symbol to estimate | at most 40 cycles | 31 in every run | R14, R16 |
| Bench runs on RTL and on both final netlists | every run passes | 11 of 11 (bench, gatesim) | R14, R16 |
| Mutants caught, top and slice draws | 26 of 30, 14 of 20 in control | pass at both levels | R14, R16 |
| RTL coverage | 90% of lines and of branches | pass (99.4%, 99.0% at R9) | R14, R16 |
| `NUM_LAGS` | 3 to 6, nearest 27,000 cells a slice | 3 | R1 |
| Slice cells (flow synthesis) | 27,000 planned, 81,000 allowed | 42,325 | R14 |
| Top's own cells (flow synthesis) | 18,000 planned, 54,000 allowed | 43,320 | R15 |
| Slice starting utilization | 54% | 53.8% | R7 (`make check-floorplan`) |
| Slice chains | four, within 5% of the longest | 1,462 to 1,463, traced in the final database | R17 (`scripts/check_targets.tcl`) |
| Top's own chains | no longer than a slice chain | four of 1,461 | R17 |
| Channels between slices | at most 12 um | 11.18 um | R6 |
| SLVT share | at most 32% of cells | slice 1.1%, top 1.6% | R17 |
| Hold buffers | under 8% of cell area (slice), 10% (top) | slice 4.0%, top 6.2% | R17 |
| Static IR drop, workload power | 0.5% slice, 1.9% top | slice 0.26% (1.8 mV), top 3.87% (VDD) | R18, R16 |
| Routing | no violation, no overflow | 0 violations and no overflow at both levels | R14, R15 |
| Scan shift simulation, every chain | pass | pass: slice 4 chains, top 20 chains (16 through the slices) | R17, R20 |
| BIST through the TAP, final netlists | pass from all 20 macros | pass, `BISTSTAT 0x1fffff` | R20 |
| Four-state simulation | no unknown control output after reset | pass on RTL and on both final netlists | R17, R20 |
| Detection at K = 64 | very low SNR | 299 of 300 at -8 dB, 126 of 300 at -10 dB | R2 (model) |
| PLS code at K = 64 | decoded | 300 of 300 from +4 dB, 15 of 300 at -10 dB (open) | R2 (model) |
| Sign-off (`signoff run`, all modes, both levels) | SIGNOFF PASS | slice SIGNOFF PASS, top SIGNOFF FAIL | R18, R16 |

The run names refer to [runs/runs.rst](runs/runs.rst). Timing that rests on the SRAM macros uses
their typical-only Liberty with a 10% derate and is an estimate, and so are power and IR drop, which
count each macro at the specification's figure. Every miss stands in `signoff/pending` with its
figure. The top's database of R15 and R16 was built on the slice views of R13, by hand rather than by
`make`, and streamed again with the passing slice of R18 for the partial run R19, in which the
top's `levels`, `macros` and `structure` checks pass. `make signoff` has not yet run from a clean
checkout.

One item is open because of the sign-off command itself: its equivalence check compares the slices'
scan inputs at the top, which scan insertion rewires, and `[[inserted]]` cannot name a macro's pins.
The row `plhd:equiv:macros` in `signoff/pending` says so, and the top's scan flush
(`scripts/gate_sim.sh scan top`) stands in for it.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command; `.ci/run` calls it) |
| `make place` | Both levels from RTL to placement, slice first |
| `make gds` | Both levels to GDS, with the slice's views for the top and for hand-off (LEF, Liberty per corner, netlist, SPEF, SDC, GDS in `build/LEVEL/views/`) |
| `make signoff` | `make gds`, then `signoff run` on the slice and the top and the own checks (`scripts/signoff.sh`) |
| `scripts/gate_sim.sh scan`, `scripts/gate_sim.sh bist` | Scan flush of every chain, and BIST through the TAP, on the final netlists |
| `scripts/xcheck.sh` | Four-state run in Icarus: no control output unknown after reset |
| `scripts/flat_timing.sh` | Both levels' final netlists and parasitics timed together, every mode at SS and FF |
| `LEVEL=plhd_slice openroad -exit scripts/check_targets.tcl` | SLVT share, hold-buffer area and chains of a routed level |
| `tb/run.sh [TEST ...]` | The testbench in Verilator, all runs or those named |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed slice and top, and the flow settings, to the floorplan and scan targets |

The repository needs these installed tools: `signoff` (the sign-off command of this machine, which
judges every level; the project writes no check that it makes), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Results
go to `build/`, which is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numerics, clocking, test, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, TAP, and every outcome at the ports
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the plan's faults and the tests that cover them
- [runs/runs.rst](runs/runs.rst): every run that decided something
