# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Routed top of run R47: four slices under their dense M7 straps (purple), the history macros in the west, the LDPC keep-out (red)](runs/final.png)

**Signed off at both levels: SIGNOFF PASS for plhd_slice and plhd, all four modes.** Both levels
go from RTL to GDS with `make gds`, `make views` adds the hand-off views, and `make signoff` runs
the sign-off command on each level and the project's own checks. R47 is `make -j2 signoff` from a
clean clone of c5ea8fc, whose top tree stage feeds late own leaves through tap buffers (design
review C17); it was stopped in the top's first ECO round and went on at e7391ed, which mends the
ECO's port skew step, from the top's ECO on (no earlier stage's sources changed). The slice gives
SIGNOFF PASS (29 passed; setup +15.1 ps, hold +8.6 ps), and every own check passes, flat timing in
all eight sessions too. R47's top passed every item but one: the `plhd:clocks` row that
`signoff/pending` still held for R44's port skew, which sign-off fails once its class passes.
Commit 10f037c removed the row, and R48, the top's sign-off on R47's build at that commit, gives
SIGNOFF PASS plhd, 30 passed (setup +3.9 ps, hold +6.0 ps, port skew 35.9 ps against 45.45, IR
1.79%). See Release 1.0 below for what that rests on and what has not run. Open, in
`signoff/pending` with its figure: decoding of the PLS code below +4 dB. A whole clean run takes
about 4 h on this machine (R38, R42, R44, R47).

**RTL freeze.** The RTL is frozen from commit e50c59c on. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/runs.rst`. The slice's reset register
(design review C5, flat timing of R28, run R29) is such a change.

## Status

Each figure names the commit and run that made it. The checks that CI runs on every landing are in
`scripts/ci.sh`; `make signoff` runs `scripts/signoff.sh`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice (routed, extracted, 5% OCV, 27 ps uncertainty) | WNS 0 at sign-off | +15.1 ps (setup slack at SS, `u_products.history_q[570]` to `u_products.lag[3].qq[13]`; the same in R44) | R47 at c5ea8fc (clean clone) |
| Hold at FF and SS, slice, all four modes | 0 | +8.6 ps (FF), +23.4 ps (SS) | R47 |
| Core clock at SS, top | WNS 0 at sign-off | +3.9 ps (`u_detector.u_picker.second_energy[3]` to `job_energy[18]`; R44: +5.9) | R47: clean clone of c5ea8fc, the top's ECO on at e7391ed |
| Hold, top | 0 | +6.0 ps, every mode (R44: +2.1) | R47 |
| Flat timing across the levels | 0, and the hop budgets | pass in all eight sessions: setup +3.9 ps (SS), hold +6.0 ps (FF); the slice's hop share at most 272.9 of 282 ps, the top's at most 410.3 of 600; earliest data at a slice pin -25.4 ps against -30 (R44: 273.1, 410.0, -15.4) | R47 (`scripts/flat_timing.sh`) |
| Throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`) | R8, `+test=workload` |
| Estimate latency, last header symbol to estimate | at most 40 cycles | 31 in every run | R47 |
| Bench runs on RTL and on both final netlists | every run passes | 11 of 11 on RTL at 48f040f; sign-off's gatesim passes on both final netlists | 48f040f, R47 |
| Mutants caught, top and slice draws | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20 in control; slice 29 of 30, 17 of 20, the four survivors proved equivalent (`make proofs`) | 48f040f, 64bf764 |
| RTL coverage | 90% of lines and of branches | top 99.45% of lines, 98.75% of branches; slice 98.82%, 97.81% | 48f040f, R29 |
| `NUM_LAGS` | 3 to 6, nearest 27,000 cells a slice | 3 | R1 |
| Slice cells (flow synthesis) | 27,000 planned, 81,000 allowed | 42,857 | R29 |
| Top's own cells (flow synthesis) | 18,000 planned, 54,000 allowed | 44,196 | R47 (sign-off's `synth_cells`) |
| Slice starting utilization | 54% | 53.6% in the outline fixed at the freeze (14,192 um2) | R29 (`make check-floorplan`) |
| Slice chains | four, within 5% of the longest | four of 1,478, traced in the final database | R29 (`scripts/check_targets.tcl`) |
| Top's own chains | no longer than a slice chain | four of 1,477, slice chains of 1,478 | R47 |
| Channels between slices | at most 12 um | 11.02 um | R47 (`check_floorplan.tcl`) |
| SLVT share | at most 32% of cells | slice 0.9%, top 1.3% | R47 |
| Hold buffers | under 8% of cell area (slice), 10% (top) | slice 4.34%, top 9.16% (R44: 4.34%, 9.01%) | R47 |
| Static IR drop, workload power | 0.5% slice, 1.9% top | slice 0.27% (1.9 mV); top 1.79% (12.5 mV, sign-off's analysis) | R47 |
| Routing | no violation, no overflow, no open net | both levels: 0 violations, no overflow, no open net (R42 had 13 opens at the top, mended by 80374de) | R47 |
| DRC (sign-off deck) | no marker outside the stock rules | pass at both levels | R47 |
| Scan shift simulation, every chain | pass | pass: top 20 chains (16 through the slices), read from the chain description | R47 |
| BIST through the TAP, final netlists | pass from all 20 macros | pass from all 20 macros, in the bench and in the replay of the BIST vector file | R47 |
| Four-state simulation | no unknown control output after reset | pass on RTL and on both final netlists | R47 |
| Detection at K = 64 | very low SNR | 299 of 300 at -8 dB, 126 of 300 at -10 dB | R2 (model) |
| PLS code at K = 64 | decoded | 300 of 300 from +4 dB, 15 of 300 at -10 dB (open) | R2 (model) |
| Clock-pin slew at TT, top | 60 ps | 54.4 ps | R47 |
| Port skew, top | 45.45 ps (5% of the period) | 35.9 ps at FF (`u_detector.u_return.near_sum_q[59]`; 26.3 at SS, 32.2 at TT; 0 of 194 port registers over). R44: 91.2 ps, 3 over, left so by the tree stage; trial R45 of an ECO step: 115.9 ps | R47 |
| Sign-off (`signoff run`, all modes, both levels) | SIGNOFF PASS | slice SIGNOFF PASS, 29 passed (R47); top SIGNOFF PASS, 30 passed (R48, on R47's build at 10f037c; R47's own verdict failed on the stale `plhd:clocks` pending row alone) | R47, R48 |

The run names refer to [runs/runs.rst](runs/runs.rst). Timing that rests on the SRAM macros uses
their typical-only Liberty with a 10% derate and is an estimate, and so are power and IR drop, which
count each macro at the specification's figure. Every miss stands in `signoff/pending` with its
figure. R47 is `make -j2 signoff` from a clean clone of c5ea8fc, stopped in the top's first ECO round and gone on from the top's ECO at e7391ed, and `runs/signoff.csv` holds its figures of both levels (`--record`); R48 is the top's sign-off again on R47's build at 10f037c (SIGNOFF PASS); R46 is a trial of c5ea8fc's tree stage on R44's placement. R44 is `make -j2 signoff` from a clean clone of 474f7a1; R45 is a trial of the top's ECO with a port skew step (an earlier form of 5e76b4c) on a copy of R44's routed top, by hand, judged by sign-off's timing group alone. R42 is `make -j2 signoff` from a clean clone of 08323b2; R43 is a trial of c468e10 on a copy of R38's slice (timing class and flat timing only). R41 ran 43c1bac's second ECO round and trim by hand on R39's database, then `make signoff` there (not a clean run; the top failed levels alone). R38 is `make -j2 signoff` from a clean clone of 2bfa50f; R39 reruns the top from its ECO in a copy of R38's folder at 4e31c7d, and R40 was a trial on a copy of R38's slice. R36 is `make -j2 signoff` from a clean clone of 67e30c0, and R37 its ECO of 36f64c6. R34 is `make -j2 signoff` from a clean clone (slice at f64b2a5, its sign-off at bc6a09e, the top
restarted at fbc284f and pulled to e2cfc68 before its ECO), R33 tried the registers at the slices'
pins on R31's grid, and R35 tried an ECO that reroutes only the changed nets. R32 is `make -j2 signoff` from a clean clone of commit 4aa5329, whose slice part passed and
whose top part was stopped in the tree stage; R29 is `make slice-views` in a new build folder at
commit 03e7afe, with the same slice figures. R30 is `make gds` of the top in R29's folder from commit
6b4702b on, stopped in detailed routing, and R31 finishes it there. R28 is `make gds` at commit
8899d12 from R26's routed database, and R27 is `make signoff` from a clean clone of commit 5c03b23,
which repeated R23 and R26 exactly. Before R47, `runs/signoff.csv` held R44's figures, before R44 R42's, before R42 R38's, before R38 R36's, and before R36, R32's slice figures and R31's top figures.

No item is open because of the sign-off command itself. The equivalence check's differences at the
slices' scan inputs, listed as a fault of the command until R19, were mended in the configuration:
`[[inserted]]` holds the slices' `scan_in` pins at 0 in the functional comparison, and `equiv`
passes in R21 and R24.

## Release 1.0

Release 1.0 is commit 10f037c's design, with the records of the commits after it. Both levels are
signed off on one build: run R47, `make -j2 signoff` from a clean clone of c5ea8fc, brought to
e7391ed from the top's ECO on (the stages before it have the same sources at both commits), gave
SIGNOFF PASS plhd_slice (29 passed) and passed every own check: floorplan and scan targets, cell
and hold-buffer targets, the scan flush of all 20 chains from the chain description, BIST through
the TAP by the vector file from all 20 macros, the four-state run, the proofs of the equivalent
mutants, and flat timing with its hop budgets in all eight sessions. Run R48, the top's sign-off
on that build at 10f037c, which differs from e7391ed only in `signoff/pending`, gave SIGNOFF PASS
plhd (30 passed). The hand-off views and the test descriptions are `make views`' (see Use), and
doc/integration.rst holds R47's power, IR drop and clock insertion.

What this does not include: no single `make signoff` from a clean clone of 10f037c has run in one
piece; it is expected to give the same databases and verdicts, since no design input differs and
the thread counts are pinned, and it is the next `make signoff`. Open at 1.0: `pls_decode_min_snr`
(the PLS code is decoded reliably only from +4 dB; 15 of 300 at -10 dB), in `signoff/pending`, so
`signoff run --release`, which fails on an open item, would not pass. The commits after 10f037c
change records alone (README, doc/, runs/), no design, flow or sign-off input. Thin margins in R47, listed
with the other weaknesses in doc/design_review.rst: port skew 9.6 ps inside its limit at FF, the
earliest data at a slice pin 4.6 ps, and the top's hold buffers at 9.16% of cell area against 10%.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command; `.ci/run` calls it) |
| `make place` | Both levels from RTL to placement, slice first |
| `make gds` | Both levels to GDS, with the slice's views for the top and for hand-off (LEF, Liberty per corner, netlist, SPEF, SDC, GDS in `build/LEVEL/views/`) |
| `make views` | The hand-off views of both levels: LEF, Liberty at SS, TT and FF, netlist, SPEF at maximum and minimum RC, the SDC of each mode, GDS, the scan chain descriptions and the BIST vector file, listed in `build/LEVEL/views/manifest.txt` |
| `make top-ir` | Own estimate of the top's static IR drop per slice and rail on the grid database (or `IR_DB=` a routed one) |
| `make proofs` | SymbiYosys proofs of the slice's four equivalent mutants, each with a control that must fail |
| `make signoff` | `make gds` and `make views`, then `signoff run` on the slice and the top and the own checks (`scripts/signoff.sh`); with `make -j2 signoff` the slice's part runs beside the top's stages |
| `scripts/gate_sim.sh scan`, `scripts/gate_sim.sh bist` | Scan flush of every chain, and BIST through the TAP, on the final netlists |
| `scripts/xcheck.sh` | Four-state run in Icarus: no control output unknown after reset |
| `scripts/flat_timing.sh` | Both levels' final netlists and parasitics timed together, every mode at SS and FF, with the hop budgets |
| `CORNER=SS sta -exit scripts/clock_insertion.tcl` | Clock insertion and skew from each clock port to the registers of both levels |
| `LEVEL=plhd_slice openroad -exit scripts/check_targets.tcl` | SLVT share, hold-buffer area and chains of a routed level |
| `tb/run.sh [TEST ...]` | The testbench in Verilator, all runs or those named |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed slice and top, and the flow settings, to the floorplan and scan targets |

The repository needs these installed tools: `signoff` (the sign-off command of this machine, which
judges every level; the project writes no check that it makes), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, SymbiYosys with Yices (for `make proofs`), Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Results
go to `build/`, which is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numerics, clocking, test, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, TAP, and every outcome at the ports
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the plan's faults and the tests that cover them
- [runs/runs.rst](runs/runs.rst): every run that decided something
