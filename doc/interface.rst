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
header whose last symbol is in cycle 0 is in cycle 31. APB cycles are counted the same way at rising
edges of ``apb_pclk``.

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
``apb_paddr``           in    8      ``apb_pclk``    Byte address. Bits 1:0 are ignored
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

``est_tdata`` and ``rpt_tdata`` hold their last value between pulses and are cleared by a core reset
(section Resets).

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
search dropped by a commit, BIST or core reset does not end, gets no report and is not counted in
``SEARCHES``.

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
63:59       Low 5 bits of the number of reports sent since core reset before this one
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
registered once inside the slice. The slice has one parameter, ``NUM_LAGS``, the number of
differential lags (default 3, from 3 to 6), and the top leaves it at its default.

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
``test_bist_mode``              in    1        Static, not registered. The collars own the banks while
                                               ``test_scan_mode`` is low
``scan_en``                     in    1        Scan shift enable, not used in RTL
``scan_in``                     in    4        Chain inputs, not used in RTL
``scan_out``                    out   4        Chain outputs, tied low in RTL
==============================  ====  =======  ===============================================================

The slice latency is fixed. If ``sym_valid`` of a symbol is at the slice pins in cycle t, its
``acc_*`` word (last pass, ``win_valid`` set) is at the slice pins in cycle t + 12. Words leave in
the order of their symbols. ``acc_pos``, ``acc_energy`` and ``acc_sum_*`` are not reset and hold
the last word between ``acc_valid`` pulses. The top drives the slice pins in cycle c + 3 for a
symbol at ``sym_tdata`` in cycle c and reads ``acc_*`` in cycle c + 15 at its own pins' registers.

Each slice registers ``rst_n`` once beside its pin, like its other inputs, so its logic enters and
leaves reset one cycle after the pin. After a core reset the slices are out of reset one cycle
before the first symbol taken (cycle 4, section Resets) reaches their input registers.

The BIST data word is all zeros (solid) or 0x5555_5555_5555_5555 (checkerboard), inverted when
``bist_cmd_invert`` is set. A write command writes it to the word at ``bist_cmd_addr`` in every bank.
A read command with ``bist_cmd_compare`` set compares every bank's read data with it one cycle after
the read and sets that bank's sticky fail bit on any difference. A command at the slice pins in
cycle c reaches the banks at the end of cycle c + 2, its read data is compared in cycle c + 3, and a
fail shows on ``bist_pass`` at the pins in cycle c + 5. The latency is the same for every bank, so
the top's march controller can issue one command per cycle. A slice reset and ``bist_clear`` clear
the sticky fail bits.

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
0x28    SEARCHES         RO, core  0               [31:0] reports sent since core reset
0x2C    LAST_EST         RO, core  0               [23:0] last estimate sent (``est_tdata``)
0x30    LAST_RPT_LO      RO, core  0               [31:0] of the last report sent (``rpt_tdata``)
0x34    LAST_RPT_HI      RO, core  0               [63:32] of the last report sent
0x38    SYMBOLS          RO, core  0               [31:0] symbols taken since core reset, wraps
0x3C    BIST             RO        0               [19:0] pass bits, 0 unless done. [20] done.
                                                   [21] running
0x40    ID               RO        0x504C4844      Design identifier
======  ===============  ========  ==============  ===================================================

The staged set is CTRL[0], PERIOD, WINDOW, PASSES, THRESHOLD and CENTER0 to CENTER3. A write to
``CTRL`` first takes the new enable bit into the staged set, and if bit 1 is set commits the whole
set in the same transfer. Addresses 0x44 to 0xFC are unmapped.

Transfers
~~~~~~~~~

``apb_pready`` is high in every access phase while the APB logic is out of reset, so a transfer
takes the two cycles of APB3 without wait states. While the APB logic is in reset ``apb_pready`` is
low, and a transfer started then waits and completes after the reset ends (section Resets). A
refused transfer answers ``apb_pslverr`` high in its access phase, and a refused read returns 0 on
``apb_prdata``. A transfer is refused in these cases:

=============================  ====================================================  =============================
Transfer                       Condition                                             Registers changed
=============================  ====================================================  =============================
Read                           Unmapped address (0x44 to 0xFC)                       None
Read of a RO, core register    ``STATUS[2]`` reads 1 (core in reset)                 None
Write                          Read-only address (0x24 to 0x40) or unmapped          None
                               address
Commit (CTRL[1] written 1)     The staged set is invalid: P < 1,024, W + 1,024 > P,  ``CTRL[0]`` takes bit 0 of
                               K = 0 or K > 64                                       the write, and ``STATUS[3]``
                                                                                     is set
Commit (CTRL[1] written 1)     ``STATUS[1]`` reads 1 (commit busy)                   As above
Commit (CTRL[1] written 1)     ``STATUS[2]`` reads 1 (core in reset)                 As above
Commit (CTRL[1] written 1)     The APB logic sees the core reset (below)             As above
=============================  ====================================================  =============================

The RO, core registers are SEARCHES, LAST_EST, LAST_RPT_LO, LAST_RPT_HI and SYMBOLS. A refused
commit commits nothing, and the core keeps searching with the set it has. Reads of STATUS, BIST,
ID and the staged registers are never refused.

The APB logic sees the core reset through a synchronizer of its own, so a commit is refused when
its setup phase ends from the third rising edge of ``apb_pclk`` after ``clk`` cycle a + 2 of
``rst_n`` up to the second after cycle 2 (section Resets). Either end can come one edge later. This
holds also for a core reset that falls between two snapshots, which ``STATUS[2]`` never shows.

Commit
~~~~~~

An accepted commit copies the staged set, as it stands after the write to ``CTRL``, into a held copy
and clears ``STATUS[3]``. ``STATUS[1]`` is then set until the core has loaded the copy and the
handshake has returned. ``STATUS[0]`` reads 1 once a status snapshot taken after the load has
arrived. At the rated clocks, with APB cycles counted from the one in which the commit is performed
(cycle 0, the edge that ends its setup phase), ``STATUS[1]`` reads 1 in every read performed up to
cycle 6 and 0 from cycle 7. ``STATUS[0]`` reads 1 from cycle 11 at the latest, and if it read 0
before the commit, it still reads 0 in every read performed up to cycle 4. The staged registers can
be written again at once, because the held copy does not change until the next accepted commit.

In the cycle L in which the core loads the set, the search in progress is dropped without a report.
Every queued or running job whose report would leave after cycle L + 1 is dropped, and so is every
other estimate or report that would leave after cycle L + 1. An estimate or report due in cycle L or
L + 1 is still sent. The new band centers step the NCOs from the symbol of cycle L on, and the NCO
phases are not cleared. With enable set, the new search starts with the first valid symbol in cycle
L + 2 or later, and that symbol is also the new history origin, so no copy of a header received
before it is combined. With enable clear, no search runs. Cycle L is not visible at the ports, so if
you need to know which symbol starts the search, hold ``sym_tvalid`` low from the commit until
``STATUS`` reads configured and not busy.

Status registers
~~~~~~~~~~~~~~~~

STATUS bits 0 and 2, the RO, core registers and BIST come from one snapshot of the core's state,
which crosses to the APB clock as a whole. At the rated clocks a new snapshot arrives every 6 APB
cycles (30 ns), and a value read is at least 20 ns and at most 50 ns old, counted from the symbol,
estimate or report at the pins to the rising edge of ``apb_pclk`` that completes the read. For the
STATUS bits, which no pin shows, the age is counted from the ``clk`` edge at which the core's state
changed.

The lower bound comes from the handshake. The core takes the snapshot at a rising edge of ``clk`` and
acknowledges it at the same edge. The acknowledge needs two rising edges of ``apb_pclk`` to cross, the
snapshot is copied at the third and loaded into the read data at the fourth, so the earliest read
that returns it completes at the fifth, more than 4 APB cycles after the snapshot. The estimate and
report registers drive both the pins and the snapshot, so the bound holds counted from the pins too.

Two reads can come from different snapshots, so a report that arrives between reads of LAST_RPT_LO
and LAST_RPT_HI gives a mixed pair. To read a pair from one report, read LAST_RPT_HI before and after
LAST_RPT_LO and repeat if the two differ (bits 63:59 change with every report).

``STATUS[2]`` reads 1 from the first snapshot taken while the core is in reset. It reads 0 again
only in a snapshot taken in cycle 18 or later after the release (cycle 0 is the first edge that
samples ``rst_n`` high), so SYMBOLS, once it can be read, already counts the first symbols taken
from cycle 4 on. The same view decides the refusals in the table above. While the core is in reset
the snapshot carries reset values, so ``STATUS[0]`` and BIST read 0.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Instructions and data registers
shift bit 0 first, from ``tap_tdi`` into the top bit and out of bit 0 on ``tap_tdo``. Capture-IR
loads 0001.

====  ==========  ======  =========================================  ==========================================
IR    Name        Length  Capture-DR                                 Update-DR
====  ==========  ======  =========================================  ==========================================
0x1   IDCODE      32      32'h1024_0001
0x2   TESTMODE    2       Current test modes                         [0] scan mode, [1] BIST mode
0x3   BISTCTRL    1       1 while a run is going and not done        1 starts a BIST run if BIST mode is set,
                                                                     0 does nothing
0x4   BISTSTAT    22      [19:0] pass bits, 0 unless done.
                          [20] done. [21] running and not done
0xF   BYPASS      1       0
====  ==========  ======  =========================================  ==========================================

Every other instruction code selects a 1-bit register that captures 0, as BYPASS does.
Test-Logic-Reset, entered with ``tap_trst_n`` low (asynchronously) or with five rising edges of
``tap_tck`` with ``tap_tms`` high, selects IDCODE, clears both test modes and withdraws a BIST start
that the core has not yet taken. The instruction, TESTMODE and a BIST start take effect at the
rising edge of ``tap_tck`` that leaves Update-IR or Update-DR, half a period later than in IEEE
1149.1, which no pin shows. Entered by ``tap_tms``, Test-Logic-Reset does so at the next rising edge
of ``tap_tck``, half a period later than in IEEE 1149.1.

``tap_tdo`` changes on the falling edge of ``tap_tck``. In Shift-IR and Shift-DR it carries bit 0 of
the register being shifted, and in every other state it is 0. It is 0 while ``tap_trst_n`` is low.

Scan mode (TESTMODE[0]) enables every clock gate and keeps the collars in function, for scan shift
and capture with ``scan_en``. Because the clock gates are open, every register behind one takes its
input in every cycle, so ``est_tdata``, ``rpt_tdata`` and the core's state are undefined while scan
mode is set and after it, even without a shift. Every ``clk`` and ``apb_pclk`` flop is on a scan
chain, so after a shift the staged registers, ``STATUS[3]`` and the APB side of the commit and
snapshot handshakes also hold chain data, which ``rst_n`` does not clear. After scan mode, assert
``rst_n`` and ``apb_presetn`` together, as at power-up (section Power-up), before the next search.
Without a shift the APB registers keep their values, so asserting ``rst_n`` alone is then enough.
BIST mode (TESTMODE[1]) gives the collars the 20 macros, as described below.

BIST
----

BIST runs March C- over a solid and a checkerboard background on all 20 macros in parallel at the
core clock. To run it:

1. Scan IR 0x2 and DR 0b10 (BIST mode on, scan mode off).
2. Scan IR 0x3 and DR 1 to start the run.
3. Scan IR 0x4 and shift out 22 bits until bit 20 (done) is 1, or poll the BIST register.
4. Scan IR 0x2 and DR 0b00 to leave BIST mode.

The run starts when ``running`` rises, at most 4 ``clk`` cycles after the rising edge of ``tap_tck``
that leaves Update-DR. ``done`` rises 5,153 core cycles after ``running`` (one cycle to clear the
fail bits, 5,120 March commands, 32 cycles to drain the pipeline), which is 4.7 us at 1.1 GHz, and
``running`` falls one cycle after ``done`` rises. The pass bits then hold the result until the next
run starts or the core is reset. Bit 4s + b is bank b of slice s (window positions p with
p mod 4 = b), and bit 16 + m is history macro m (symbol counter bits 11:10 equal to m). A 1 means that the
macro passed.

Setting BIST mode drops the search in progress, jobs, estimates and reports as a commit does
(section Commit), with L the cycle in which BIST mode reaches the core. That cycle comes at most 4
``clk`` cycles after the rising edge of ``tap_tck`` that sets BIST mode, and an estimate or report
due in cycle L or L + 1 is still sent. No search runs while BIST mode is set or a run is going.
Symbols are still taken and counted in SYMBOLS, but they are not written into the history, and a run
leaves March patterns in the banks and the history. When BIST mode is clear and no run is going, a
search starts at the next valid symbol with enable set, and the history origin moves to it, so no
copy written before BIST ends is combined. With enable set, the search takes every valid symbol from
the sixth rising edge of ``clk`` after the rising edge of ``tap_tck`` that clears BIST mode, or from
the seventh if a run was going.

A start without BIST mode, a start while a run is going, and a start while the core is in reset are
ignored. A start after a finished run, with BIST mode still set, starts a new run. Clearing BIST
mode or entering Test-Logic-Reset during a run stops it at once, and then ``done`` and the pass bits
read 0. With scan mode also set, the collars stay in function, so the run tests nothing and still
reads a pass from every macro. Clear scan mode before a BIST run.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource. Where it
says that the order is free, either order gives the same result.

======================================  ==========================================================================
Requests                                Outcome
======================================  ==========================================================================
Staged write during a busy commit       The staged register takes the value at once. The commit in flight loads
                                        the set as it was at the commit, and the new value waits for the next
                                        commit
Commit during a busy commit             Refused with PSLVERR and ``STATUS[3]`` set. ``CTRL[0]`` takes the new
                                        enable bit. The busy commit completes with its own set
Commit of an invalid set                Refused with PSLVERR and ``STATUS[3]`` set. ``CTRL[0]`` takes the new
                                        enable bit. The core keeps its set and the search in progress goes on
Commit during core reset                Refused with PSLVERR and ``STATUS[3]`` set, as long as ``STATUS[2]``
                                        reads 1 or the APB logic sees the core reset (section Transfers)
Commit during a search                  The core loads the set, drops the search and every job whose output is
                                        due after cycle L + 1, and starts a new search (section Commit)
Commit and BIST                         The core loads the set, and the BIST run goes on. The search waits for
                                        the end of BIST and then starts with the new set. The order is free
Core reset during a busy commit         The commit is lost. ``STATUS[1]`` clears, ``STATUS[0]`` reads 0, and you
                                        must commit again
APB reset during a busy commit          The core loads the set and the handshake completes. ``STATUS[1]`` reads
                                        1 until then, and the APB registers read their reset values
BIST mode set during a search           The search and every job whose output is due after cycle L + 1 are
                                        dropped. A new search starts after BIST (section BIST)
TAP access during a BIST run            IDCODE, BYPASS, BISTSTAT and BISTCTRL scans do not disturb the run, and
                                        a start during the run is ignored. TESTMODE with bit 1 clear, or
                                        Test-Logic-Reset, stops the run with ``done`` 0. TESTMODE with both bits
                                        set lets the run go on without testing the macros
BIST status read during a run           The BIST register and BISTSTAT both show running 1, done 0 and pass bits
                                        0. The order is free
RO, core read during core reset         Refused with PSLVERR and read data 0. STATUS, BIST (0) and the staged
                                        registers read normally
Status read as a snapshot arrives       The read returns the old or the new snapshot, never a mix of the two
Detection while the combiner is busy    The job waits in the one-entry queue and starts in the cycle after the
                                        running job's last cycle. Its estimate leaves on time
Report-only job behind a running job    It waits in the queue, starts in the cycle after the running job's last
                                        cycle and sends its report in that cycle. Reports keep search order
Estimate and report in one cycle        An estimate of one search and a report of another are both sent, in the
                                        same cycle if they fall together
======================================  ==========================================================================

Resets
------

Each reset acts only on its own domain. ``rst_n`` and ``apb_presetn`` pass through plain two-flop
synchronizers for both edges, so their clocks must run while they are asserted. Hold ``rst_n`` low
for at least 8 ``clk`` cycles and ``apb_presetn`` for at least 4 ``apb_pclk`` cycles.

For ``rst_n``, cycle a is the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and
cycle 0 the first at which it is sampled high again. For ``apb_presetn`` the APB cycles a and 0 are
defined the same way. The APB logic is in reset from APB cycle a + 2 up to APB cycle 1. A transfer
whose setup phase ends in APB cycle a + 1 or earlier completes normally. A transfer whose setup
phase ends from APB cycle a + 2 up to APB cycle 2 waits with ``apb_pready`` low, is performed in APB
cycle 2 and completes in APB cycle 3.

The table gives what a reset of one domain alone does in mid-traffic and what the first access
after its release gets.

==================  =================================================  ==================================================
Reset alone         Effect in mid-traffic                              First access after release
==================  =================================================  ==================================================
``rst_n``           From cycle a + 4 on, ``est_tvalid`` and            Symbols in cycles 0 to 3 are dropped. The symbol
                    ``rpt_tvalid`` stay low, ``est_tdata`` and         in cycle 4 or later is the first taken (symbol 0,
                    ``rpt_tdata`` read 0 and symbols are dropped.      NCO phase 0, no earlier symbol in any sum), and
                    Every core register returns to its reset value:    ``SYMBOLS`` counts from it. No search runs until
                    the committed copy (enable 0, ``STATUS[0]`` 0),    you commit. A commit request still high when the
                    counters, last estimate and report, NCO phases,    core leaves reset is acknowledged without being
                    queue, history origin and BIST results. The        loaded, so you must commit again. RO, core reads
                    search, the jobs and a BIST run in progress are    and commits answer PSLVERR until ``STATUS[2]``
                    dropped without a report. The APB registers keep   reads 0
                    their values, ``STATUS[3]`` included
``apb_presetn``     Every APB register returns to its reset value,     A transfer whose setup phase ends by APB cycle 2
                    ``STATUS[3]`` included. The core keeps its         waits and completes in APB cycle 3. Writes take
                    committed copy and goes on searching. The          effect, and configuration registers read their
                    snapshot goes on, so ``STATUS`` bits 0 and 2,      reset values or the value just written.
                    BIST and the RO, core registers keep their         ``STATUS`` bits 0 and 2, BIST and the RO, core
                    values. A commit already in flight is not          registers read the core's state, without PSLVERR
                    withdrawn. The core loads it and the handshake     unless the core itself is in reset
                    completes, with ``STATUS[1]`` set until then
``tap_trst_n``      Test-Logic-Reset, IR = IDCODE, test-mode           The first rising edge of ``tap_tck`` with
                    register 0, ``tap_tdo`` 0. If BIST mode was set,   ``tap_tms`` low moves the controller to
                    the core sees BIST end, a run in progress stops    Run-Test/Idle. A DR scan without an IR scan reads
                    with done 0, and a search starts with enable set.  IDCODE
                    Function is otherwise untouched
==================  =================================================  ==================================================

A BIST mode that is set and cleared again within one core cycle (for example by ``tap_trst_n`` just
after the Update-DR that sets it) may or may not reach the core. If it does, the search is dropped
and a new one starts when BIST mode ends.

Power-up
~~~~~~~~

The commit and snapshot handshakes between the core and APB clocks are cleared only after both
resets have been asserted together for a while, because a reset of one side alone must not withdraw
a request in flight. The clear acts at a rising edge of ``apb_pclk`` at which the APB logic is in
reset and sees the core reset (the view that decides the refusals in section Transfers), if both
also held at the five edges before it. At power-up you must therefore assert ``rst_n`` and
``apb_presetn`` together, with ``clk`` and ``apb_pclk`` running, and hold them together for at
least 10 ``apb_pclk`` cycles. Hold ``tap_trst_n`` low as well, or give five ``tap_tck`` cycles with
``tap_tms`` high before you use the TAP, so that both test modes are off. STATUS then reads 0 once
``STATUS[2]`` has cleared.

In operation the clear withdraws no request. While the APB logic is in reset and sees the core
reset, no commit can be accepted and no snapshot request is raised, and the core answers a request
raised before within five ``apb_pclk`` cycles. A commit answered OKAY is therefore always loaded,
unless ``rst_n`` is asserted before the core has loaded it (Core reset during a busy commit, in the
table above). At every edge at which both resets are seen, the snapshot copy takes the core's reset
values, and a snapshot requested before then is acknowledged but not copied. The next snapshot
request is raised at the fourth rising edge of ``apb_pclk`` after the last edge at which both were
seen, or later. All of this needs ``clk`` to run at least twice as fast as ``apb_pclk``, as it does
at the rated clocks.
