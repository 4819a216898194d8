# PLHD

PLHD is a DVB-S2X physical-layer header detector for very low SNR, built in ASAP7 for a 1.1 GHz core
clock. It takes timing-recovered symbols at one per cycle, searches them for the header in four
carrier-offset bands at once, accumulates over repeated frames, and sends a frequency estimate to the
coarse frequency loop and a report with the header's position and PLS code to the frame
synchronizer. It is four identical hardened slices under an L-shaped top, with 20 SRAM macros, scan,
memory BIST and an IEEE 1149.1 TAP.

![Placed top and slice](runs/placed.png)

**Not signed off.** The flow ends at placement. Clock trees, routing, GDS and the sign-off run of
each level are the next work (see Status).

## Status

Figures from commit `FIGURE_COMMIT`, runs named in [runs/runs.rst](runs/runs.rst).

STATUS_TABLE

## Use

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the test command; `.ci/run` calls it) |
| `make place` | Both levels from RTL to placement, slice first |
| `tb/run.sh [TEST ...]` | The testbench in Verilator, all runs or those named |
| `python3 model/make_cases.py` | Regenerates the bench's cases in `tests/cases/` from the reference model |
| `make check-floorplan` | Holds both placed levels and the flow settings to the floorplan and scan targets |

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
