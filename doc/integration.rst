PLHD integration notes
======================

PLHD is delivered as one hardened block, ``plhd``, which contains four hardened ``plhd_slice``
blocks. You place it in the demodulator as an L around the LDPC decoder, which takes the block's
north-east corner. This note gives what you need to connect, power, clock, reset and test it. The
ports and registers are specified in "PLHD interface", the function and budgets in "PLHD
specification".

Hand-off views
--------------

The finishing stage of the flow will build these views from a clean checkout into
``build/handoff/``, and none of them will be committed. That stage is not written yet: the flow now
ends at placement, so only the placed databases and the chain descriptions exist.

=====================================  ===========================================================
View                                   Use
=====================================  ===========================================================
``plhd.gds``, ``plhd_slice.gds``       Layout, slices as cells of the top's GDS
``plhd.lef``, ``plhd_slice.lef``       Abstracts, pins on M7 (top) and M6 (slice)
``plhd_{slow,typical,fast}.lib``       Timing models, one corner each
``plhd.v``, ``plhd_slice.v``           Final netlists
``plhd_{slow,fast}.spef``              Parasitics of the final layout
``plhd_{func,bist,shift,capture}.sdc`` Constraints by mode
``scan_chains_*.txt``                  Chain descriptions of both levels
``bist.rst``                           BIST procedure (this note, section Memory test)
=====================================  ===========================================================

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
