PLHD runs
=========

Every run that decided something is listed here, failed ones too. Slack is at the SS corner,
909 ps, with 27 ps of setup uncertainty and 5% derates, from the flow's own timing after
detailed placement with placement-estimated wires and an ideal clock. No clock tree is built yet,
so no hold figure exists, and nothing is routed, so overflow and DRC counts do not exist yet.

=====  ==========  =============  ===============  ========  ==========  ========  =========  =====  ==================
Run    Commit      Level          Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow   DRC    Area
=====  ==========  =============  ===============  ========  ==========  ========  =========  =====  ==================
R3a    (working)   plhd_slice     placement        -139      -8,574      none      none       none   45,614 cells, 71%
R3b    264b9ae     plhd_slice     placement        -0.02     -0.02       none      none       none   43,714 cells, 65%
R6     264b9ae     plhd           placement        -0.02     -0.02       none      none       none   43,903 cells, 45%
=====  ==========  =============  ===============  ========  ==========  ========  =========  =====  ==================

Area is placed cells (taps included, no macros) and the utilization that the placer reports.
"none" means that the stage that gives the figure has not run.

R1: slice size against NUM_LAGS
-------------------------------

Trial synthesis of ``plhd_slice`` (Yosys, flattened, ABC to ASAP7 RVT SS cells, banks as black
boxes), one run for each value of ``NUM_LAGS``:

========  ======  ==========
NUM_LAGS  Cells   Flip-flops
========  ======  ==========
3         29,877  5,833
4         34,964  6,495
5         39,678  7,129
6         44,289  7,741
========  ======  ==========

Each lag costs about 4,700 cells. Three lags come nearest the plan's 27,000, so ``NUM_LAGS`` is 3
from commit 944a2f1 on. The flow's own synthesis, which maps for delay, gives 42,329 cells at three
lags (commit 264b9ae, ``build/plhd_slice/synth_cells.txt``).

R2: operating range at three lags
---------------------------------

``python3 model/measure.py --passes 64 --snr -10 -9 -8 -6 -4 -2 0 2 3 4 5 6 8 --trials 300
--noise-trials 400 --pilot-trials 20 --workers 6`` (8 minutes). The first run of the same command
used the model's old default of four lags. With three lags the header energy at -10 dB falls from
19,475 to 14,566 against a noise threshold of 14,524, and detection there from 213 to 126 of 300::

    Es/N0  -10.0 dB K=64: header energy 14566, ... threshold 14524: detected 126/300, estimate error std 0.02447 cycles/symbol (0.1538 rad), ... decoded 15/300
    Es/N0   -8.0 dB K=64: header energy 21250, ... threshold 14524: detected 299/300, ...
    Es/N0    4.0 dB K=64: header energy 343623, ... detected 300/300, ... decoded 300/300

The specification now states detection from -8 dB and the PLS code from +4 dB. The lag-1 estimate
at -10 dB is too coarse for coherent PLS decoding (case C1 of the design review), which stays open.

R3: first placed slice
----------------------

R3a is an early placed slice with scan flops, from the working tree before commit 264b9ae: its
netlist still had four lags and came from the first synthesis script. Its worst paths ended in the
accumulator's energy adder and saturation and in the metric's pair-sign stage::

    u_accumulator.acc_energy[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  844.98  984.19 -139.22 (VIOLATED)
    u_metric.stage2_pair_positive$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  845.83  982.27 -136.44 (VIOLATED)

The energy path was a ripple chain of MAJ cells. ABC's default script with a delay target had left
the slice's metric 160 ps short already at synthesis, so the synthesis script now maps for delay
with area recovery and sizing (``map -B 0.9``, ``stime``, ``buffer``, ``upsize``, ``dnsize``), with
Kogge-Stone carry look-ahead for the adders, at about 6% more area. With that script and three lags,
R3b from commit 264b9ae met the period at placement with no SLVT cell. The two runs differ in both
the lag count and the script, so this record does not split the gain between them. The mapping
change alone took the slice from -158 ps to +64 ps at synthesis. The worst paths at R3b are the
metric's select and square stage (``u_metric.stage2_pair_positive`` to ``u_metric.re_top_square[14]``,
26 stages) and the energy add into the accumulator (+0.6 ps); at the top it is the picker's compare
and select. They will lose tens of picoseconds to the clock tree and routing, so they are the
stages to cut if the next pass needs margin.

=========================  ========  ======
Figure                     R3a       R3b
=========================  ========  ======
WNS (ps)                   -139      -0.02
TNS (ps)                   -8,574    -0.02
Placed cells               45,614    43,714
Utilization after placing  71%       65%
Starting utilization       53.5%     53.8%
=========================  ========  ======

R4: floorplan and scan target check on a damaged slice
------------------------------------------------------

``tests/faults/turn_bank.tcl`` turns the west bank to R0 and moves ``acc_valid`` to the north edge
of a placed slice. ``scripts/check_floorplan.tcl`` then fails, as it must::

    check_floorplan: FAIL 1 ports on the wrong edge: {acc_valid (north, not south)}
    check_floorplan: FAIL bank orientations west to east are R0 R0 MY R0, not MY R0 MY R0 (pins facing each pair's channel)
    check_floorplan: plhd_slice FAILED, 2 targets missed

A first damaged copy that also kept one chain of four failed a third target ("1 chains, not 4").
The same script passes on the undamaged database of R3b.

R5: detector area
-----------------

The first detector synthesized to 52,736 cells alone, and the top's own logic to 73,679 cells in the
flow's synthesis, against 54,000 that the size check allows (1.5 times the locked 36,000). Most of it
was the combiner's four multiplier lanes with four products per PLS symbol, the 64 soft-bit totals
with read multiplexers and the parallel FHT trees. The restructured detector (commit 1e3dd09) takes
two products per PLS symbol with the exact floors restored, keeps the totals in a clock-gated ring,
shortens the FHT pipeline and admits the copies one per cycle. Estimates and reports are unchanged
in value and cycle on the detector's 27 cases and the full bench.

===============================  =======  =======
Cells (flow synthesis)           Before   After
===============================  =======  =======
``plhd_detector``                53,441   36,792
Top's own logic                  73,679   42,687
===============================  =======  =======

R6: both levels placed
----------------------

``make place slice-image`` in the clone of R7 (commit 264b9ae, 4 threads, 1,018 s after the slice's
placement) built the slice's views, then the top from synthesis to detailed placement with the slices
as blocks. The top's die is 703.35 by 211.14 um, the LDPC keep-out 523.6 by 86.6 um in the
north-east corner, and the channels between slices 0, 1 and 2 are 11.18 um. Slice 3 sits in the
north-west above the history macros, the spine runs under slices 0 to 2. The top's own four chains
hold 1,461 elements each (one lockup latch), against 1,462 in a slice chain. Timing at placement::

    worst slack max -0.02
    tns max -0.02
    placement: 43903 cells, 0 SLVT (0.0%), rows 17.9% filled

A trial global route of both placed levels, outside the committed flow, reported no overflow; the
flow itself does not route yet. The floorplan and scan target check passes on both levels. The slack comes from the slices' timing
views written from their placed database, so the paths inside a slice are not in it. Flat timing
across the levels has not been run. The picture is ``runs/placed.png``, the slice's
``runs/slice_placed.png``.

R7: landing checks from a clean clone
-------------------------------------

A clone of commit 264b9ae, with an empty build folder, ran the flow steps of the landing checks on
4 threads: the slice from RTL through global and detailed placement with the constraint, endpoint,
macro and supply checks in all four modes (559 s), the slice's early sign-off run (126 s, SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passing), the floorplan and scan
target check (passed), the top's synthesis (122 s) and the top's early sign-off run (131 s, SIGNOFF
PARTIAL). The lock check is not applicable in a clone without the locked limits beside it.

R8: full landing checks from a clean clone
------------------------------------------

``bash .ci/run`` with CI=true, no HOME and no standard input, in a fresh clone of commit a3ccc5b
with the locked limits beside it, on this machine: 8 steps passed, 0 failed, in 972 s. The bench
and mutants ran on 8 threads beside the flow on 4::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 406 s
    ci: failed steps: none
    8 passed, 0 failed

The same command on commit e36bb22, which adds coverage to the background step, passed 8 of 8 steps
in 986 s (bench 154 s, coverage 164 s, mutants 434 s), and on commit 519635f in 993 s. The mutant draw caught 29 of 30 mutants over
all modules and 18 of 20 in control logic. The three
survivors (a BIST address bit in one slice, the end-of-BIST pulse one cycle early, the status copy
condition) change nothing that the specification fixes at the ports to the cycle.

R9: coverage
------------

``signoff run signoff/plhd.toml --only lock,design,coverage -j 8`` at commit cda61c4 (141 s)
passed with 99.4% of the RTL's lines and 99.0% of its branches reached by the eleven bench runs
(bar 90%), with 14 points in constant functions or in code that parameters switch off left out.
The landing checks run coverage with the bench and mutants from the next commit on.

R10: the flow's own checks on bad inputs
----------------------------------------

``make ci-flow`` runs ``flow/ci_check.tcl`` on the globally placed slice in all four modes. Each of
its checks was run once on a damaged copy and failed:

========================================  ============================================================
Damage                                    Result
========================================  ============================================================
A false path to a port that does not      failed on STA-0366 (a constraint that matches nothing)
exist, added to the slice SDC
``acc_*`` left out of the output delays   failed with 75 unconstrained endpoints
Bank 0 moved 5 um up                      failed as outside the core, and check_power_grid failed
                                          (PSM-0069)
Bank 1 moved onto bank 0                  failed as an overlap
One flop's VDD disconnected               failed as an unconnected supply
========================================  ============================================================

An early database whose placement buffers had no supply nets failed the supply check on its own, so
``global_connect`` now runs after placement and stitching. In shift and capture modes the check
counts unconstrained endpoints without failing on them: with the clock gates' test enable held
high, OpenSTA passes no rising edge through an ICG and about 8,400 endpoints look unclocked, while
the sign-off command times them.
