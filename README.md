# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Routed top of run R28: four slices under their dense M7 straps (purple), the history macros in the west, the LDPC keep-out (red)](runs/final.png)

**Not signed off.** Both levels go from RTL to GDS with `make gds`, and `make signoff` runs the
sign-off command on each level and the project's own checks. The slice's last sign-off run is
R23 at commit e6e8451, SIGNOFF PASS in all four modes, and R27, a `make signoff` from a clean clone
of commit 5c03b23, passed it again. The top's last whole run, R28 at commit 8899d12 on that slice,
is SIGNOFF OPEN: 29 checks pass, with setup +7.8 ps and hold +4.9 ps in every mode, and only the
IR drop stays open, 1.905% on VDD against 1.9% at `u_slice1` (see Status and `signoff/pending`).
Flat timing across both levels meets setup and hold but still misses its hop budgets. Open, each
in `signoff/pending` with its figure: the top's IR drop, flat timing's hop budgets, and decoding of
the PLS code below +4 dB. Closed since R24: the top's setup, hold, DRC, routing, LVS, clock slew and
recorded figures (R28).

**RTL freeze.** The RTL is frozen from commit e50c59c on. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/runs.rst`.

## Status

Each figure names the commit and run that made it. The checks that CI runs on every landing are in
`scripts/ci.sh`; `make signoff` runs `scripts/signoff.sh`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice (routed, extracted, 5% OCV, 27 ps uncertainty) | WNS 0 at sign-off | +0.8 ps (setup slack at SS, func and bist) | R23 at e6e8451 |
| Hold at FF and SS, slice, all four modes | 0 | +6.8 ps (FF), +12.8 ps (SS) | R23 |
| Core clock at SS, top | WNS 0 at sign-off | +7.8 ps in func and bist | R28 at 8899d12 |
| Hold, top | 0 | +4.9 ps at FF, +7.9 ps at SS, every mode | R28 |
| Flat timing across the levels | 0, and the hop budgets | setup +7.8 ps (SS), hold +4.9 ps (FF); hop budgets missed in all 8 sessions | R28 (`scripts/flat_timing.sh`) |
| Throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`) | R8, `+test=workload` |
| Estimate latency, last header symbol to estimate | at most 40 cycles | 31 in every run | R23, R28 |
| Bench runs on RTL and on both final netlists | every run passes | 11 of 11 (bench, gatesim) | R23, R28 |
| Mutants caught, top and slice draws | 26 of 30, 14 of 20 in control | pass at both levels (top: 29 of 30, 18 of 20 in control; slice: 29 of 30, 17 of 20) | R23, R28 |
| RTL coverage | 90% of lines and of branches | pass (99.4% of lines, 98.7% of branches) | R28 |
| `NUM_LAGS` | 3 to 6, nearest 27,000 cells a slice | 3 | R1 |
| Slice cells (flow synthesis) | 27,000 planned, 81,000 allowed | 42,931 | R23 |
| Top's own cells (flow synthesis) | 18,000 planned, 54,000 allowed | 44,196 | R28 (sign-off's `synth_cells`) |
| Slice starting utilization | 54% | 53.8% | R7 (`make check-floorplan`) |
| Slice chains | four, within 5% of the longest | 1,462 to 1,463, traced in the final database | R17 (`scripts/check_targets.tcl`) |
| Top's own chains | no longer than a slice chain | four of 1,476, slice chains 1,477 to 1,478 | R28 |
| Channels between slices | at most 12 um | 11.02 um | R28 (`check_floorplan.tcl`) |
| SLVT share | at most 32% of cells | slice 1.1%, top 1.4% | R23, R28 |
| Hold buffers | under 8% of cell area (slice), 10% (top) | slice 4.15%, top 7.92% | R23, R28 |
| Static IR drop, workload power | 0.5% slice, 1.9% top | slice 0.29% (2.0 mV), top 1.905% VDD (open) and 1.896% VSS, at `u_slice1` | R23, R28 |
| Routing | no violation, no overflow | 0 violations and no overflow at both levels | R23, R28 |
| DRC (sign-off deck) | no marker outside the stock rules | pass at both levels | R23, R28 |
| Scan shift simulation, every chain | pass | pass: top 20 chains (16 through the slices) | R28, R27 |
| BIST through the TAP, final netlists | pass from all 20 macros | pass from all 20 macros | R28, R27 |
| Four-state simulation | no unknown control output after reset | pass on RTL and on both final netlists | R28, R27 |
| Detection at K = 64 | very low SNR | 299 of 300 at -8 dB, 126 of 300 at -10 dB | R2 (model) |
| PLS code at K = 64 | decoded | 300 of 300 from +4 dB, 15 of 300 at -10 dB (open) | R2 (model) |
| Clock-pin slew at TT, top | 60 ps | 57.2 ps | R28 |
| Sign-off (`signoff run`, all modes, both levels) | SIGNOFF PASS | slice SIGNOFF PASS; top SIGNOFF OPEN (IR drop) | R23 and R27, R28 |

The run names refer to [runs/runs.rst](runs/runs.rst). Timing that rests on the SRAM macros uses
their typical-only Liberty with a 10% derate and is an estimate, and so are power and IR drop, which
count each macro at the specification's figure. Every miss stands in `signoff/pending` with its
figure. The slice of R23 was built by `make` in the shared build folder. The top of R26 was built by
`make gds` from the grid stage on; `make` was stopped as it reached the ECO and started again, so
that the ECO ran with the trim stage of commit 5c03b23 in its recipe. R28 is `make gds` in the same
folder at commit 8899d12, which ran again from R26's routed database, since only the ECO and trim
had changed. R27 is `make signoff` from a clean clone of commit 5c03b23: it rebuilt both levels,
repeated R23 and R26 exactly, and ran every sign-off and own step (see its record).
`make signoff` has not run from a clean clone of the latest commit. `runs/signoff.csv` holds R28's
figures from a `--record` run.

No item is open because of the sign-off command itself. The equivalence check's differences at the
slices' scan inputs, listed as a fault of the command until R19, were mended in the configuration:
`[[inserted]]` holds the slices' `scan_in` pins at 0 in the functional comparison, and `equiv`
passes in R21 and R24.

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
