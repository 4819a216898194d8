PLHD integration notes
======================

PLHD is delivered as one hardened block, ``plhd``, which contains four hardened ``plhd_slice``
blocks. You place it in the demodulator as an L around the LDPC decoder, which takes the block's
north-east corner. This note gives what you need to connect, power, clock, reset and test it. The
ports and registers are specified in "PLHD interface", the function and budgets in "PLHD
specification".

Hand-off views
--------------

``make gds`` builds these views from a clean checkout into ``build/plhd/views/`` and
``build/plhd_slice/views/``; none of them is committed. The chain descriptions are
``build/plhd/scan_chains.txt`` and ``build/plhd_slice/scan_chains.txt``.

=====================================  ===========================================================
View                                   Use
=====================================  ===========================================================
``plhd.gds``, ``plhd_slice.gds``       Layout; the top's GDS holds the slices as cells
``plhd.lef``, ``plhd_slice.lef``       Abstracts, pins on M4 and M5 (top) and M6 (slice); every
                                       layer up to the top layer is blocked over the outline
``plhd_{slow,typical,fast}.lib``       Timing models, each written in a session with only its
                                       corner loaded, from the functional SDC without
                                       ``set_driving_cell``
``plhd.v``, ``plhd_slice.v``           Final netlists, without physical cells
``plhd.spef``, ``plhd_slice.spef``     Parasitics of the final layout, from the flow's extraction
``plhd.sdc``, ``plhd_slice.sdc``       Functional constraints; the other modes are in
                                       ``constraints/LEVEL/{bist,shift,capture}.sdc``
``scan_chains.txt``                    Chain descriptions of each level
=====================================  ===========================================================

The timing models give each input a single setup and hold value against ``clk``, computed with no
transition at the model's ``clk`` pin. A real clock transition there delays the level's own tree:
flat timing of run R25 read ``u_slice1``'s input registers 10.6 ps later at FF than the slice's
model did. The top keeps 12 ps more hold margin at the slices' inputs for that reason. Give
``plhd``'s inputs the same allowance when you time the block through ``plhd_fast.lib``, or time
it from its netlist and SPEF.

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

Resets and power-up
-------------------

``rst_n`` and ``apb_presetn`` are active low and may be asserted and released at any time. Each is
sampled by a plain two-flop synchronizer in its own clock domain for both edges, so its clock must
run while it is asserted. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``apb_presetn`` for
at least 4 ``apb_pclk`` cycles. At power-up, assert both together with both clocks running, because
the commit and status handshakes between the two domains clear only while both are in reset.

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

BIST tests all 20 SRAM macros at 1.1 GHz through the TAP:

1. Load IR 0x2 (TESTMODE) and shift in 0b10 (BIST mode on, scan mode off).
2. Load IR 0x3 (BISTCTRL) and shift in 1 to start the run.
3. Load IR 0x4 (BISTSTAT) and shift out 22 bits until bit 20 (done) is 1. Bits 19 to 0 are the
   pass bits: bit 4s+b is bank b of slice s, bits 16 to 19 are the four history macros.
4. Load IR 0x2 and shift in 0b00 to leave BIST mode. The core restarts its search.

A run takes about 5,200 ``clk`` cycles. The BIST register (0x3C) shows the same result over APB.

Scan
----

The block has 20 scan chains: ``scan_in[4s+c]`` to ``scan_out[4s+c]`` is chain c of slice s, and
bits 16 to 19 are the top's own chains. Set scan mode with TESTMODE = 0b01 through the TAP, then
shift with ``scan_en`` high at 100 MHz. ASAP7's scan flop has only an inverting output, so each
flop inverts the bit it passes on. The chain description files give every element in shift order
with its inversion, so that the tester's patterns can be formed from them. Lockup latches stand
wherever a chain passes between ``clk`` and ``apb_pclk`` flops or between top and slice flops.
Shift with ``clk`` and ``apb_pclk`` pulsed together, and capture with one of them only. The two
trees differ by about 500 ps, so paths between the domains hold only when each capture pulses a
single clock.
