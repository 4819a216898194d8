# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Final top of run R60 (the current design: R58's build of 41a0e73, its ECO rounds 2 and 3 again at 15c36f3), drawn by flow/image.py in make's finish stage: four slices under their dense M7 straps (purple), the history macros in the west, the LDPC keep-out (red)](runs/final.png)

**Not signed off.** Release 1.0 (commit 10f037c, built by run R47 and signed off at both levels by
R47 and R48) carries faults found later at its ports and in its constraints, cases C18 to C20, C22
and C24 of doc/design_review.rst: a commit answered OKAY was lost when an APB reset began as a
core reset ended (also after a core reset of 8 to 12 cycles, C24), `tap_tdo` was timed to the late
end of the tester's strobe window, `scan_en` was timed nowhere, and the same APB reset could leave
the status snapshot loop running three times too fast for good. 54ccb43 refuses a commit while the
APB side still sees the core reset, times `tap_tdo` to the earliest strobe, and
`scripts/scan_enable_timing.sh` times `scan_en` to every SE pin; 90096bf gives `scan_en` the
earliest change that hold repair needs; ed6f6f5 makes the snapshot handshake wait after its
power-up clear; 0a41129 lets that clear act only after both resets have been seen together for six
APB cycles, so that it withdraws no request in operation (power-up now needs both resets together
for 10 APB cycles). The slice of this design gave SIGNOFF PASS (R53, R54, R57, and R58 from a clean
clone of 41a0e73). The top of 9f9a59a (R55) failed sign-off on the ECO's port skew step (C23); R56
stopped in its ECO (C25). The top of this RTL first went through sign-off in R59 (R58's build of 41a0e73
carried on through its third ECO round at b596774): `SIGNOFF FAIL plhd`, failed on port skew
alone (the 64 report output registers behind their clock gate, 60.7 ps after the register mean
at SS against 45.45 ps, C26). 15c36f3 mends the ECO step that caused it, and R60 built the top's
second and third ECO rounds again with it: `SIGNOFF OPEN plhd (not signed off): 29 passed; open:
sdc`, open on the TDO rows alone, port skew 45.1 ps at SS, 0.3 ps inside the limit, with the slice's
SIGNOFF PASS (R58). R60 kept R58's first ECO round, which the fix leaves unchanged; no clean run
of 15c36f3 has been made. Open in `signoff/pending`: the TDO
output budget (3.5 ns against the specification's 10 ns TAP I/O delay, which a TDO launched half a
period before its capture cannot meet, so the top's best verdict is SIGNOFF OPEN) and decoding of
the PLS code below +4 dB. A
whole clean run takes about 8.5 h on this machine (R58: 3 h to the routed top, about an hour for
each of the top's three ECO rounds, 2 h for the top's sign-off and own checks). Every stage, each
ECO round included, keeps its database, and make goes on from the last stage that ended (`make signoff` runs the slice's sign-off again, since that step keeps no file; `scripts/signoff.sh top` runs the top's part alone once the slice's part has left its counts).

**RTL freeze.** The RTL is frozen from commit e50c59c on. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/runs.rst`. The slice's reset register
(design review C5, flat timing of R28, run R29) is such a change, and so are the commit refusal of
54ccb43 (C18, the bench's `resets` test), the snapshot drain of ed6f6f5 (C22, the same test) and
the power-up clear of 0a41129 (C24, the bench's `reset_commit` test).

## Status

Each figure names the commit and run that made it. Figures of R47 and R48 are release 1.0's design
(10f037c). R53 and R54 built the slice with 90096bf's constraints, which the current design keeps.
R55 is the top of 9f9a59a, before the snapshot drain and the ECO fixes, and its sign-off failed
(C23). R57 and R58 built the top of the current RTL (0a41129); R59 finished R58's top and ran its
sign-off, which failed on port skew (C26); R60 redid its last two ECO rounds at 15c36f3 and gave SIGNOFF OPEN. R58 built the slice of the current design from a clean clone. The checks that CI runs
on every landing are in `scripts/ci.sh`; `make signoff` runs `scripts/signoff.sh`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice (routed, extracted, 5% OCV, 27 ps uncertainty) | WNS 0 at sign-off | +15.1 ps (setup slack at SS, `u_products.history_q[570]` to `u_products.lag[3].qq[13]`; the same in R44 and R49). With `scan_en`'s constraint: +5.2 ps (`sym_i[0]` to `u_input.symbol_i[0]`, R53, R54 and R58) | R47 at c5ea8fc (clean clone); R53 at a9c1f76; R54 at 9f9a59a and R58 at 41a0e73 (clean clones) |
| Hold at FF and SS, slice, all four modes | 0 | +8.6 ps (FF), +23.4 ps (SS); R53, R54 and R58: +8.1 ps | R47, R53, R54, R58 |
| Core clock at SS, top | WNS 0 at sign-off | +3.9 ps (`u_detector.u_picker.second_energy[3]` to `job_energy[18]`; R44: +5.9). R55: +5.0 ps. R59: +5.6 ps. R60 (current design): +4.5 ps (`u_config_sync.cfg_threshold[0]` to `u_detector.u_picker.detect_y[19]`) | R47: clean clone of c5ea8fc, the top's ECO on at e7391ed; R55 at 2a64458; R59 at b596774; R60 at 15c36f3 |
| Hold, top | 0 | +6.0 ps, every mode (R44: +2.1). R55: -8.1 ps at FF (`u_return.word_sum_i[27]`, moved by the ECO's port skew step, C23). R59: +7.9 ps. R60: +8.1 ps at FF (`u_detector.u_picker.previous_energy[21]` to `refined_energy[23]`) | R47, R55, R59, R60 |
| Flat timing across the levels | 0, and the hop budgets | pass in all eight sessions: setup +3.9 ps (SS), hold +6.0 ps (FF); the slice's hop share at most 272.9 of 282 ps, the top's at most 410.3 of 600; earliest data at a slice pin -25.4 ps against -30 (R44: 273.1, 410.0, -15.4). R55: pass at SS, fail at FF on its hold miss; 278.7, 408.3, -26.8. R59: pass in all eight, +4.5 ps (SS), +7.9 ps (FF); 281.0, 402.6, -27.2. R60 (current design): pass in all eight, +4.5 ps (SS), +7.4 ps (FF); 281.2, 402.7, -27.7 | R47, R55, R59, R60 (`scripts/flat_timing.sh`) |
| Throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`) | R8, `+test=workload` |
| Estimate latency, last header symbol to estimate | at most 40 cycles | 31 in every run | R47 |
| Bench runs on RTL and on both final netlists | every run passes | 12 of 12 on RTL (R58's slice sign-off at 41a0e73); sign-off's gatesim passes on the slice's synthesis and final netlists of R58 and on both final netlists of R47, and fails on R55's top (C23); on the tops of R59 and R60 (current design) it passes, 24 of 24 | R58, R47, R55, R59, R60 |
| Mutants caught, top and slice draws | 26 of 30, 14 of 20 in control | top 30 of 30, 19 of 20 in control, survivor 105 (the power-up clear held at 0) proved equivalent (`make proofs`); slice 29 of 30, 17 of 20, the four survivors proved equivalent (`make proofs`) | top: CI at 41a0e73; slice: R58; proofs at 41a0e73 (13 of 13) |
| RTL coverage | 90% of lines and of branches | top 99.45% of lines, 98.76% of branches; slice 98.82%, 97.81% | top: CI at 41a0e73; slice: R58 |
| `NUM_LAGS` | 3 to 6, nearest 27,000 cells a slice | 3 | R1 |
| Slice cells (flow synthesis) | 27,000 planned, 81,000 allowed | 42,857 | R29 |
| Top's own cells (flow synthesis) | 18,000 planned, 54,000 allowed | 44,196; R59 and R60: 44,409 | R47, R60 (sign-off's `synth_cells`) |
| Slice starting utilization | 54% | 53.6% in the outline fixed at the freeze (14,192 um2) | R29 (`make check-floorplan`) |
| Slice chains | four, within 5% of the longest | four of 1,478, traced in the final database | R29 (`scripts/check_targets.tcl`) |
| Top's own chains | no longer than a slice chain | four of 1,477, slice chains of 1,478 | R47 |
| Channels between slices | at most 12 um | 11.02 um | R47 (`check_floorplan.tcl`) |
| SLVT share | at most 32% of cells | slice 0.9%, top 1.3% (R55: 0.6%; R60: 1.3%, 743 of 57,429) | R47, R55, R60 |
| Hold buffers | under 8% of cell area (slice), 10% (top) | slice 4.34%, top 9.16% (R44: 4.34%, 9.01%); R54 slice 4.36%, R55 top 8.71%, R59 top 8.24%, R60 top 8.08% | R47, R54, R55, R59, R60 |
| Static IR drop, workload power | 0.5% slice, 1.9% top | slice 0.27% (1.9 mV); top 1.79% (12.5 mV, sign-off's analysis); R60 the same | R47, R60 |
| Routing | no violation, no overflow, no open net | both levels: 0 violations, no overflow, no open net (R42 had 13 opens at the top, mended by 80374de); R60's top the same | R47, R60 |
| DRC (sign-off deck) | no marker outside the stock rules | pass at both levels; R60's top passes | R47, R60 |
| Scan shift simulation, every chain | pass | pass: top 20 chains (16 through the slices), read from the chain description; R60 the same | R47, R60 |
| BIST through the TAP, final netlists | pass from all 20 macros | pass from all 20 macros, in the bench and in the replay of the BIST vector file; R60 the same | R47, R60 |
| Four-state simulation | no unknown control output after reset | pass on RTL and on both final netlists; R60 the same | R47, R60 |
| Detection at K = 64 | very low SNR | 299 of 300 at -8 dB, 126 of 300 at -10 dB | R2 (model) |
| PLS code at K = 64 | decoded | 300 of 300 from +4 dB, 15 of 300 at -10 dB (open) | R2 (model) |
| Clock-pin slew at TT, top | 60 ps | 54.4 ps (R55: 55.0; R60: 47.6, `u_broadcast.stage1_slice[137]`) | R47, R55, R60 |
| Port skew, top | 45.45 ps (5% of the period) | 35.9 ps at FF (`u_detector.u_return.near_sum_q[59]`; 26.3 at SS, 32.2 at TT; 0 of 194 port registers over). R44: 91.2 ps, 3 over, left so by the tree stage; trial R45 of an ECO step: 115.9 ps. R55: 37.0 ps, with 90 gated registers wrongly on the ungated tree (C23). R59 (current RTL): 60.7 ps at SS (`u_detector.u_report.rpt_data[9]`), 52.6 at TT, 47.2 at FF; 64 of 194 over, all behind the clock gate `u_report_gate`, whose input net the second ECO round had loaded (fail, C26). R60 (current design): 45.1 ps at SS (`u_search_ctrl.sym_data[13]`, 0.3 ps inside the limit), 42.7 at TT, 41.6 at FF; 0 of 194 over | R47, R55, R59, R60 |
| TAP I/O delay | 10 ns in and out | `tap_tms`, `tap_tdi` 10 ns in; `tap_tdo` 3.5 ns out to the earliest strobe, 5 ns after the falling edge of TCK (miss, in `signoff/pending`) | 54ccb43 (constraints) |
| `scan_en` to every SE pin, 4 ns in, 10 ns tester period | slack 0, rise and fall, SS and FF | R55's routed top (9f9a59a): hold +15.0 ps at FF, +63.9 ps at SS (`u_detector.u_fht.runner[17]`), setup +1,541.8 ps at SS, settled 4,306.5 ps after its port (slice 2 last). Slice alone: +18.9 ps at FF, +79.9 at SS, settled 1,455.7 ps (R53, R55). R49, before the constraint of 90096bf: -29.1 ps (slice), -56.5 ps (top tree). R59: pass, settled 4,254.3 ps. R60's top (current design): pass, hold +39.7 ps at FF, +120.8 ps at SS (`u_detector.u_fht.merge_top[13]`, `merge_second[11]`), setup +1,560.7 ps at SS, settled 4,267.5 ps after its port (slice 2 last) | R55, R59, R60 (`scripts/scan_enable_timing.sh`) |
| Sign-off (`signoff run`, all modes, both levels) | SIGNOFF PASS | Slice: SIGNOFF PASS, 29 passed (R53 at a9c1f76; R54 at 9f9a59a and R58 at 41a0e73, both from a clean clone). Top of 9f9a59a: SIGNOFF FAIL, 22 passed; failed gatesim, equiv, rtl, power, ir, slack, faults; open sdc on the TDO rows (R55, C23). Top of the current design: SIGNOFF OPEN, 29 passed; open sdc on the TDO rows alone (R60, 15c36f3). R59 (b596774): SIGNOFF FAIL, 28 passed; failed clocks (port skew alone, C26). R57's build was lost with its machine before its sign-off ended. Release 1.0: slice SIGNOFF PASS, 29 passed (R47); top SIGNOFF PASS, 30 passed (R48, on R47's build at 10f037c) | R53, R54, R58, R55, R59, R60; R47, R48 |

The run names refer to [runs/runs.rst](runs/runs.rst). Timing that rests on the SRAM macros uses
their typical-only Liberty with a 10% derate and is an estimate, and so are power and IR drop, which
count each macro at the specification's figure. Every miss stands in `signoff/pending` with its
figure. R54 is `make -j2 signoff` from a clean clone of 9f9a59a, stopped in the top's tree stage once R55 was ahead; R55 is `make -j2 signoff` of 9f9a59a's top in a copy of R53's build folder, and R56 the same for ed6f6f5's top in a copy of R54's, brought to f604c73 before its ECO (stopped there, C25). R57 builds 0a41129's top in a copy of R56's folder and goes on at 88a339c and dadc6a2, with a third ECO round run by hand (runs/runs.rst). R58 is `make -j2 signoff` from a clean clone of 41a0e73 on a new machine, stopped in the top's ECO rounds at the end of its session. R49 is `make -j2 signoff` from a clean clone of 54ccb43, stopped in the top's tree stage, and R50 to R52 are trials of the tree stage on copies of R49's databases. R47 is `make -j2 signoff` from a clean clone of c5ea8fc, stopped in the top's first ECO round and gone on from the top's ECO at e7391ed, and `runs/signoff.csv` holds its figures of both levels (`--record`); R48 is the top's sign-off again on R47's build at 10f037c (SIGNOFF PASS); R46 is a trial of c5ea8fc's tree stage on R44's placement. R44 is `make -j2 signoff` from a clean clone of 474f7a1; R45 is a trial of the top's ECO with a port skew step (an earlier form of 5e76b4c) on a copy of R44's routed top, by hand, judged by sign-off's timing group alone. R42 is `make -j2 signoff` from a clean clone of 08323b2; R43 is a trial of c468e10 on a copy of R38's slice (timing class and flat timing only). R41 ran 43c1bac's second ECO round and trim by hand on R39's database, then `make signoff` there (not a clean run; the top failed levels alone). R38 is `make -j2 signoff` from a clean clone of 2bfa50f; R39 reruns the top from its ECO in a copy of R38's folder at 4e31c7d, and R40 was a trial on a copy of R38's slice. R36 is `make -j2 signoff` from a clean clone of 67e30c0, and R37 its ECO of 36f64c6. R34 is `make -j2 signoff` from a clean clone (slice at f64b2a5, its sign-off at bc6a09e, the top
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

## Release

Release 1.0 is commit 10f037c's design. Run R47, `make -j2 signoff` from a clean clone of c5ea8fc
brought to e7391ed from the top's ECO on, gave SIGNOFF PASS plhd_slice and passed every own check,
and R48, the top's sign-off on that build at 10f037c, gave SIGNOFF PASS plhd. It carries faults
C18 to C20 and C22 of the design review, so it must not be used where an APB reset can follow a
core reset within about 13 ns, and its constraints give neither the TDO budget nor any `scan_en`
timing. Its sign-off passed equiv and gatesim (R47, R48), so C23 did not act on it.

No later release stands. The design from 54ccb43 on mends C18 and C19, a90ce1b checks C20,
90096bf gives `scan_en` the constraint that its hold repair needs, ed6f6f5 mends C22, dcecf71
and f604c73 mend the ECO's C23, and 0a41129 mends C24, and 15c36f3 mends the ECO's C26. Its top gave
SIGNOFF OPEN (R60) and its slice SIGNOFF PASS (R58), so it is not signed off. The
TDO output budget stays open, since the specification's 10 ns cannot be met.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command; `.ci/run` calls it) |
| `make place` | Both levels from RTL to placement, slice first |
| `make gds` | Both levels to GDS, with the slice's views for the top and for hand-off (LEF, Liberty per corner, netlist, SPEF, SDC, GDS in `build/LEVEL/views/`) |
| `make views` | The hand-off views of both levels: LEF, Liberty at SS, TT and FF, netlist, SPEF at maximum and minimum RC, the SDC of each mode, GDS, the scan chain descriptions and the BIST vector file, listed in `build/LEVEL/views/manifest.txt` |
| `make top-ir` | Own estimate of the top's static IR drop per slice and rail on the grid database (or `IR_DB=` a routed one) |
| `make proofs` | SymbiYosys proofs of the slice's four equivalent mutants and of the top's power-up clear mutant, each with a control that must fail (about 9 minutes) |
| `make signoff` | `make gds` and `make views`, then `signoff run` on the slice and the top and the own checks (`scripts/signoff.sh`); with `make -j2 signoff` the slice's part runs beside the top's stages |
| `scripts/gate_sim.sh scan`, `scripts/gate_sim.sh bist` | Scan flush of every chain, and BIST through the TAP, on the final netlists |
| `scripts/xcheck.sh` | Four-state run in Icarus: no control output unknown after reset |
| `scripts/scan_enable_timing.sh` | `scan_en` from its port to every SE pin, rising and falling, at SS and FF, at the top flat and at a slice alone |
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
