PLHD integration notes
======================

PLHD is delivered as one hardened block, ``plhd``, which contains four hardened ``plhd_slice``
blocks. You place it in the demodulator as an L around the LDPC decoder, which takes the block's
north-east corner. This note gives what you need to connect, power, clock, reset and test it. The
ports and registers are specified in "PLHD interface", the function and budgets in "PLHD
specification".

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from a clean checkout into
``build/plhd/views/`` and ``build/plhd_slice/views/``, and ``manifest.txt`` there lists each level's
files with their SHA-256 sums. None of them is committed. ``LEVEL`` below stands for ``plhd`` or
``plhd_slice``.

========================================  ============================================================
View                                      Use
========================================  ============================================================
``LEVEL.gds``                             Layout. The top's GDS holds the slices as cells
``LEVEL.lef``                             Abstract. Signal pins are on M4 (west edge) and M5 (south
                                          edge) at the top and on M5 at the slice. Every routing
                                          layer is blocked over the whole outline. The supply pins
                                          are the M9 straps at the top and the M6 straps at the slice
``LEVEL_{slow,typical,fast}.lib``         Timing models at SS, TT and FF, each written in a session
                                          with only its corner loaded, from the functional SDC
                                          without ``set_driving_cell``
``LEVEL.v``                               Final netlist, without physical cells
``LEVEL_rcmax.spef``,                     Parasitics of the final layout at maximum and minimum RC.
``LEVEL_rcmin.spef``                      The kit's extraction rules hold a single corner, so both
                                          files hold the same extraction
``LEVEL_{func,bist,shift,capture}.sdc``   Constraints of each mode, written by OpenSTA from the
                                          level's SDC on the routed level. Each port delay counts
                                          from the clock pin of the register nearest the mean clock
                                          arrival (``-reference_pin``), so these files time the level
                                          from its netlist and SPEF without other scripts
``plhd_scan.txt``,                        Scan chain descriptions (section Scan)
``plhd_slice_scan.txt``
``plhd_bist.vec``                         BIST vectors for the TAP (section Memory test)
========================================  ============================================================

``LEVEL.sdc`` and ``LEVEL.spef`` are the flow's own copies for the level above. ``LEVEL.sdc`` is the
committed functional SDC, which needs the sign-off command's SDC procedures, so use
``LEVEL_func.sdc`` instead.

The timing models carry no on-chip variation on their setup and hold checks. Measured with
``scripts/view_timing.tcl`` on the slice of run R29 at its own level: at a slice input,
the 5% derates on the slice's own clock tree and on the pin-to-register path cost 20 ps of setup
and 20 ps of hold at SS and 11 ps of each at FF, which the model does not show. The derates do
apply to the models' clock-to-output arcs, and output setup then agrees with the netlist within
1 ps. The models' minimum clock-to-output is 8 to 17 ps longer than the netlist's, so output hold
read through a model is optimistic by that much.

The same comparison on the top of run R31 (``scripts/view_timing.tcl``, ``LEVEL=plhd``, each port
with a delay of 0 against its clock, the global derates applied to the model's delay arcs, reports
in ``build/view_timing/plhd_CORNER_derated.rpt``), as the model's slack less the netlist's,
largest in each port group:

==============================  ==============  ==============
Ports and check                 SS              FF
==============================  ==============  ==============
``sym_*`` inputs, hold          47.3 ps         28.5 ps
``sym_*`` inputs, setup         48.7 ps         31.5 ps
``est_*`` outputs, setup        0.7 ps          0.7 ps
``est_*`` outputs, hold         28.1 ps         14.3 ps
``rpt_*`` outputs, setup        0.7 ps          0.6 ps
``rpt_*`` outputs, hold         27.0 ps         14.2 ps
``apb_*``, hold                 17.8 ps         9.9 ps
``apb_presetn``, setup          118.7 ps        76.8 ps
``tap_*``, hold (``tap_tdo``)   25.8 ps         12.3 ps
``tap_trst_n``, setup           56.4 ps         35.0 ps
``scan_*``, hold                49.7 ps         30.3 ps
``scan_in``, setup              -791.3 ps       -834.6 ps
``rst_n``, setup                730.7 ps        454.8 ps
==============================  ==============  ==============

A positive figure means that the model is optimistic by that much. Output setup agrees within 1 ps;
every other check through the top's model is optimistic, most at the inputs, whose checks carry no
on-chip variation over the top's clock insertion of about 800 ps at SS. The ``scan_in`` setup
figure is pessimistic. The figures at ``rst_n`` and ``apb_presetn``, which reach reset
synchronizers, were not traced in this run. When you time ``plhd`` through its models, give its
ports at least these allowances, or time it from its netlist and SPEF with ``plhd_MODE.sdc``.

Placement and pins
------------------

The block's outline is a rectangle with the north-east corner kept clear for the LDPC decoder.
That corner carries placement, routing and power blockages on every layer inside the block, so you
can route the LDPC decoder's own nets over it only from outside the block's abstract. Symbols
(``sym_*``), ``clk`` and ``rst_n`` are on the west edge. Every other port (``est_*``, ``rpt_*``,
``apb_*``, ``tap_*``, ``scan_*``) is on the south edge. Signal pins of the top are on M4 and M5
tracks, and the top routes signals up to M7. M8 and M9 carry the power grid.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in M8 and M9 straps that you feed from
bumps on a 50 um array, VDD and VSS alternating, each on a 16 um square pad. The M9 straps, 2.0 um
wide, stand in VDD and VSS pairs every 6.25 um, centred so that every pad covers two or three
straps of its own net; the M8 straps, 1.7 um wide, stand in pairs every 5.4 um. The static IR-drop budget of 3% per rail at 1.25
times full-load power is shared between the levels: 1.9% at the top and 0.5% in a slice at the
workload's power, so the two levels' drops add to 2.4%, which scales to 3% at 1.25 times that power.

The latest figures are those of run R60, the top of the current design (R58's build of 41a0e73,
its last two ECO rounds redone at 15c36f3; SIGNOFF OPEN on the TDO rows, see the README), with
R58's slice,
from the sign-off command's static analysis at the workload's power, with the macros counted at
the specification's figure (so both are estimates):

============================  ================  ================  ====================
Figure                        VDD               VSS               Run
============================  ================  ================  ====================
Power, top with its slices    280.0 mW                            R60
Power, one slice              61.7 mW                             R58
Drop at the top               1.78% (12.5 mV)   1.79% (12.5 mV)   R60
Drop in a slice               0.27% (1.9 mV)    0.27% (1.9 mV)    R58
Sum                           2.05%             2.06%
Sum at 1.25 times load        2.56%             2.58%             against 3% per rail
============================  ================  ================  ====================

R47, the build that release 1.0 rests on (its top signed off by R48; see the README), read 279.7
mW and the same drops, and so did R31, R32, R42, R44 and R59.

Clocks
------

=============  ===========  =====================================================================
Clock          Period       Notes
=============  ===========  =====================================================================
``clk``        909 ps       1.1 GHz in functional and BIST use, 10 ns in scan shift and capture
``apb_pclk``   5 ns         10 ns in scan shift and capture
``tap_tck``    20 ns        Every mode. ``tap_tdo`` changes on the falling edge
=============  ===========  =====================================================================

The three clocks are asynchronous to each other. Every crossing inside the block is synchronized,
and the constraints bound each crossing path to one period of the faster clock.

``tap_tdo`` changes on the falling edge of ``tap_tck`` and is strobed in the quarter period before
the rising edge (section Memory test), so from the earliest strobe only 5 ns remain after the
falling edge. The constraints hold the block to 1.5 ns from the falling edge at its TAP registers
(the ``tap_tck`` insertion is in the table below), which leaves an output budget of 3.5 ns for
your wiring and the tester. That is less than the 10 ns TAP I/O delay of the specification, which
no TDO launched half a period before its capture can meet. The other TAP ports have their 10 ns.

Balance your clock tree against the insertion delay from each clock port to the registers of the
whole block, top and slices together. ``scripts/clock_insertion.tcl`` measures it on both levels'
final netlists and SPEF, timed flat at SS and FF without on-chip variation, and lists the SRAM
clock pins separately; ``make signoff`` runs it at both corners. The figures are those of run R60,
the top of the current design (see above), in ps from the clock port, without on-chip variation,
at SS (the FF run of the same script gives ``clk`` 301.2 to 483.4 ps at all registers, mean 439.3,
``apb_pclk`` 72.0 to 84.4 ps and ``tap_tck`` 43.6 to 52.0 ps):

==============  ============  ==========  =======  =======  =======  ======
Clock           Registers     Count       Min      Mean     Max      Spread
==============  ============  ==========  =======  =======  =======  ======
``clk``         all           29,513      503.3    702.6    773.5    270.2
``clk``         top's own     5,865       503.3    704.9    773.5    270.2
``clk``         ``u_slice0``  5,912       694.7    707.8    722.5    27.8
``clk``         ``u_slice1``  5,912       695.2    708.3    723.0    27.8
``clk``         ``u_slice2``  5,912       699.5    712.6    727.3    27.8
``clk``         ``u_slice3``  5,912       666.2    679.3    694.0    27.8
``apb_pclk``    all           503         126.1    130.9    145.2    19.1
``tap_tck``     all           55          76.2     77.2     95.7     19.5
==============  ============  ==========  =======  =======  =======  ======

The slices' ``clk`` pins see 455.5 to 488.7 ps, and the 20 SRAM clock pins 752.0 to 796.6 ps.

Resets and power-up
-------------------

``rst_n`` and ``apb_presetn`` are active low and may be asserted and released at any time. Each is
sampled by a plain two-flop synchronizer in its own clock domain for both edges, so its clock must
run while it is asserted. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``apb_presetn`` for
at least 4 ``apb_pclk`` cycles. At power-up, assert both together with both clocks running and
hold them together for at least 10 ``apb_pclk`` cycles, because the commit and status handshakes
between the two domains are cleared only after the APB side has seen both resets for six
``apb_pclk`` edges. Run ``clk`` at least twice as fast as ``apb_pclk``, as at the rated clocks,
since the handshakes count on the core answering a request within that time.

``tap_trst_n`` resets the TAP asynchronously. Tie it low, or drive it low, whenever the TAP is not
used. With ``tap_trst_n`` low the TAP is in Test-Logic-Reset with scan and BIST modes off, even
with ``tap_tck`` stopped.

Bring-up
--------

1. Release ``apb_presetn`` and ``rst_n``.
2. Write PERIOD, WINDOW, PASSES, THRESHOLD and, if needed, CENTER0 to CENTER3.
3. Write CTRL = 0x3 (enable and commit) and poll STATUS until bit 1 (commit busy) is 0 and bit 0
   (configured) is 1. A refused commit answers PSLVERR and sets STATUS[3].
4. Symbols on ``sym_*`` are now searched. Each search ends with one report on ``rpt_*``, and each
   detection sends one estimate on ``est_*`` 31 cycles after the header's last symbol.

Memory test
-----------

BIST runs March C- on all 20 SRAM macros at 1.1 GHz and is controlled through the TAP, as "PLHD
interface", section BIST, describes. For product test, ``make gds`` writes the whole TAP sequence as
a vector file, ``build/plhd/views/plhd_bist.vec``, with ``scripts/bist_vectors.tcl``. The script
takes the instruction codes, register lengths and fields from the TAP table of "PLHD interface" and
the run length from its BIST section, and it stops if either cannot be read or if the final
netlists lack one of the 20 macros. ``scripts/gate_sim.sh bist`` replays this file on the final
netlists, so the file that you receive is the one that passed there. ``scripts/gate_sim.sh bist
rtl`` replays it on the RTL.

Hold the other pins as follows while the vectors run:

======================================================  ======================================================
Pin                                                     Setting
======================================================  ======================================================
``clk``                                                 909 ps period, running throughout
``apb_pclk``                                            5 ns period, running throughout
``rst_n``, ``apb_presetn``                              Asserted together for the times in section Resets and
                                                        power-up, and released before the first vector
``tap_trst_n``                                          Low at power-up, high from at least one TCK period
                                                        before the first vector
``tap_tck``                                             20 ns period, one vector per period
``scan_en``, ``scan_in``, ``sym_tvalid``, ``apb_psel``  0
======================================================  ======================================================

Lines that begin with ``#`` are comments, and the line ``cycles N compared M`` gives the number of
cycles and of compared TDO strobes. Every other line is one TCK cycle, which starts low and ends with
the falling edge:

=========  ===============================================================================
Field      Meaning
=========  ===============================================================================
cycle      Cycle number, from 1
TMS, TDI   Applied in the low phase, for the rising edge in this cycle
TDO        Expected value, strobed in the quarter period before the rising edge
mask       1 where TDO is compared. The first five cycles, which bring the TAP to
           Test-Logic-Reset from any state, are not compared
state      TAP state during the cycle
label      ``pass[n]=INSTANCE`` on the strobe of pass bit n, ``done`` or ``running`` on
           those BISTSTAT bits, ``-`` elsewhere
=========  ===============================================================================

The file resets the TAP by TMS and reads IDCODE. It then sets BIST mode (TESTMODE = 0b10), starts
the run (BISTCTRL = 1) in cycle 76 and reads BISTSTAT once while the run is going, which must give
running 1 in cycle 111 and every other bit 0. It waits in Run-Test/Idle, reads BISTSTAT again with
done 1 and all 20 pass bits 1, clears both test modes and ends in Test-Logic-Reset. The file has
418 cycles, 8.4 us at 50 MHz.

The run takes 5,153 ``clk`` cycles from ``running`` to ``done``. It starts at most 4 ``clk`` cycles
after the rising edge of TCK that leaves Update-DR, and ``done`` reaches the TAP through two TCK
flops. The second BISTSTAT is captured 296 TCK cycles after the start, which covers the run for
``clk`` periods up to 1.136 ns. If you test with a slower ``clk``, write the file again with
``CLK_PERIOD_NS`` set to your period.

The second BISTSTAT shifts out bit n in cycle 373 + n, and ``done`` in cycle 393. Bank b of a slice
holds the window positions p with p mod 4 = b, and history macro m the symbols whose counter bits
11:10 equal m.

========  =====  ====================================================  ====================
Pass bit  Cycle  Macro instance                                        Macro
========  =====  ====================================================  ====================
0         373    ``u_slice0/u_accumulator.bank[0].u_sram.u_ram``       Slice 0, bank 0
1         374    ``u_slice0/u_accumulator.bank[1].u_sram.u_ram``       Slice 0, bank 1
2         375    ``u_slice0/u_accumulator.bank[2].u_sram.u_ram``       Slice 0, bank 2
3         376    ``u_slice0/u_accumulator.bank[3].u_sram.u_ram``       Slice 0, bank 3
4         377    ``u_slice1/u_accumulator.bank[0].u_sram.u_ram``       Slice 1, bank 0
5         378    ``u_slice1/u_accumulator.bank[1].u_sram.u_ram``       Slice 1, bank 1
6         379    ``u_slice1/u_accumulator.bank[2].u_sram.u_ram``       Slice 1, bank 2
7         380    ``u_slice1/u_accumulator.bank[3].u_sram.u_ram``       Slice 1, bank 3
8         381    ``u_slice2/u_accumulator.bank[0].u_sram.u_ram``       Slice 2, bank 0
9         382    ``u_slice2/u_accumulator.bank[1].u_sram.u_ram``       Slice 2, bank 1
10        383    ``u_slice2/u_accumulator.bank[2].u_sram.u_ram``       Slice 2, bank 2
11        384    ``u_slice2/u_accumulator.bank[3].u_sram.u_ram``       Slice 2, bank 3
12        385    ``u_slice3/u_accumulator.bank[0].u_sram.u_ram``       Slice 3, bank 0
13        386    ``u_slice3/u_accumulator.bank[1].u_sram.u_ram``       Slice 3, bank 1
14        387    ``u_slice3/u_accumulator.bank[2].u_sram.u_ram``       Slice 3, bank 2
15        388    ``u_slice3/u_accumulator.bank[3].u_sram.u_ram``       Slice 3, bank 3
16        389    ``u_detector.u_history.g_bank[0].u_sram.u_ram``       History macro 0
17        390    ``u_detector.u_history.g_bank[1].u_sram.u_ram``       History macro 1
18        391    ``u_detector.u_history.g_bank[2].u_sram.u_ram``       History macro 2
19        392    ``u_detector.u_history.g_bank[3].u_sram.u_ram``       History macro 3
========  =====  ====================================================  ====================

A failing macro reads 0 in its own pass bit, with done 1, so the tester sees TDO 0 against an
expected 1 in that macro's cycle and in no other. A stuck read bit in history macro 1, for example,
fails cycle 390 only. A run that has not ended reads done 0 in cycle 393 and every pass bit 0, which
means that ``clk`` ran slower than the wait allows or stopped. A run that did not start reads running
0 in cycle 111, which points to a core held in reset or a stopped ``clk``. The BIST register (0x3C) shows the same result
over APB.

Scan
----

The block has 20 scan chains. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. Chains 0 to
15 run through the slices, where n = 4s + c is chain c of slice s, with top flops ahead of the
slice's scan input. Chains 16 to 19 are the top's own. Set up the test as follows:

1. Set scan mode through the TAP: load IR 0x2 (TESTMODE) and shift in 0b01. The TAP is not on the
   chains, so scan mode stays set while you shift and capture.
2. Shift with ``scan_en`` high at 100 MHz, with ``clk`` and ``apb_pclk`` pulsed together.
3. Capture with ``scan_en`` low and one pulse of ``clk`` or of ``apb_pclk`` per capture, never both.
   The ``apb_pclk`` tree is about 500 ps shorter than the ``clk`` tree, so a capture that pulsed both
   would break hold on the paths between the domains. With one clock per pulse, a path from one
   domain to the other is launched by the last shift edge and captured a tester period later.
4. After leaving scan mode, assert ``rst_n`` before the next search, because scan mode leaves the
   core's state undefined. Assert ``apb_presetn`` together with it, as at power-up (section Resets
   and power-up), and release both with the functional clocks running. Every ``clk`` and
   ``apb_pclk`` flop is on a chain, so a shift leaves chain data in the APB registers and in the
   handshakes between the two domains, which clear only after both resets have been held together
   for 10 ``apb_pclk`` cycles. Without a shift the APB registers keep their values, and ``rst_n`` alone is enough.

Change ``scan_en`` from 0 to 4 ns after a clock edge, as for the other scan ports. On the routed
top of run R60 (the current design) it reaches every SE pin within 4.27 ns of the port at SS,
slice 2 at the end of the long leg last, with 1.56 ns of setup slack left at 100 MHz, and its hold
slack is at least 39.7 ps at FF. A slice alone settles within 1.46 ns of its pin (R58's slice,
measured in R60). A change of ``scan_en`` at the pin therefore needs 4.27 ns, plus the flops'
setup time, before the next clock edge.

A lockup latch (DLLx1, open while its clock is low) stands wherever a chain passes from
``apb_pclk`` flops to ``clk`` flops, and ahead of each slice's scan input.

Chain descriptions
~~~~~~~~~~~~~~~~~~

``build/plhd/views/plhd_scan.txt`` describes the 20 chains of the block, and
``build/plhd_slice/views/plhd_slice_scan.txt`` the four chains of a slice. ``scripts/scan_description.tcl``
writes each from the level's final database and the chain file of the placement stage. It traces
every connection in the database through buffers and inverters and stops on any difference from the
chain file, on an inverted clock or shift enable, and on a scan flop or lockup latch that is on no
chain. The top's chains through the slices list the slice's elements too, named
``u_slice<s>/INSTANCE``, so the top's file alone holds every element of the block. A slice tested
on its own shifts with ``test_scan_mode`` held high.

Lines that begin with ``#`` are comments. A chain of the top with a lockup latch reads as follows::

    design plhd
    enable scan_en 1
    chain 16 scan_in[16] scan_out[16] length L latches K output_invert O
    flop 1 INSTANCE CELL apb_pclk 0
    flop 2 INSTANCE CELL apb_pclk 1
    ...
    flop P INSTANCE CELL apb_pclk 0
    latch P scan_lockup_16_0 DLLx1_ASAP7_75t_R apb_pclk 1
    flop P+1 INSTANCE CELL clk 1
    ...
    end 16

=================  ==========================================================================
Field              Meaning
=================  ==========================================================================
``design``         The level
``enable``         The shift enable and the level at which it shifts
``chain``          Chain number N, its ports, L flops, K lockup latches and O
``flop``           Shift position P, from 1 at ``scan_in``, instance, cell, clock and I
``latch``          The position of the flop before it, instance, cell, clock and I
``end``            End of chain N
=================  ==========================================================================

CLOCK is the port that clocks the element, ``clk`` or ``apb_pclk``. I is 1 where the element's state
is the complement of the bit applied at ``scan_in``. A flop's state is its register value, the
complement of its QN, and a latch's state is its Q. ASAP7's scan flop SDFH has only QN, so I
alternates from flop to flop, while a latch passes its bit on unchanged. O is 1 where ``scan_out``
is the complement of the bit applied at ``scan_in`` L shift pulses earlier.

With these, you form patterns as follows. The bit applied at ``scan_in`` before shift pulse k sits
in the flop at position P after pulse k + P - 1, complemented where I is 1. After a capture, the
value r of the flop at position P appears on ``scan_out`` before unload pulse L - P + 1 as
r XOR I XOR O.

``scripts/gate_sim.sh scan`` reads these files. It shifts a flush pattern through every chain and
checks each chain's length and O at ``scan_out``. It then fills every chain from a pseudo-random
sequence and compares the state of every flop and latch with the bit that P and I place there.
