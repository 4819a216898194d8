PLHD interface
==============

PLHD takes timing-recovered symbols on an AXI4-Stream without ready, searches them for DVB-S2X
physical-layer headers and sends one 24-bit frequency estimate per detected header and one 64-bit
report per search. You configure it over APB3 and run its memory test through an IEEE 1149.1 TAP.
This document gives what is seen at the ports of ``plhd`` and ``plhd_slice`` and at the registers.
The computation behind the results is in "PLHD specification", section Numerics, and the reference
model in ``model/`` computes every value named here.

Cycle convention
----------------

Core cycles are counted at rising edges of ``clk``. A symbol is "in cycle c" when ``sym_tvalid`` is
high at the rising edge c that samples it. An output is "in cycle c" when it is high at rising edge c.
With this convention, a symbol in cycle 0 is in the input register in cycle 1, and the estimate for a
header whose last symbol is in cycle 0 is in cycle 31.

Top ports
---------

======================  ====  =====  ==============  ====================================================
Port                    Dir   Width  Clock           Function
======================  ====  =====  ==============  ====================================================
``clk``                 in    1                      Core clock, 1.1 GHz
``rst_n``               in    1      ``clk``         Core reset, active low, asynchronous at the pin
``sym_tvalid``          in    1      ``clk``         Symbol valid. There is no ready, so every valid
                                                     symbol is taken
``sym_tdata``           in    16     ``clk``         [7:0] I, [15:8] Q, signed two's complement
``est_tvalid``          out   1      ``clk``         One-cycle pulse per detection
``est_tdata``           out   24     ``clk``         Signed frequency estimate, 2^-24 cycles per symbol
``rpt_tvalid``          out   1      ``clk``         One-cycle pulse per report
``rpt_tdata``           out   64     ``clk``         Report word (below)
``apb_pclk``            in    1                      APB clock, 200 MHz
``apb_presetn``         in    1      ``apb_pclk``    APB reset, active low, asynchronous at the pin
``apb_psel``            in    1      ``apb_pclk``    APB3 select
``apb_penable``         in    1      ``apb_pclk``    APB3 enable
``apb_pwrite``          in    1      ``apb_pclk``    APB3 write
``apb_paddr``           in    8      ``apb_pclk``    Byte address, word aligned
``apb_pwdata``          in    32     ``apb_pclk``    Write data
``apb_prdata``          out   32     ``apb_pclk``    Read data
``apb_pready``          out   1      ``apb_pclk``    Transfer done
``apb_pslverr``         out   1      ``apb_pclk``    Transfer refused
``tap_tck``             in    1                      Test clock, 50 MHz
``tap_tms``             in    1      ``tap_tck``     Test mode select
``tap_tdi``             in    1      ``tap_tck``     Test data in
``tap_trst_n``          in    1                      Test reset, active low, asynchronous
``tap_tdo``             out   1      ``tap_tck``     Test data out, changes on the falling edge
``scan_en``             in    1                      Scan shift enable, low in functional and BIST use
``scan_in``             in    20                     Chain inputs. Bit 4s+c is chain c of slice s,
                                                     bits 19:16 are the top's own chains
``scan_out``            out   20                     Chain outputs, same order. Tied low in RTL, the
                                                     flow stitches the chains
======================  ====  =====  ==============  ====================================================

``est_tdata`` and ``rpt_tdata`` hold their last value between pulses and are 0 after a core reset.

Estimate
~~~~~~~~

``est_tvalid`` is high for one cycle per detection, in cycle d + 31, where d is the cycle of the
detected window position's last header symbol at ``sym_tdata``. This latency is the same for every
gap pattern of ``sym_tvalid``, because the detection uses only the detected position and the two
before it. ``est_tdata`` is the carrier offset in units of 2^-24 cycles per symbol, two's
complement, wrapping at 24 bits. No estimate is sent for a search without a detection.

Report
~~~~~~

One report is sent for every search that ends. Reports leave in the order of their searches. A
search dropped by a commit, BIST start or core reset does not end, gets no report and is not
counted in ``SEARCHES``.

==========  ===========================================================================
Bits        Field
==========  ===========================================================================
9:0         Refined window position of the detection, 0 without a detection
11:10       Slice that won the refined position, 0 without a detection
35:12       Energy of the refined position (winning slice), 0 without a detection
42:36       PLS code {b1, b2, b3, b4, b5, b6, b7}, b1 in bit 42
54:43       FHT margin, 0 to 4095
57:55       Copies of the header combined, 0 to 4
58          Detected
63:59       Search number, low 5 bits (searches ended since core reset before this one)
==========  ===========================================================================

A detection starts a combiner job, and a search without a detection queues a report-only job.
Jobs run one at a time in order of their searches. A job starts in cycle t_s, the later of
r + 20 and the cycle after the previous job's last cycle. For a detection at position p, r is the
cycle of the last symbol that the refinement needs at ``sym_tdata``: the symbol of position p + 2,
or of p + 1 when p = 1022, or of p itself when p = 1023. For a search without a detection, r is the
cycle of the symbol of position 1023 in the last pass. A combiner job lasts 192 cycles and drives
``rpt_tvalid`` in cycle t_s + 191. A report-only job lasts 1 cycle and drives ``rpt_tvalid`` in cycle
t_s. With no copy admitted, the code and margin fields are 0 and the other detection fields are
filled as above.

Because a search covers at least 1,024 symbols and a combiner job 192 cycles, at most one job can
wait while another runs. A detection while the combiner is busy therefore goes to the one-entry
queue with its position, slice, energy and estimate, and its job starts in the cycle after the
running job's last cycle. Its estimate is not delayed.

Slice ports
-----------

Every port of ``plhd_slice`` is on the south edge. Every input except ``test_*`` and ``scan_*`` is
registered once inside the slice.

==============================  ====  =======  ===============================================================
Port                            Dir   Width    Function
==============================  ====  =======  ===============================================================
``clk``                         in    1        Core clock
``rst_n``                       in    1        Synchronous reset, active low, from the top's reset pipeline
``sym_valid``                   in    1        Symbol valid
``sym_i``, ``sym_q``            in    8 each   Symbol, signed
``win_valid``                   in    1        The symbol's result belongs to a window position
``win_pos``                     in    10       Window position, 0 to 1023
``win_first``                   in    1        First pass of the search: write the word without reading it
``win_last``                    in    1        Last pass of the search: send the final word on ``acc_*``
``cfg_center``                  in    16       Signed band center, 2^-16 cycles per symbol, changes only at
                                               a commit
``acc_valid``                   out   1        Final word of one position (last pass only)
``acc_pos``                     out   10       Its window position
``acc_energy``                  out   24       Accumulated energy, unsigned, saturating
``acc_sum_i``, ``acc_sum_q``    out   20 each  Accumulated lag-1 SOF sum, signed, saturating
``bist_cmd_valid``              in    1        BIST command valid
``bist_cmd_write``              in    1        Write (1) or read (0)
``bist_cmd_compare``            in    1        Compare the read data
``bist_cmd_background``         in    1        Data background: 0 solid, 1 checkerboard
``bist_cmd_invert``             in    1        Invert the background
``bist_cmd_addr``               in    8        Word address, the same in all four banks
``bist_clear``                  in    1        Clear the sticky fail bits
``bist_pass``                   out   4        Bit b is 1 while bank b has no sticky fail, registered
``test_scan_mode``              in    1        Static, not registered. Enables every clock gate and holds
                                               the collars in function
``test_bist_mode``              in    1        Static, not registered. The collars own the banks
``scan_en``                     in    1        Scan shift enable
``scan_in``                     in    4        Chain inputs
``scan_out``                    out   4        Chain outputs, tied low in RTL
==============================  ====  =======  ===============================================================

The slice latency is fixed. If ``sym_valid`` of a symbol is at the slice pins in cycle t, its
``acc_*`` word (last pass, ``win_valid`` set) is at the slice pins in cycle t + 12. Words leave in
the order of their symbols. The top drives the slice pins in cycle c + 3 for a symbol at
``sym_tdata`` in cycle c and reads ``acc_*`` in cycle c + 15 at its own pins' registers.

The BIST data word is all zeros (solid) or 0x5555_5555_5555_5555 (checkerboard), inverted when
``bist_cmd_invert`` is set. A write command writes it to the word at ``bist_cmd_addr`` in every bank.
A read command with ``bist_cmd_compare`` set compares every bank's read data with it one cycle after
the read and sets that bank's sticky fail bit on any difference. The command latency from the slice
pins to the banks is fixed and equal for every bank, so the top's march controller can issue one
command per cycle. A slice reset and ``bist_clear`` clear the sticky fail bits.

APB registers
-------------

Registers are 32 bits wide. Bits outside a field read 0 and are ignored on write. The configuration
registers are staged: a write changes the APB copy only, and the core uses a set only after you
commit it by writing 1 to ``CTRL[1]``. Reading a configuration register returns the staged value.

======  ===============  ========  ==============  ===================================================
Addr    Name             Access    Reset           Fields
======  ===============  ========  ==============  ===================================================
0x00    CTRL             RW        0               [0] enable (staged). [1] commit: write 1 to commit
                                                   the staged set, reads 0
0x04    PERIOD           RW        1024            [19:0] frame period P, 1,024 to 2^20-1 symbols
0x08    WINDOW           RW        0               [19:0] window start W, W + 1,024 <= P
0x0C    PASSES           RW        1               [6:0] pass count K, 1 to 64
0x10    THRESHOLD        RW        0x000800        [23:0] detection threshold on the energy
0x14    CENTER0          RW        0xD99A          [15:0] band center of slice 0, signed, 2^-16 cycles per
                                   (-9830)         symbol
0x18    CENTER1          RW        0xF333 (-3277)  [15:0] slice 1
0x1C    CENTER2          RW        0x0CCD (3277)   [15:0] slice 2
0x20    CENTER3          RW        0x2666 (9830)   [15:0] slice 3
0x24    STATUS           RO                        [0] configured: the core has a committed set.
                                                   [1] commit busy. [2] core in reset (see below).
                                                   [3] commit error, sticky, cleared by a good commit
0x28    SEARCHES         RO, core  0               [31:0] searches ended since core reset
0x2C    LAST_EST         RO, core  0               [23:0] last estimate sent
0x30    LAST_RPT_LO      RO, core  0               [31:0] of the last report sent
0x34    LAST_RPT_HI      RO, core  0               [63:32] of the last report sent
0x38    SYMBOLS          RO, core  0               [31:0] symbols taken since core reset, wraps
0x3C    BIST             RO        0               [19:0] pass bits, [20] done, [21] running
0x40    ID               RO        0x504C4844      Design identifier
======  ===============  ========  ==============  ===================================================

The staged set is CTRL[0], PERIOD, WINDOW, PASSES, THRESHOLD and CENTER0 to CENTER3. A write to
``CTRL`` first takes the new enable bit into the staged set, and if bit 1 is set commits the whole
set in the same transfer.

Transfers
~~~~~~~~~

``apb_pready`` is high in every access phase while the APB logic is out of reset, so a transfer
takes the two cycles of APB3 without wait states. While the APB logic is in reset (from the pin
through its two-flop synchronizer) ``apb_pready`` is low, and a transfer started then waits and
completes after the reset ends. A transfer answered with ``apb_pslverr`` changes no register other
than ``STATUS[3]``. The transfer is refused with ``apb_pslverr`` in these cases:

==============================================The table gives what a reset of one domain alone does in mid-traffic and what the first access
after its release gets. For ``rst_n``, cycle 0 is the first rising edge at which ``rst_n`` is sampled
high, and cycle a is the first rising edge at which it is sampled low.

==================  =================================================  ==================================================
Reset alone         Effect in mid-traffic                              First access after release
==================  =================================================  ==================================================
``rst_n``           From cycle a + 4 on, ``est_tvalid`` and            Symbols in cycles 0 to 3 are dropped. The symbol
                    ``rpt_tvalid`` stay low and symbols are dropped.   in cycle 4 or later is the first taken (symbol 0,
                    Every core register returns to its reset value:    NCO phase 0, delay lines 0), and ``SYMBOLS``
                    the committed copy (enable 0, ``STATUS[0]`` 0),    counts from it. No search runs until you commit.
                    counters, NCO phases, delay lines, queue,          A commit request still high when the core leaves
                    history origin and BIST results. The search,       reset is acknowledged without being loaded, so
                    the jobs and a BIST run in progress are dropped    you must commit again. RO, core reads answer
                    without a report. The APB registers keep their     PSLVERR until ``STATUS[2]`` reads 0
                    values
``apb_presetn``     Every APB register returns to its reset value,     A transfer in the first cycle after release waits
                    ``STATUS[3]`` included. The core keeps its         (``apb_pready`` low) until the APB logic is out of
                    committed copy and goes on searching. A commit     reset, then completes. Writes take effect, reads
                    already in flight is not withdrawn: the core       of configuration registers return reset values,
                    loads it and the handshake completes, with         ``STATUS`` bits 0 and 2 are live, and RO, core
                    ``STATUS[1]`` set until then                       reads answer PSLVERR until ``STATUS[2]`` reads 0
``tap_trst_n``      Test-Logic-Reset, IR = IDCODE, test-mode           The first rising edge of ``tap_tck`` with
                    register 0. If BIST mode was set, the core sees    ``tap_tms`` low moves the controller to
                    BIST end, and a run in progress stops with done    Run-Test/Idle. A DR scan without an IR scan reads
                    0. Function is otherwise untouched                 IDCODE
==================  =================================================  ==================================================
