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
R11    (working)   plhd_slice     detailed route   -0.68     -0.91       +10.2     0          0      9,155 um2, 68%
R12    (working)   plhd           clock tree       -52.2     -2,083      +14.6     none       none   none
R13    (working)   plhd_slice     sign-off         +17.9     0           +4.5      0          0      6,292 um2 cells
R14    50256bb     plhd_slice     sign-off         +16.4     0           -10.9     0          0      6,338 um2 cells
R15    (working)   plhd           ECO              -13.1     -71         -35.4     0          0      6,844 um2 cells
R16    (working)   plhd           sign-off         +0.5      0           -587      0          0      6,844 um2 cells
R17    (working)   both           own checks       -24.2     none        -587      none       none   none
R18    29db500     plhd_slice     sign-off (PASS)  +17.4     0           +7.7      0          0      6,352 um2 cells
R19    (working)   plhd           partial sign-off none      none        none      none       none   none
R20    073e990     both           gate simulation  none      none        none      none       none   none
R21    8c17ac0     plhd           sign-off         -22.3     -83.5       -18.8     0          0      6,896 um2 cells
R22    (working)   plhd_slice     sign-off         -32.5     -53.3       +5.0      0          0      6,470 um2 cells
R23    e6e8451     plhd_slice     sign-off (PASS)  +0.8      0           +6.8      0          0      6,466 um2 cells
=====  ==========  =============  ===============  ========  ==========  ========  =========  =====  ==================

Area is placed cells (taps included, no macros) and the utilization that the placer reports, and
from R13 on the sign-off run's cell area (no fill, decap or tap). Slack up to R11 is the flow's own;
from R13 it is the sign-off run's worst over all modes at SS and FF with extracted wires, except R15,
which is the flow's own finish report, R12, the flow's own report after the tree on a development
top, and R17, flat timing over both levels. R19 and R20 give no slack: they judge constraints, the
levels and the gate-level simulations. DRC is the router's count; sign-off's DRC deck passed at R13,
R14, R16 and R18. "none" means that the stage that gives the figure has not run. "(working)" marks
a run from the working tree between two commits, as its record says.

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

R11: first slice clock tree and route
-------------------------------------

The slice's placed database of R3b's settings went through ``flow/cts.tcl``, ``flow/global_route.tcl``
and ``flow/detail_route.tcl`` on 8 threads, before commit 50256bb. The tree builder put the six
clock gates on a macro tree and the 1,820 ungated registers on an H-tree with clusters of 24 sinks
within 40 um. Skew after the tree was 200 ps (122 to 323 ps) and hold repair added 1,730 buffers
(2.6% of the area). Global route had no overflow at 18.8% of the resources. The routed wires cost
50 ps of setup against the placement estimate::

    worst slack max -50.46          (after global route, before repair)
    u_metric.stage2_pair_positive$_DFF_P_/D   -16.5   (repair without SLVT)
    worst slack max -0.68           (repair with SLVT)

The global route stage had put SLVT back under don't-use, which the tree stage had already freed.
It now frees SLVT from the start. Detailed route left 6,916, 210 and then 0 violations after three
iterations (25 minutes), and the stage then stopped on its fill::

    [ERROR DPL-0050] No fillers found for LVTN.

Fill after routing now lists the filler cells of all three flavours, and the stage saves the routed
database before the fill. An earlier attempt stopped on DRT-0509, since ``detailed_route`` no longer
takes routing layers. The first version also hung two banks on a gated leaf of the products' history
clock, which the tree step now excludes by tracing each leaf back to the clock port.

R12: the top's first clock trees
--------------------------------

Trees built on a development top (placed with slice views from a placed slice, outside ``make``)
showed two faults of the stock tree. The builder balanced the slices' clock pins against the
registers by their insertion delay (257 to 326 ps at SS in that view) with a chain of twelve delay
buffers, 300 ps, at the root of the register tree, but left the 29 clock gates on the macro tree
with the slices' pins, so every gated branch came out early. The register latencies spread from
408 to 997 ps (569 ps of skew), and without the slices' insertion delay from 306 to 967 ps. The
clock gates of the picker failed their gating check by up to 338 ps::

    clone_1_u_detector.u_picker.u_detect_gate/ENA (ICGx1_ASAP7_75t_R)  1465.5  1804.2  -338.6 (VIOLATED)

Their enables come from the three 24-bit energy comparisons, the gate's clock ran 200 ps ahead of
the launching register, and ICGx1 wants 112 ps of setup. Commit e50c59c loads those registers by
plain enables. ``flow/cts.tcl`` now delays each gated branch and each slice to the ungated
registers' mean arrival at SS, with BUFx4 cells ahead of the gate's or the slice's clock pin. On
the development top with the picker's change, that tree stage ended at setup -52.2 ps (TNS -2,083
ps) and hold +14.6 ps, with 4,830 hold buffers; its register latencies lay mostly between 750 and
900 ps.

R13: the slice to GDS and its first sign-off run
------------------------------------------------

The slice of R11's settings, routed again with all filler flavours, reached GDS: no routing
violation, no ECO needed (setup +16.1 ps, hold +4.5 ps on extracted wires at SS and FF), and the
stream held 157 cell types. ``signoff run signoff/plhd_slice.toml -j 6`` (commit 50256bb's
stages before its last three changes) passed 25 checks, DRC among them (on 36 of the die's 153
windows), LVS, equivalence, crossings, gate simulation, and slack in all four modes at SS and FF
(setup +17.9 ps, hold +4.5 ps), and failed four::

    FAIL  ir           drop/VDD: 0.65957 % (at most 0.5), 4.62 mV at clkbuf_leaf_11_clk_regs (57.132, 45.63)
    FAIL  clocks       slew/func/TT: 83.527 ps (at most 60), u_metric.re_top_square[13]$_DFF_P_/CLK; 34 of 5849 pins over
    FAIL  mutants      all: 73.333 % (at least 85), 22 of 30 caught; control: 45 % (at least 70), 9 of 20 caught
    ERROR record       runs/signoff.csv has no row for plhd_slice

The banks' clock pins, 44 and 57 um from their leaf drivers, read 113 and 106 ps of slew. The
slice's bench listed only the workload run, so BIST, reset and TAP mutants in the slice survived.
Fixes, in commit 50256bb: M5 straps every 2.7 um instead of 5.4, clusters of 16 sinks within 30 um,
a BUFx4 beside each bank's clock pin, and all eleven runs in the slice's bench. With all runs the
slice's mutants passed both bars (``--only design,bench,mutants``, 234 s), with four survivors.

R14: the slice with the fixes of R13
------------------------------------

``make slice-views`` with commit 50256bb's stages on 6 threads, in a separate build folder that then
replaced ``build/plhd_slice``. The tree needed 5 and then 1 balancing buffers for the six gated
branches (ungated mean 276 ps at SS), and the banks' leaves lay 15 to 44 um from their clock pins,
each now through its own BUFx4. Global route met setup (+0.04 ps, hold +10.2 ps), detailed route
ended with no violation, and no ECO was needed on the functional view (setup +16.4 ps, hold
+2.4 ps). Sign-off (``-j 6 --record``, 776 s) passed 27 checks, IR drop (0.26%) and clock slew
among them, and failed one::

    FAIL  slack        hold/bist/FF: -0.010852 ns (at least 0), u_accumulator.bank[1].u_sram.test_valid$_SDFF_PN0_/QN
                       to u_accumulator.bank[3].u_sram.u_ram/ce_in; 3 of 12000 endpoints miss, by 0.02388 ns in all

Synthesis had merged the four collars' equal command registers into one, which drives all four
banks, and the flow repaired hold with BIST mode held off, as in function. The ECO stage now frees
``scan_en`` and BIST mode for hold repair and keeps the functional view for setup.

The first ECO rerouted only the nets on new or moved cells. Its detailed route stopped on a broken
connection of an untouched net (``checkConnectivity break, net cfg_center[15]``), and at the top
``repair_timing`` on a database read from disk stopped on RSZ-0074, since it had no global routes.
A second version routed globally over the existing wires and stopped on GRT-0116 (congestion). The
ECO now takes up every signal wire, routes globally, repairs, and routes in detail again, which
costs as much as the first route (about 25 minutes for the slice on 8 threads). With a hold margin
of 10 ps it added 2 hold buffers and left the same class at -7.2 ps on extracted wires::

    FAIL  slack        hold/bist/FF: -0.007178 ns (at least 0), u_accumulator.bank[0].u_sram.test_addr[0]$_DFF_P_/QN
                       to u_accumulator.bank[3].u_sram.u_ram/addr_in[0]; 2 of 12000 endpoints miss

The global route's estimate read that bank input 17 ps better than extraction, so the ECO's hold
margin is now 25 ps.

R15: the top to GDS
-------------------

The top was placed by ``make top-place`` on the slice views of R13 and taken on by hand, on 8
threads, through the stages of commit 50256bb (the same scripts that ``make`` runs), because a
``make`` at that point would have rebuilt the slice first. The slice's insertion delay in its
routed view is 218 ps at SS. Results:

=====================  ==========  ==========  ========  =========================================
Stage                  WNS (ps)    TNS (ps)    Hold      Note
=====================  ==========  ==========  ========  =========================================
Clock tree             -35.2       -1,113      +14.7     4,055 hold buffers, 4 balancing buffers
Global route           -92.3       -1,934      +3.9      no overflow, 8.5% of the resources
Detailed route                                           9,439, 882, 337, 7, 0 violations
ECO, round 1           -13.1       -71         -35.4     71 hold buffers, 10 ps margin
=====================  ==========  ==========  ========  =========================================

The worst paths after the tree are the picker's detection (``peak_energy`` to ``detect_y``), where
the capture register sits 152 ps earlier in the tree than the launch register, and at global route
scan paths into the APB registers, which the flow's own view times because it leaves ``scan_en``
free. The register tree spreads over about 150 ps: the tree builder balances the gated branches and
slices against the ungated mean, but not the ungated leaves among themselves over the 700 um L. The
hold miss after the ECO is a scan path in the FHT (``merge_second[22]`` to ``runner[19]``, capture
clock 103 ps later than launch at SS).

R17: the own checks
-------------------

The checks that the sign-off command does not make ran on the final databases of R14 and R15 (the
slice's first ECO round, 14:02, and the top's ECO round 1, 14:25), and each was seen to fail on a
damaged input from ``tests/faults/``:

================================  =========================================  ========================================
Check                             Result                                     Damaged input
================================  =========================================  ========================================
``check_targets.tcl``, slice      pass: SLVT 1.1% (517 of 47,845 cells),     40% SLVT: fails "over 32%"; hold buffers
                                  hold buffers 4.04% of cell area (3,515),   at 9.8%: fails "not under 8%"; a chain
                                  chains 1,462 to 1,463 (0.1%), all 5,849    cut by a tenth: fails "over 5%"
                                  scan flops traced in the database
``check_targets.tcl``, top        pass: SLVT 1.6% (840 of 52,009), hold      hold buffers at 11.9%: fails
                                  buffers 6.22% (5,844), own chains 4 of     "not under 10%"
                                  1,461, 20 chains traced
``gate_sim.sh scan slice``        pass, 4 chains, 37 s                       one stitch skipping a flop: fails,
                                                                             191 of 257 bits differ
``gate_sim.sh scan top``          pass on a development top netlist (clock   the same damage fails on the top too
                                  tree database) with the slice's final
                                  netlist; not run on the top's final one
``gate_sim.sh bist``              pass on the same development top:          a stuck read bit in history macro 1:
                                  ``BISTSTAT 0x1fffff``, all 20 macros       fails, ``BISTSTAT 0x1dffff``
``xcheck.sh``                     pass on RTL (12,182 core, 2,216 APB and    ``est_valid`` without reset: fails,
                                  393 TCK edges); pass on a development      1,598 unknown samples
                                  netlist in 278 s
``flat_timing.sh``                FAIL, all 8 sessions (18.6 minutes)        a slow crossing on development inputs
                                                                             fails "more than its 600 ps"
================================  =========================================  ========================================

Flat timing found what neither level's own run can see. At SS in func and bist, setup misses by
24.2 ps on slice 2's ``bist_pass[1]`` return to ``u_bist_ctrl.pass_stage1[9]``, which takes 704 ps
of the top's 600, and hold misses by 35.4 ps inside the top. At FF, hold misses by 30.2 ps at the
hop ``u_broadcast.stage2_slice[70]`` to slice 1, because the top's mean insertion delay (612.7 ps at
SS, 375 ps at FF) is below the slices' (663 to 715 ps at SS, 411 to 464 ps at FF), so data reaches
up to 65 ps before the slice's mean clock. ``scan_out[3]`` of every slice takes 289 to 292 ps of its
282. In shift and capture, hold misses by up to 587.5 ps on ``apb_pclk`` to ``clk`` registers,
which the shift constraints time as related clocks. The flat fault cannot stand as a sign-off
fault yet, since the clean design fails too.

The hold-buffer count in the database (3,515 in the slice, 5,844 in the top, cells named ``hold``
and a number) is higher than the sum that the flow's logs report (RSZ-0032), and the cause is not
known. The check counts what is in the database.

R16: the top's first sign-off run
---------------------------------

``signoff run signoff/plhd.toml -j 6`` on the top of R15 after its first ECO round (setup -13.1 ps
and hold -35.4 ps in the flow's own report), streamed with the slice of R14, 2,550 s to DRC. It
passed 19 checks, among them DRC (on sampled windows), LVS, routing, gate simulation of all runs on
the final netlist, bench, coverage, mutants, power and setup in every mode (+0.5 ps), and failed 12::

    FAIL  slack        hold/func/SS: -0.035426 ns, u_detector.u_fht.merge_second[22]$_DFF_P_/QN to runner[19]/SI
                       hold/func/FF: -0.028298 ns, sym_tvalid to u_search_ctrl.window_wait[14]/D; 92 endpoints
                       hold/shift/SS: -0.58747 ns, u_config_sync.held_window[14]/QN to cfg_window[14]/D; 147 endpoints
    FAIL  ir           drop/VDD: 3.8716 % (at most 1.9), 27.1 mV at u_detector.u_history.g_bank[0].u_sram.u_ram
    FAIL  clocks       port_skew/func/SS/clk: 0.10433 ns (at most 0.04545), u_search_ctrl.sym_data[1]
                       slew/func/TT: 97.91 ps (at most 60), u_detector.u_return.word_sum_q[48]; 8 of 6104 pins over
    FAIL  electrical   slew/func/SS: 46 pins over; worst u_detector.u_fht.u_best_gate/SE 2.022 ns (at most 0.32)
    FAIL  rtl          810 of 6279 registers' next states differ from the RTL; 239 of 584 macro inputs
    FAIL  equiv        16 of 584 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0] ...
    FAIL  structure    17 latches and 10 unread inputs not listed under [[allow]]
    FAIL  crossings    354 crossings with no [[crossing]] entry
    FAIL  sdc          scan_in and scan_out in func and bist: no [[timing.port]] gives input_ns or output_ns
    FAIL  macros       lef/plhd_slice: 12 differences from the LEF that the layout was made with
    FAIL  levels       plhd_slice: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for plhd

Causes and what followed:

* Hold. The ECO's margin of 10 ps on global-route wires left scan and input paths short on
  extracted wires, and the shift and capture modes time the ``apb_pclk`` to ``clk`` crossings as
  related clocks, where the ``apb_pclk`` tree is about 600 ps shorter than the ``clk`` tree. Open.
* IR drop. The top's own rows keep M5 straps every 5.4 um, which the slice had to halve in R13, and
  the worst point is a history macro in the north-west. Open.
* Clocks. The register tree of the top spreads over about 150 ps, and a few leaves over the long
  leg are slow. Open.
* Electrical. The clock gates' test enable, ``test_scan_mode``, is under case analysis in the flow,
  so ``repair_design`` never buffers its net across the die. Open.
* rtl. Unmatched registers in the combiner and the BIST controller, while equivalence with the
  synthesized netlist holds and the gate simulation passes every run. Cause not found. Open.
* equiv. Scan insertion rewires the slices' scan inputs, and ``[[inserted]]`` cannot name a macro's
  pins (a trial gave "matches no port of the final netlist"). Listed with a reason that starts with
  ``tool:``; the scan flush of the top stands in.
* structure, crossings, sdc. The configuration now lists the lockup latches, the unread APB bits
  with their reasons, every crossing with its scheme and reason, and zero port budgets for the
  scan ports in func and bist. A partial run (R19) checks them.
* macros and levels come from building the top by hand on older slice views (R15). A top built by
  ``make`` on the passing slice removes both.

R18: the slice signs off
------------------------

The ECO of commit 29db500 (all wires taken up, hold repaired with ``scan_en`` and BIST mode free,
10 ps of margin and 25 ps more at the SRAM clock pins) on the routed slice of R14 added 190 hold
buffers and routed clean. ``signoff run signoff/plhd_slice.toml -j 6 --record`` then gave::

    SIGNOFF PASS plhd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

=======================  =================  =================
Figure                   R14                R18
=======================  =================  =================
Setup slack, SS          +16.4 ps           +17.4 ps
Hold slack, worst        -10.9 ps (bist FF) +7.7 ps (FF)
Clock skew, latency      40 ps, 259 ps      40 ps, 259 ps
Port skew                                   17 ps
IR drop                  0.26%              0.26% (1.8 mV)
Power (workload)         61.5 mW            61.5 mW
Cell area                6,338 um2          6,352 um2
Wire length              154,010 um         154,423 um
Faults caught            2 of 2             5 of 5
=======================  =================  =================

The ECO's own report after the repair read hold -3.6 ps, since it keeps the extra 25 ps of hold
uncertainty that it put on the SRAM clock pins for the repair. The figures are recorded in
``runs/signoff.csv``. Timing at the banks rests on their typical-only
Liberty with a 10% derate, and power and IR drop count each bank at 4 mW, so those are estimates.

R19: the top's configuration, and the levels check
--------------------------------------------------

The top of R15, streamed again with the slice of R18, in
``signoff run signoff/plhd.toml --only structure,crossings,equiv,sdc,levels,macros -j 6`` with
the configuration after R16:

=============  ==========================================================================
Check          Result
=============  ==========================================================================
structure      pass, 17 lockup latches and 10 unread APB bits listed with their reasons
macros         pass, 11 of 11
levels         pass: the slice's own run R18 judged the GDS that the top holds
crossings      11 of 14: one crossing left unlisted, the status copy's core-in-reset bit
               (``u_status_sync.held_core_ready`` to ``core_in_reset``); now listed
sdc            36 of 40: zero port delays on the scan ports in func and bist are not a
               budget ("max above 0"); the SDC now gives them 10 ps, and the top's early run
               passes sdc with 40 of 40
equiv          error: ``[[inserted]]`` cannot name the slices' scan inputs ("matches no port
               of the final netlist"); the entry was taken out and the item is listed as a
               fault of the command
=============  ==========================================================================

The crossings and sdc fixes have run only in the early check, not in a whole run of the top.

R20: scan flush and BIST on the final netlists
----------------------------------------------

``scripts/gate_sim.sh scan top`` and ``scripts/gate_sim.sh bist`` on the top's final netlist of R15
with four copies of the slice's final netlist of R18, in Verilator from a random start (seed 1)::

    scan: 20 chains described, the longest of 1475 flops
    scan: TESTMODE reads 01, scan mode set
    scan: u_slice0.chain0 on scan_out[0], length 1474, not inverting: pass
    ...
    scan: chain3 on scan_out[19], length 1461, inverting: pass
    gate_sim scan: PASS
    bench: bist: BISTSTAT 0x1fffff after 10 polls
    gate_sim bist: PASS

All 20 chains shift the flush pattern with no lost or added bit (builds of 110 and 161 s, runs of
1 and 19 s). The simulations have no delays, so they say nothing about hold in shift mode, which
sign-off's shift mode times.

``scripts/xcheck.sh`` then ran in Icarus on the RTL and on the same final netlists (the netlist run
is the shorter one, without BIST) and passed both::

    xcheck: 2231 core, 405 APB and 39 TCK edges checked, 1 estimates, 1 reports
    xcheck: netlist: XCHECK PASS
    xcheck: PASS

``flow/views.tcl`` on the top of R15 at SS (the step that ``make gds`` runs for each corner) wrote
the top's abstract, its slow timing model and the hand-off copies of its netlist, parasitics,
constraints and GDS in one session. The fast and typical models of the top were not written in this
pass.

R21: the top built by make on the passing slice
-----------------------------------------------

``make top-views`` at commit 8c17ac0 built the top from its floorplan on the slice of R18 (8
threads), and ``signoff run signoff/plhd.toml -j 6 --record`` judged it. The commit adds, for the
top only: M5 straps every 2.7 um and M8/M9 pairs every 12.5 um with bump feed points along a 16 um
pad (``flow/top_pdn.tcl``, ``scripts/bumps.tcl``), a repair of the test-mode register's nets
(``flow/top_place.tcl``), corrections of the clock tree (``flow/top_cts.tcl``), a second hold round
on extracted wires (``flow/top_eco.tcl``), and hold exceptions between ``apb_pclk`` and ``clk`` in
shift and capture.

The first global route put the lockup latches ahead of the slices on register leaves up to 190 ps
after the register mean, and their half-period path into the slices failed::

    scan_lockup_slice_11 (negative level-sensitive latch clocked by clk) to u_slice2/scan_in[3]
      1015.4 clock network delay (propagated)            -63.3 slack (VIOLATED)

``flow/top_cts.tcl`` now hangs each of them on the clock net of its slice, which arrives about 300
ps before the register mean, and the tree and global route were run again. The stages then read:

=================  ===================================================================
Stage              Result
=================  ===================================================================
placement          +10 ps, 45,027 cells, no SLVT; test-mode nets buffered (5 buffers)
clock tree         mean of the ungated registers 753.7 ps at SS, 9 balance buffers,
                   3,664 hold buffers; 14 far sinks, 27 port registers and 16 lockup
                   latches moved; -30.1 ps setup
global route       no overflow, 400,580 um; -11.4 ps in ``clk``, -40.8 ps on
                   ``scan_in[16]`` to an ``apb_pclk`` flop (see below)
detailed route     0 violations (35 minutes)
ECO, first round   routed: setup 0.0 ps, hold -28.6 ps; 185 hold buffers; after its
                   route: setup +4.0 ps, hold -46.0 ps
ECO, second round  96 endpoints under 15 ps; 231 buffers (6 endpoints limited by setup);
                   after its route: setup -22.3 ps, hold -6.0 ps
=================  ===================================================================

Sign-off (SIGNOFF FAIL, 24 checks passed):

===========  ===============================================  ==================================
Check        R16                                              R21
===========  ===============================================  ==================================
equiv        fail, 16 slice scan inputs                       pass, with the slices' scan inputs
                                                              held at 0 in ``[[inserted]]``
crossings    fail, one unlisted                               pass
setup        +0.5 ps                                          -22.3 ps (slice 2 ``bist_pass`` to
                                                              ``u_bist_ctrl.pass_stage1``)
hold         -35.4 ps func, -587 ps shift and capture         -18.8 ps (FF), every mode
IR drop      3.87% VDD, 31 mW                                 8.27% VDD at ``u_slice1``, 278 mW
port skew    104 ps                                           70.7 ps, 59 of 193 over at SS
clock slew   97.9 ps at TT, 8 pins                            73.0 ps at TT, 7 pins
slew         2.0 ns at the clock gates' SE pins, 46 pins      416 ps on 13 pins of the
                                                              configuration nets to the slices
rtl          810 registers unpaired                           the same (see R22)
constrained  pass                                             fail: 34 APB ports lose their hold
                                                              check
===========  ===============================================  ==================================

The shift and capture exceptions named ``apb_pclk`` as a clock, so they also cut the hold checks
of the APB input ports, which ``constrained`` fails. They now start at the ``apb_pclk`` registers,
and ``signoff run signoff/plhd.toml --only constrained`` on the same layout then passes 33 of 33.
``--only slack`` with the changed constraints reads the same worst setup and hold as the whole run.
The ``[[inserted]]`` entry that holds the slices' scan inputs was first tried with ``--only equiv``
on the R15 layout, where it passed 6 of 6 items.
The IR figure is not comparable with R16: this run counts each slice's own power (macro power 266
mW against 20 mW), and the top grid carries that current from the bumps to the slices' M6 pins
through M7 straps 10.8 um apart. The port registers that sign-off counts include the registers at
the slices' pins (``u_broadcast.stage2_slice``), which the tree corrections did not move. Each ECO
round routes every net again, the clock nets too, and the second round, which chose its endpoints
from extracted wires, moved setup by 26 ps and hold by 40 ps from its own estimate.

An own estimate of the grid that feeding the slices needs, with OpenROAD's ``analyze_power_grid`` on
copies of this layout, the sign-off script's layer resistances and its instance powers (it reads
8.27% and 7.54% on the R21 grid, as sign-off does), not a sign-off figure:

==========================================  ======  ======  ======================
Grid                                        VDD     VSS     top's own cells, VDD
==========================================  ======  ======  ======================
R21 (M7 every 10.8 um, M8/M9 every 12.5)    8.27%   7.54%   4.92%
M7 every 5.4 um                             6.36%   6.07%   4.65%
M7 every 2.7 um                             5.63%   5.48%   4.27%
M7 every 5.4 um, M8/M9 every 6.4 um         4.12%   3.51%   2.50%
M7 every 2.7 um, M8/M9 every 6.4 um         3.31%   3.19%   2.22%
the same with M8 straps 2.0 um wide         3.00%   2.82%   1.96%
==========================================  ======  ======  ======================

The analysis feeds each slice's whole current (about 88 mA) into the M6 pins at the slice's centre
column, so the drop there also depends on how far the nearest M7 straps of each net stand from that
column: with straps moved onto ``u_slice1``'s centre, its drop fell from 8.27% to 6.62%. No grid
tried meets 1.9%, so the top grid needs a new plan (straps of both nets over each slice's centre,
and a denser or wider mesh).

The own checks on this layout: ``scripts/check_targets.tcl`` passes (SLVT 1.2%, hold buffers 6.84% of
cell area, four own chains of 1,461), ``scripts/check_floorplan.tcl`` passes, and
``scripts/gate_sim.sh scan`` passes on all 20 chains. ``scripts/flat_timing.sh`` fails in all 8
sessions (func SS setup -35.0 ps, hold -5.0 ps, FF hold -18.8 ps, and the hop budgets listed in
``signoff/pending``); the -587 ps of shift and capture is gone.

``.ci/run`` in a clean clone with an empty HOME failed at commit 5a55def on the top's early sign-off
(``shift.sdc:37: no valid objects specified for -to``: the synthesized netlist has no scan flops),
and passed all 8 steps in 485 s at commit af9cd28, where the exception applies only once scan flops
exist.

R22: the slice with registers kept as the RTL has them
------------------------------------------------------

The top's ``rtl`` check (R16) left 810 registers and 223 history-macro inputs unpaired. The cause is
in synthesis, not in the layout: Yosys settles the don't-care start value of registers that have no
reset, merges those with equal next-state logic (the four history collars' command registers into
bank 0's, the CORDIC stages' sign-extension bits, ``est_times24`` into ``est_times3``) and replaces
those that only ever load one value by that constant (``run_est[0]``, ``hold_est[0]``,
``word_end[2:1]``). The check starts every register that its reset simulation does not load at 0,
so it cannot pair a register loaded under an enable with a constant 1, and the guesses built on
those registers fall. Runs of ``signoff run ... --only rtl`` on synthesized netlists (databases
linked from them, no layout):

=================================================  =====  ======  =============================
Synthesis                                          Flops  Cells   rtl
=================================================  =====  ======  =============================
flow/synth.tcl as committed, top                   6,087  43,320  810 of 6,279 registers unpaired
``synth -nofsm``, top                              6,082  43,347  788 unpaired
coarse and fine steps with ``-keepdc``, top        6,398  44,204  pass
the same, slice                                    5,911  42,935  pass
=================================================  =====  ======  =============================

The ``-keepdc`` variant runs the passes of ``synth -run coarse:fine`` and ``-run fine:check``
one by one with ``-keepdc`` on each ``opt``, ``opt_expr`` and ``wreduce``, and ``opt -purge
-keepdc`` after the flops are renamed::

    opt_expr -keepdc; opt_clean; check; opt -nodffe -nosdff -keepdc; fsm; opt -keepdc
    wreduce -keepdc; peepopt; opt_clean; alumacc; share; opt -keepdc; memory -nomap; opt_clean
    opt -fast -full -keepdc; memory_map; opt -full -keepdc
    techmap -map +/techmap.v -map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    opt -fast -keepdc; hierarchy -check; check

A copy of the tree with this change built the slice with ``make slice-views`` in a folder of its
own (8 threads) and ran ``signoff run signoff/plhd_slice.toml -j 6 --record`` on it:

=======================  ===============  ====================================================
Figure                   R18 (29db500)    R22 (-keepdc)
=======================  ===============  ====================================================
Verdict                  SIGNOFF PASS     SIGNOFF FAIL: slack, electrical
Registers                5,849            5,911
Cell area                6,352 um2        6,470 um2
Setup, worst mode        +17.4 ps         -32.5 ps (bist, SS: ``rst_n`` to
                                          ``u_accumulator.bank[2].u_sram.check_pending``)
Hold                     +7.7 ps          +5.0 ps
Slew                     pass             13 pins at 396 ps against 320 (SS)
IR drop                  0.26%            0.28%
rtl, equiv               pass             pass
=======================  ===============  ====================================================

The slew misses sit on one net, the output of ``_65444_`` (an INVx1 driving nine buffers), which
decodes BIST mode without scan mode from the slice's two test inputs. Every mode holds those
inputs by case analysis, so the flow's ``repair_design`` treats the net as a constant and leaves
it unbuffered, the fault that ``flow/top_place.tcl`` mends at the top. With the collars no longer
merged, the net has more loads than before. The ``-keepdc`` change is therefore not committed
yet: it needs the same test-net repair in the slice's placement and a look at the reset path in
BIST mode, then both levels built again.

R23: the slice with registers kept, BIST paths repaired
-------------------------------------------------------

The ``-keepdc`` synthesis of R22 is committed (e6e8451), with two changes to the flow that R22 called for:

* The slice's placement frees its three test inputs for ``repair_design``, so that the net decoding
  BIST mode without scan mode is buffered (R22: 396 ps of slew on 13 pins).
* Every stage from placement on frees BIST mode for setup and hold repair (the ``bist_mode_pin``
  procedure of ``flow/setup.tcl``: the slice's input, or the TAP register's output at the top).
  R22 was repaired with BIST mode held at 0 and missed setup by 32.5 ps in sign-off's bist mode.

The placement's repair then started from -157.5 ps at ``u_accumulator.bank[2].u_sram.check_pending``
(a BIST-only path) and ended at +0.29 ps. After the tree the worst path was the reset input into
the correlator's fill clock gate (``rst_n`` to ``u_correlator.u_fill_gate/ENA``, -26.3 ps at
global route), whose enable takes ``valid_in | ~rst_n`` against the gate's early clock and a 68 ps
setup time. The ECO stage closed it on its estimates:

    eco: routed setup WNS -4.7 ps, hold WNS 6.7 ps with the test modes free
    eco: setup WNS 3.3 ps, hold WNS -1.1 ps with the test modes free, after the repair

``make slice-views`` (8 threads) built it, and ``signoff run signoff/plhd_slice.toml -j 6`` judged
it. Every check passed but ``record``, since the run's wire length (157,943 um) lay 2.3% above the
recorded 154,423 um of R18; ``signoff run signoff/plhd_slice.toml -j 5 --record`` then renewed
``runs/signoff.csv``.

=======================  ===============  ====================================================
Figure                   R18 (29db500)    R23
=======================  ===============  ====================================================
Verdict                  SIGNOFF PASS     SIGNOFF PASS with --record (first run: record only)
Synthesized cells        42,325           42,931
Die                      14,015 um2       14,192 um2 (167.400 x 84.780 um)
Cell area                6,352 um2        6,466 um2
Setup, worst mode, SS    +17.4 ps         +0.8 ps (func and bist)
Hold, FF                 +7.7 ps          +6.8 ps
IR drop                  0.26%            0.29%
Power                    61.5 mW          61.9 mW
rtl, equiv               pass             pass
=======================  ===============  ====================================================

The setup margin is thin: 0.8 ps at SS. The slice's die grew with its cells, since the floorplan
sizes it from the synthesized area, so the top's floorplan changes with it.
