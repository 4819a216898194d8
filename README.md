# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Placed top with its four slices (grey blocks) and the LDPC keep-out (red)](runs/placed.png)

**Not signed off.** The flow ends at placement. Clock trees, routing, GDS and the sign-off run of
each level are the next work (see Status).

## Status

Each figure names the commit and run that made it. The checks that CI runs on every landing are in `scripts/ci.sh`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed (ideal clock, 5% OCV, 27 ps uncertainty) | WNS no worse than -45 ps at placement, 0 at sign-off | slice -0.02 ps, top -0.02 ps | R3b, R6 at 264b9ae |
| Throughput | 1,000 symbols per 1,000 cycles | 1,000 (`FIGURE symbols_per_kcycle`) | R8, `+test=workload` at a3ccc5b |
| Estimate latency, last header symbol to estimate | at most 40 cycles | 31 in every run | R8, all runs at a3ccc5b |
| Bench runs | every run passes | 11 of 11 | R8, clean-clone CI at a3ccc5b |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | R8 |
| RTL coverage | 90% of lines and of branches | 99.4% of lines, 99.0% of branches | R9 at cda61c4 |
| `NUM_LAGS` | 3 to 6, nearest 27,000 cells a slice | 3 | R1 |
| Slice cells (flow synthesis) | 27,000 planned, 81,000 allowed | 42,329 | R1, at 264b9ae |
| Top's own cells (flow synthesis) | 18,000 planned, 54,000 allowed | 42,687 | R5, at 264b9ae |
| Slice starting utilization | 54% | 53.8% | R7 (`make check-floorplan`) |
| Slice chains | four, within 5% of the longest | 1,462 to 1,463 flops | R7 |
| Top's own chains | no longer than a slice chain | four of 1,461 | R6 |
| Channels between slices | at most 12 um | 11.18 um | R6 |
| SLVT share | at most 32% of cells | 0% at both levels | R3b, R6 |
| Detection at K = 64 | very low SNR | 299 of 300 at -8 dB, 126 of 300 at -10 dB | R2 (model) |
| PLS code at K = 64 | decoded | 300 of 300 from +4 dB, 15 of 300 at -10 dB (open) | R2 (model) |
| Hold buffers | under 8% of cell area (slice), 10% (top) | not measured: no clock tree yet | |
| Static IR drop | 0.5% slice, 1.9% top | not measured: no routing yet | |
| Sign-off (`signoff run`, all modes, both levels) | SIGNOFF PASS | not run: the flow ends at placement | |

The run names refer to [runs/runs.rst](runs/runs.rst). Timing at placement uses placement-estimated
wires and an ideal clock, and the top is timed with the slices' views from their placed database, so
these figures are not sign-off figures. Timing that rests on the SRAM macros uses their typical-only
Liberty with a 10% derate and is an estimate. The one open item of the specification is listed in
`signoff/pending`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command; `.ci/run` calls it) |
| `make place` | Both levels from RTL to placement, slice first |
| `tb/run.sh [TEST ...]` | The testbench in Verilator, all runs or those named |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `make check-floorplan`, `make check-floorplan-top` | Hold the placed slice and top, and the flow settings, to the floorplan and scan targets |

The repository needs these installed tools: `signoff` (the sign-off command of this machine, which
judges every level), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Results
go to `build/`, which is not committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, numerics, clocking, test, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, TAP, and every outcome at the ports
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the plan's faults and the tests that cover them
- [runs/runs.rst](runs/runs.rst): every run that decided something
