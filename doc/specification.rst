PLHD specification
==================

PLHD finds DVB-S2X physical-layer headers (PLH) in timing-recovered symbols at very low SNR. It
sits in the VSAT terminal demodulator between timing recovery and the frame synchronizer. For each
search it tells you where the header lies in a 1,024-position window, which quarter of the ±20%
carrier-offset range it was found in, a fine frequency estimate for the coarse frequency loop, and
the decoded PLS code. It is built in ASAP7 for a 1.1 GHz core clock as four identical hardened
slices under a top.

The ports, registers, TAP and the outcome of every pair of requests that can meet are given in
"PLHD interface". This document gives the function, the numerics, the clocking, test, floorplan and
budgets, and what the verification reads. The reference model in
``model/`` follows it bit for bit.

Function
--------

Symbols arrive on ``sym_*``, 8-bit I and Q, at most one per cycle, without back pressure. The top
registers each symbol at the west edge, counts it, writes it into the symbol history and broadcasts
it to the four slices with a window tag. Slice s looks at carrier offsets near its band center,
set in register CENTER0 to CENTER3. The reset values put the centers at -0.15, -0.05, +0.05 and +0.15 cycles per symbol,
so the residual offset in the nearest slice is at most 0.05 cycles per symbol over the ±0.2 range.

Each slice, one symbol per cycle:

1. derotates the symbol by its band center with an NCO and a 256-entry sine table,
2. forms the differential products at lags 1 to ``NUM_LAGS`` (3),
3. correlates each lag with the known products of the 26-symbol start of frame (SOF), and lag 1
   also with the 32 pairs of the PLS code,
4. combines them into one energy per symbol, and keeps the lag-1 SOF sum,
5. adds energy and lag-1 sum into the word of the symbol's window position in one of four
   256x64 accumulator banks,
6. sends the final word of every position on ``acc_*`` during the last pass.

The top picks the best slice per position, detects the header, estimates its frequency with a
CORDIC, combines up to four copies of the header from the history, decodes the PLS code with a
32-point fast Hadamard transform (FHT), and sends the estimate and the report.

Searches
~~~~~~~~

You set the frame period P, the window start W and the pass count K, and commit them. A search
starts at the first valid symbol after a commit with enable set, or after BIST end with enable set.
Symbols are then counted from the search start. The frame index of a symbol is f = (symbols since
the search start) mod P, and a symbol with W <= f < W + 1024 belongs to window position
f - W. The pass number increments every time f wraps. Pass 0 writes the accumulator words
without reading them, passes 1 to K-1 add to them, and pass K-1 also sends them to the top. After
pass K-1 the search ends, and the next valid symbol starts a new search (pass 0). A search therefore
takes K·P symbols, and searches follow each other without a gap while enable is set.

When the core loads a committed set in cycle L, the symbol of cycle L and the one of cycle L + 1
belong to no search, and the new search starts with the first valid symbol from cycle L + 2 on. The
band centers change with the symbol of cycle L, so the NCOs step by the new centers from that symbol
on, without a phase reset. The old search is aborted in cycle L + 1. Every estimate due from cycle
L + 2 on is dropped, and so is every job whose report is due from then on. An estimate or report due
in cycle L or L + 1 is still sent. The slices' words of symbols tagged before the abort still leave
the broadcast and slice pipelines in the 14 cycles after it, so the top masks ``acc_valid`` for
those 14 cycles, and the picker also discards for 16 cycles the words of symbols taken before the
abort. Setting BIST mode aborts the search in the same way, with L the cycle in which BIST mode
reaches the core, and the end of BIST restarts it like a load.

The window position of a header is the position of its last symbol (header symbol 90). You choose W
so that the frame's header falls in the window. The frame period of DVB-S2X varies with the
MODCOD, so the search assumes a constant frame length, as during acquisition of a constant-
modulation carrier.

Numerics
--------

The model and the RTL agree bit for bit. Symbols n = 0, 1, 2, ... count the valid symbols since
core reset. ``>>>`` is an arithmetic right shift (rounding towards minus infinity). A term that
refers to a symbol before symbol 0 is 0. The slices do not clear their product delay lines at reset.
Instead, a thermometer count of the symbols taken since reset masks every correlator tap whose
product would include a symbol from before the reset, so d_k(m) counts as 0 for m < k.

Header reference
~~~~~~~~~~~~~~~~

The header has 90 pi/2-BPSK symbols m = 1 to 90: the SOF (m = 1 to 26) and the scrambled PLS code
(m = 27 to 90). The SOF is 0x18D2E82, sent most significant bit first (ETSI EN 302 307-1, clause
5.5.2.1). The PLS code {b1, ..., b7} is encoded, scrambled and mapped as in "Recognition Method of
Signals of DVB-S2 and DVB-S2X Standards on the Basis of Effective PLHEADER Field Decoding",
section 2: the generator matrix (4) gives the first-order Reed-Muller codeword ::

    c_i = b1·i[0] xor b2·i[1] xor b3·i[2] xor b4·i[3] xor b5·i[4] xor b6, i = 0 to 31,

the 64 PLS bits are (c_i, c_i xor b7) for i = 0 to 31, and they are XORed with the scrambling
sequence (5), first bit first::

    0111000110011101100000111100100101010011010000100010110111111010

With header bit y_m (SOF bits, then scrambled PLS bits), the pi/2-BPSK mapping (6) to (8) gives, up
to a factor 1/sqrt(2), the known symbol ::

    s(m) = (1 - 2·y_m) · (1 + j) · (j if m is even, else 1).

The code value in registers and reports is {b1, ..., b7} with b1 as the most significant bit.

Derotation
~~~~~~~~~~

Each slice has a 16-bit unsigned phase register ph, cleared by core reset only. For each valid
symbol the slice uses the current ph and then adds ``cfg_center`` modulo 2^16. The table index is
a = ph[15:8], with C[a] = round(127·cos(2πa/256)) and S[a] = round(127·sin(2πa/256)), rounded half
away from zero. For a symbol x = x_i + j·x_q::

    z_i = (x_i·C + x_q·S) >>> 7,   z_q = (x_q·C - x_i·S) >>> 7   (9-bit signed).

Products and correlation
~~~~~~~~~~~~~~~~~~~~~~~~

For each lag k = 1 to ``NUM_LAGS``, d_k(n) = z(n)·conj(z(n-k))::

    re = (z_i(n)·z_i(n-k) + z_q(n)·z_q(n-k)) >>> 6
    im = (z_q(n)·z_i(n-k) - z_i(n)·z_q(n-k)) >>> 6        (12-bit signed)

The known lag-k product is c_k(m) = s(m)·conj(s(m-k))/2 for m = k+1 to 26, one of ±1 and ±j. Every
result is aligned to the header's last symbol: at symbol n, taken as header symbol 90, ::

    C_k(n) = sum over m = k+1 .. 26 of conj(c_k(m)) · d_k(n - 90 + m)   (17-bit signed).

The SOF terms of every lag are at least 64 symbols old at the header's last symbol, so the slice
forms the products of lags 2 and up 64 symbols late, from a delayed copy of z. The results are the
same, and only lag 1 needs a product delay line of full length for its PLS pairs.

PLS pair i = 0 to 31 is header symbols (27 + 2i, 28 + 2i). Under the hypothesis b7 = 0 its lag-1
product is known, p_i = j·(1 - 2·(w_scr[2i] xor w_scr[2i+1])), with j the imaginary unit and w_scr
the scrambling sequence, and ::

    P(n) = sum over i = 0 .. 31 of conj(p_i) · d_1(n - 90 + 28 + 2i)   (17-bit signed).

Metric
~~~~~~

The metric of one symbol is::

    S = sum over k of C_k                              (20-bit signed)
    h = +1 if Re(P·conj(C_1)) >= 0, else -1
    T = S + h·P                                        (20-bit signed)
    E = min((T_i^2 + T_q^2) >> 10, 2^24 - 1)           (24-bit unsigned)
    L = C_1 >>> 3, each component                      (14-bit signed)

The sign h takes the better of the two PLS hypotheses (b7 = 0 or 1) for the energy. The lag-1 sum
L that is kept is the SOF part alone, because a sign chosen anew on each pass would point some
passes backwards at low SNR.

The widths given here are those of the model, and no value can exceed them. The slice uses the
tighter bounds that the derotation sets. Over every symbol value and table entry the magnitude of z
is at most 180.8, so each product component lies within ±511 and is kept in 10 bits, C_k and P (at
most 32 products) in 15 bits, and L in 12 bits. S and T keep 20 bits. The results are identical to
the model's.

Accumulation
~~~~~~~~~~~~

Window position p is word p >> 2 of bank p mod 4. The word is {energy[23:0], sum_i[19:0],
sum_q[19:0]} with the energy in bits 63:40. Pass 0 writes {E, L_i, L_q}. Every later pass writes
energy = min(old + E, 2^24 - 1) and each sum saturated to 20-bit signed (old + L). The last pass
sends the updated word on ``acc_*``. The bank read is issued two cycles before E is ready, because
the macro's clock-to-output time, the bank multiplexer, the 25-bit add and the saturation do not fit
in one cycle, so the read data is registered first. The write-back follows 3 cycles after the read.
The next visit of the same bank is at least 4 cycles later, so a read never meets a write and no
bypass is needed. A pass-0 word is written without a read.

Detection and refinement
~~~~~~~~~~~~~~~~~~~~~~~~

For each position of the last pass the top takes the slice with the largest energy (the lowest
slice index on a tie). The detection is the first position p with energy >= ``THRESHOLD`` and
energy greater than that of p-1 and p-2, where they exist (p-1 >= 0, p-2 >= 0). At most one
detection is made per search. It uses no later position, so its latency does not depend on the
stream's gaps. The refined position is the position of the largest energy among p, p+1 and p+2
(those <= 1023, the earliest on a tie). The report gives the refined position, its slice and its
energy.

Estimate
~~~~~~~~

The estimate uses the lag-1 sum of the winning slice at the detected position p (not the refined
one). A vectoring CORDIC takes x = sum_i and y = sum_q, sign-extended to 23 bits. If x < 0, x and y
are negated and z = 2^23 (half a turn), else z = 0. Then for i = 0 to 19, with x_old the value of x
before the step::

    if y >= 0:  x = x + (y >>> i),  y = y - (x_old >>> i),  z = z + A[i]
    else:       x = x - (y >>> i),  y = y + (x_old >>> i),  z = z - A[i]

with A[i] = round(atan(2^-i) / (2π) · 2^24). z is 24 bits and wraps. The estimate is ::

    est = z + (cfg_center of the winning slice << 8), wrapped to 24 bits,

in units of 2^-24 cycles per symbol.

Combiner
~~~~~~~~

On a detection the combiner reads the header copies that lie one frame period apart, counted back
from the refined position. Copy j = 0 to 3 has its last symbol at n_r - j·P, where n_r is the symbol
of the refined position. The slots are processed oldest first (j = 3, 2, 1, 0). Each slot takes
exactly 32 cycles, because a copy of 90 symbols spans at most 24 history words and the history is
read in 3 cycles of every 4. Copy j is admitted when both hold:

a. its first symbol n_r - j·P - 89 was received at or after the history origin (the last core
   reset, commit or BIST end),
b. N(t_s) + 32·(4 - j) + 8 <= (n_r - j·P - 89) + 4096, where N(t_s) is the number of symbols
   received before the job's first cycle t_s.

Condition b keeps the write pointer behind the copy until its last read: by the end of slot j at
most 32·(4-j) more symbols have arrived, and the 8 cover the write queue. A slot whose copy is not
admitted still takes its 32 cycles, so the job length does not depend on the data.

The slots define admission, the job length and the report cycle. The reader itself uses a different
order: it reads the SOF part of every admitted copy, oldest first, and then the PLS part of every
admitted copy in the same order. Every read still comes before the write pointer reaches its word,
with a smallest margin of about 11 cycles, and the sums are the same as with one slot per copy.

For an admitted copy with symbols r(m), m = 1 to 90, and est taken as a 24-bit unsigned value::

    b    = bits 23:16 of (est · (m - 1) mod 2^24)
    u_i(m) = (r_i(m)·C[b] + r_q(m)·S[b]) >>> 7                  (9-bit signed)
    u_q(m) = (r_q(m)·C[b] - r_i(m)·S[b]) >>> 7
    w    = sum over m = 1 .. 26 of u(m) · conj(s(m))            (15-bit signed)
    w'   = w >>> 5                                               (10-bit signed)
    v(m) = (u(m) · conj(w')) >>> 6 for m = 27 .. 90             (12-bit signed)
    λ_k  = v_i + v_q for odd m, -v_i + v_q for even m, k = m - 27
    λ'_k = λ_k · (1 - 2·w_scr[k])                                 (13-bit signed)

The combined soft bits Λ_k are the sums of λ'_k over the admitted copies (15-bit signed). Note that
est·(m-1) is the phase of symbol m relative to the copy's first symbol, so u(1) is not rotated and
w removes the copy's own carrier phase and scales the copy by its own SOF amplitude.

PLS decode
~~~~~~~~~~

For each hypothesis h of b7::

    g_h(i) = Λ_{2i} + (1 - 2h) · Λ_{2i+1}                     (16-bit signed)
    F_h(t) = sum over i = 0 .. 31 of g_h(i) · (-1)^popcount(i & t), t = 0 .. 31   (21-bit signed)

The decode takes the largest magnitude of F_h(t) over h and t (on a tie the lower h, then the
lower t). Then b7 = h, b1 to b5 are t[0] to t[4], and b6 = 1 if that F is negative. The margin is
min((largest magnitude - second largest magnitude) >> 6, 4095), where the second largest is taken
over the other 63 values. With no copy admitted, the code and the margin are 0. The widths given in
this section cannot overflow for any input.

Job timing
~~~~~~~~~~

Every search that ends gives one job, and jobs run one at a time in search order. A detection's job
is ready one cycle after the detection is known and the refined position is decided, which is
cycle r + 20, where r is the cycle of the last symbol the refinement needs (position p+2, or p+1
for p = 1022, or p for p = 1023) at ``sym_tdata``. A search without a detection gives a report-only
job ready at r + 20, where r is the cycle of its position 1023 in the last pass. A job starts at
t_s, the later of its ready cycle and the cycle after the previous job's last cycle. A combiner job
lasts 192 cycles (four slots of 32, then 64 cycles of FHT and decision) and drives ``rpt_tvalid``
in cycle t_s + 191. A report-only job lasts one cycle and drives it in t_s. A one-entry queue holds
the job that waits. The queue never overflows, because a search covers at least 1,024 symbols
(1,024 cycles) and a job at most 192 cycles.

A commit or the setting of BIST mode drops without a report every job whose report is due from cycle
L + 2 on (section Searches), and a core reset drops the queued and the running job. The search count
counts the reports sent, so a search whose job is dropped is not counted, and each report carries
the count of the reports before it. The output registers of ``est_tdata`` and ``rpt_tdata`` are also
the core's last estimate and last report, which ``LAST_EST`` and ``LAST_RPT_*`` read. Both are 0
after reset and hold between pulses.

Operating range
---------------

The figures in this section come from the model run ::

    python3 model/measure.py --passes 64 --snr -10 -9 -8 -6 -4 -2 0 2 3 4 5 6 8 \
        --trials 300 --noise-trials 400 --pilot-trials 20 --workers 6

Each trial is one search at P = 1024, W = 0, K = 64 and one symbol per cycle, with a random header
position, PLS code, carrier offset within ±0.2 cycles per symbol and carrier phase, AWGN at the given
Es/N0, and the input scaled to 32 RMS per component (``model/plhd_signal.py``). The seeds are fixed,
so the run repeats exactly.

The run uses three lags, as the slice is built (``NUM_LAGS`` = 3). It took 8 minutes on 6 workers.

Threshold
~~~~~~~~~

On noise alone the energy of a position's winning slice has a mean of 138 and a standard deviation
of 118 per pass, so over K passes a mean of K·138 and a standard deviation of about √K·118 (8,859
and 944 at K = 64). At T_noise = K·138 + 6·√K·118 (14,524 at K = 64), 3 of 400 noise-only
searches gave a false detection, and at 7 standard deviations (15,468) none did. A header also
raises the energy at earlier positions through the correlation sidelobes, to about 4% of its own
energy at high Es/N0, and a position that reaches the threshold before the header is detected
instead. Choose the threshold so that ::

    max(T_noise, E_high / 16) <= THRESHOLD <= E_low / 2

where E_low and E_high are the mean header energies (table below) at the lowest and highest Es/N0
that you expect. The header energy at K = 64 stays below about 1,000,000 at any Es/N0. For example,
at K = 64 a threshold of 14,600 serves -9 dB to -2 dB, and 54,000 serves -2 dB and above. The run
used max(T_noise, E/2) at each Es/N0, with E from 20 pilot trials.

Results
~~~~~~~

======  =============  ==========  ==========  ==================  ==================  ==========
Es/N0   Header energy  Threshold   Detected    Estimate error,     Estimate error,     PLS code
(dB)    (mean)                     (of 300)    standard deviation  largest             decoded
                                               (cycles/symbol)     (cycles/symbol)     (of 300)
======  =============  ==========  ==========  ==================  ==================  ==========
-10     14,566         14,524      126         0.0245 (0.154 rad)  0.0968              15
-9      17,230         14,524      261         0.0214              0.0774              33
-8      21,250         14,524      299         0.0176              0.0748              52
-6      35,209         17,604      300         0.0109              0.0441              90
-4      62,377         31,188      300         0.0068              0.0273              138
-2      107,963        53,981      300         0.0043              0.0166              200
0       173,855        86,927      300         0.0027              0.0101              256
2       255,744        127,872     300         0.0017              0.0064              289
3       299,805        149,902     300         0.0014              0.0053              296
4       343,623        171,811     300         0.0011 (0.007 rad)  0.0042              300
5       386,238        193,118     300         0.0009              0.0037              300
6       425,942        212,971     300         0.0008              0.0030              300
8       494,685        247,342     300         0.0005              0.0023              300
======  =============  ==========  ==========  ==================  ==================  ==========

A detection counts when the search detects and refines to the header's own position. The estimate
columns are over the detected trials.

Detection
~~~~~~~~~

Detection is specified down to Es/N0 = -8 dB with K = 64, where the model detects 299 of 300 headers
at a false-detection rate of 3 in 400 searches. Below that the header energy approaches the largest
noise energy of the window: at -9 dB the model detects 87% of headers and at -10 dB 42%. The plan's
four lags raised the -10 dB figure to 71% in the same run, and each added lag costs about 4,700
cells per slice (section Size planning).

Estimate
~~~~~~~~

The estimate is the angle of the lag-1 SOF sum, which has 25·K products. At and below about 4 dB
the phase noise of each product is set by the product of two noise samples, so the standard
deviation of the estimate is about ::

    σ = 1 / (2π · γ · sqrt(50 · K)) cycles per symbol,   γ = Es/N0 (linear),

which is 0.0281 cycles per symbol (0.177 rad per symbol) at -10 dB and K = 64, against 0.0245
measured over the detected trials. The estimate is specified within ±3 times the measured standard
deviation: ±0.053 cycles per symbol at -8 dB, ±0.020 at -4 dB, ±0.0082 at 0 dB and ±0.0034 at
4 dB (K = 64).

PLS code
~~~~~~~~

At -10 dB the estimate is off by about 0.15 rad per symbol (one standard deviation). A copy
derotated by it still turns by several radians between its SOF, which sets the copy's phase
reference, and its last PLS symbols 64 to 77 symbols later. That is too coarse for coherent
decoding of the copies, and the model decodes only 5% of the codes there. The PLS code is therefore
specified only from Es/N0 = 4 dB with K = 64 and P = 1024 (four copies), where the model decoded
300 of 300 codes correctly (296 of 300 at 3 dB). Below 4 dB the code in the report is not reliable,
and its FHT margin shows how far apart the two best codes were.

Clocks, resets and crossings
----------------------------

==========  ==============  ================  =====================================================
Domain      Clock           Reset             Contents
==========  ==============  ================  =====================================================
Core        ``clk``         ``rst_n``         Slices, history, picker, CORDIC, combiner, FHT,
            1.1 GHz                           BIST controller, status
APB         ``apb_pclk``    ``apb_presetn``   Register file, commit and snapshot handshakes
            200 MHz
Test        ``tap_tck``     ``tap_trst_n``    TAP controller, instruction register, test-mode
            50 MHz                            register, BIST control and status registers
==========  ==============  ================  =====================================================

The three clocks are asynchronous. In shift and capture modes ``clk`` and ``apb_pclk`` run at
10 ns, and ``tap_tck`` stays at 20 ns in every mode.

``rst_n`` and ``apb_presetn`` each pass through a ``plhd_sync2`` (two plain flops without reset) in
their own domain for both assertion and release, so no flop sees an asynchronous reset edge and
every core and APB register has a synchronous reset. Their clocks must run while they are asserted.
In the core the synchronized reset goes through one more register and is then distributed as a
timed synchronous reset, and the slices get their ``rst_n`` through the same two-stage pipeline
as the symbols. Each slice registers it once more beside its pin and resets its own logic from that
register, so that the reset's fan-out has a cycle of its own, and a slice leaves reset one cycle
after the rest of the core. The input register opens one cycle after the core leaves reset, so that
every unit is out of reset before the first symbol reaches it, and the first symbol taken after a release is
the one in cycle 4 ("PLHD interface", section Resets). The APB logic takes the synchronizer's output
directly, so that it stops answering within two cycles of ``apb_presetn`` falling. The TAP
controller, instruction register and test-mode register use asynchronous-reset flops cleared
directly by ``tap_trst_n``, as IEEE 1149.1 requires, so that a board that holds ``tap_trst_n`` low
with TCK stopped has every test mode off.

=====================  ===================  ===========================================================
Crossing               Signals              Method
=====================  ===================  ===========================================================
APB to core            commit request       ``plhd_sync2``. Four-phase handshake
APB to core            committed copy       Held still from request to acknowledge, sampled by the core
                                            after the synchronized request
Core to APB            commit acknowledge   ``plhd_sync2``
Core to APB            status snapshot      Four-phase handshake, the core's copy held still until the
                                            acknowledge. It carries configured, core in reset, the
                                            counters, the last estimate and report, and BIST running,
                                            done and pass bits
Core to APB            core reset           ``plhd_sync2``, which clears both handshakes while both
                                            resets are asserted and refuses commits while it is high
TCK to core            BIST start           Four-phase request and acknowledge, ``plhd_sync2`` each way
Core to TCK            BIST done, running   ``plhd_sync2`` each. Pass bits are read only while done is
                                            set, when they are stable
TCK to core            BIST mode            ``plhd_sync2`` for the controller and the search control.
                                            Static where it selects the collars
TCK to core, APB       scan mode            Static test setting, no synchronizer
=====================  ===================  ===========================================================

Every crossing path has a ``set_max_delay`` of one period of the faster clock, with its reason in
the constraints.

The core acknowledges commit, snapshot and BIST requests also while it is in reset, but loads a set
or starts a run only out of reset. A request that is already high when the core leaves reset is
therefore acknowledged without effect, and only a request that rises afterwards counts. The
snapshot is taken in reset too, so the status registers then read the core's reset values. A reset
of the APB side alone withdraws no request, so a commit in flight completes and the core keeps its
set. The handshake registers on the APB side are cleared only while both resets are asserted, which
is why both must be asserted together at power-up with both clocks running ("PLHD interface",
section Power-up).

The snapshot reports the core as out of reset only when it is taken 15 or more cycles after the
core's own reset ends (cycle 18 counted from the first edge that samples ``rst_n`` high), so that the
counters in that snapshot already include the first symbols after the release. ``STATUS[2]``, the
refusal of RO, core reads and the refusal of commits all use this view. Commits are refused as well
while the APB side's own synchronizer of the core reset is high, because the clear of the
handshakes can act in that time, and a commit accepted then would be withdrawn if the APB reset
began. A short core reset can fall between two snapshots, and this refusal covers it too. BIST running falls one cycle
after done rises, so a reader that synchronizes the two bits apart never sees both low at the end of
a run. The BIST register and BISTSTAT show running as running and not done.

Clock trees
~~~~~~~~~~~

Each level's ``clk`` tree is built by the tree builder from low-threshold buffers (BUFx12 at the
root, BUFx4 to BUFx8 below), with M5 wire parasitics for the estimate. Three steps around the
builder make the tree fit the design:

* The SRAM clock pins are taken off the clock net before the build and afterwards each is connected
  to the leaf net whose driver is nearest to it. Only leaves that reach the clock port through
  buffers alone qualify, so no SRAM sits behind a clock gate, and each SRAM is clocked with the
  collar and datapath registers at its pins.
* The builder balances the pins of clock gates and slices, not the registers behind them. Each gated
  branch and each slice is therefore delayed, by BUFx4 cells ahead of its clock pin, to the mean
  arrival at SS of the ungated registers. A slice counts with its insertion delay, the mean of the
  minimum and maximum clock tree path in its slow view.
* Hold is repaired at SS and FF with ``scan_en`` free, so that shift paths get their hold buffers
  too. Sign-off's shift mode times them with ``scan_en`` high. The paths of ``scan_en`` itself to
  the SE pins are timed by ``scripts/scan_enable_timing.tcl``. The functional constraints give
  ``scan_en`` an earliest change with ``-min`` alone (0 ps at the top, -30 ps at a slice), so that
  hold repair covers those paths and setup repair does not see them.

At the top more corrections follow. A register more than 40 um from its leaf driver moves to a
nearer leaf of similar arrival. A gated branch whose registers arrive more than 20 ps after the
register mean has its gate clocked from the ungated net within 100 um whose arrival is earlier by
that much, since the builder's balancing can only delay a branch. The port registers (those at the
symbol, scan and reset inputs and at the estimate, report and scan outputs) that arrive more than
20 ps from the register mean move to the leaf within 80 um whose arrival is nearest that mean, and
those that find none get a leaf buffer of their own, driven from the ungated net within 100 um that
brings them nearest the mean. The lockup latches that pass the top's chains into a slice are
clocked from that slice's own clock net, about 300 ps ahead of the register mean. Such a latch
holds its data from the falling edge until the rising edge after that of the flop ahead of it, so
an early clock keeps hold on both of its sides, and in function its path into the slice is timed
over half a period.

A clock gate's enable must arrive a setup time (about 110 ps for ICGx1 at SS) before the gate's
clock, which runs ahead of its registers by the depth of its branch. An enable that comes from deep
logic late in the cycle therefore loads its registers through a plain enable instead. The picker's
refined position, job and detection registers are loaded this way, because their enables come from
the three 24-bit energy comparisons.

Memories
--------

All 20 memories are ``fakeram_256x64`` macros (256 words of 64 bits, single port, read data one
cycle after the read), each behind the ``plhd_sram`` wrapper with its BIST collar. The macro's
instance in the wrapper is ``u_ram``.

===================  ======  ===========================================================================
Use                  Count   Organisation
===================  ======  ===========================================================================
Accumulator banks    4 per   Position p in bank p mod 4, word p >> 2
                     slice
Symbol history       4       Symbol counter bits [11:10] select the macro, [9:2] the word, [1:0] the lane
                             (lane l in bits 16l+15:16l, each {Q, I})
===================  ======  ===========================================================================

The history is written only in cycles where a free-running 2-bit cycle counter is 0, one word of
four symbols at a time from a small write queue. The combiner reads in the other three cycles and
sees every symbol already received through a bypass from the queue and the word being assembled.

The behavioural model of the macro in the kit ORs a write into the old word, which would fail March
C- on every macro and leave a first-pass write of an unknown word unknown. The project has its own
model, ``rtl/common/fakeram_256x64.v``: a write replaces the word, a read during a write returns the
old word, and a read with ``ce_in`` low returns unknown. Every simulation and sign-off run uses it.
The macro has typical-corner Liberty only, so every timing figure that rests on it is an estimate.

Test
----

Scan
~~~~

Every ``clk`` and ``apb_pclk`` flop is on a scan chain, with clock gating (the ``plhd_clock_gate``
test enable is ``test_scan_mode``). Each slice has four chains, within 5% of the longest, ordered by
placement. The top's own chains (four) are no longer than the slice chains, so the top has 20 scan
inputs and outputs. A lockup latch sits wherever a chain passes between ``clk`` and ``apb_pclk``
flops or between top and slice flops. The TAP, the test-mode register and the reset synchronizers
are not on the chains, and the slices' ``test_`` inputs are static and not registered, so that
shifting never changes a test mode and no chain holds a ``tap_tck`` flop.

The tester drives ``clk`` and ``apb_pclk`` together while the chains shift. A capture pulses one of
the two clocks only, so a path from one domain to the other is launched by the last shift edge and
captured a tester period later. The ``apb_pclk`` tree is about 500 ps shorter than the ``clk``
tree, because the top's ``clk`` registers are balanced with the slices' own insertion delay, so a
capture that pulsed both clocks at once would break hold on those paths.

Scan mode opens every clock gate, so the delay lines and the accumulator pipeline take whatever is
on their inputs in every cycle. The core's state is therefore undefined after scan mode, even if no
shift took place. A shift also leaves chain data in the APB registers, ``STATUS[3]`` included, and
in the APB side of the commit and snapshot handshakes, which clear only after both resets have
been asserted together for a while. After scan mode, assert ``rst_n`` and ``apb_presetn`` together, as at power-up, before
the next search. Without a shift the APB registers keep their values, because no clock gate is in
their domain, so asserting ``rst_n`` alone is then enough.

Memory BIST
~~~~~~~~~~~

The march controller at the top runs March C- (⇕w0, ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇕r0),
10 operations per word, over the solid and then the checkerboard background, on all 20 macros in
parallel at 1.1 GHz. A run takes one cycle to clear the sticky fail bits, 2 · 10 · 256 = 5,120
commands at one per cycle, and 32 cycles to drain the command pipeline, the compare and the return
of the pass bits, so done rises 5,153 cycles after running. The pass bits are taken at the end of the
drain and held until the next run or core reset.

The command bus is registered in the slice and again in each collar, which gives the timing at the
slice pins in "PLHD interface", section Slice ports. The collar makes the write and expected data
from the background and invert bits, compares read data locally one cycle after the read and keeps
a sticky fail bit. It owns its macro when ``test_bist_mode`` is high and ``test_scan_mode`` is low,
so scan mode keeps every macro on its function port.

You set BIST mode, start the run and read the result through the TAP ("PLHD interface", sections
TAP and BIST). The start crosses to the core by a four-phase request and acknowledge, and the
controller starts a run only for a request that rises while BIST mode is set, the core is out of
reset and no run is going. Clearing BIST mode stops a run with done 0. The search is held while BIST
mode is set or a run is going, because BIST takes the banks and the history, so the search in
progress is dropped and a new one starts when both have ended, with the history origin there.

Floorplan
---------

The top is an L around the demodulator's LDPC decoder, which takes the north-east corner and gets
placement, routing and power blockages on every layer. Symbols enter on the west edge. The
estimate, report, APB, TAP and scan ports are on the south edge. The die is about 620 by 180 um
(an estimate, to be set from the first synthesis).

::

  +--------------+-----------------------------------------------------+
  |  slice 3     |                                                     |
  |  ports south |     LDPC decoder (north-east corner, kept clear)    |
  +--------------+ 12 um                                               |
  |  top core:   +--------------+----+--------------+----+-------------+
  |  input regs, |  slice 0     |    |  slice 1     |    |  slice 2    |
  |  history,    |  ports south |    |  ports south |    |  ports south|
  |  picker, TAP +--------------+----+--------------+----+-------------+
  |  APB, BIST   |  spine: broadcast, return, BIST and scan pipelines   |
  +--------------+-----------------------------------------------------+
  west edge: clk, rst_n, sym_*      south edge: est_, rpt_, apb_, tap_, scan_

Slices are identical 1:2 rectangles placed R0 in landscape, with every port on the south long edge
facing the spine. The channels between slices are at most 12 um. In a slice the four macros sit in
two mirrored pairs along the north edge with their pins facing each pair's channel, and the
correlators lie between the ports and the macros. Long east-west nets (symbol broadcast, result
return, BIST command bus and scan) run in the spine below the slices, with their pipeline registers
placed by script. Slices route on M1 to M6 with their power grid on M1, M2, M5 and M6. Their signal
pins are on M5 and their supply pins on M6.
The top routes on M1 to M7, and its grid is on M8 and M9, fed by bumps on a 50 um array. Each bump
sits on a 16 um square pad over the M9 straps. The M9 straps (2.0 um wide) stand in VDD and VSS
pairs every 6.25 um, with a strap of one net centred on every bump column (VSS west of the channel
between slices 0 and 1, VDD east of it), so that every pad covers two or three straps of its own
net. The M8 straps (1.7 um wide) stand in pairs every 5.4 um, lined up with the slices' M6 pins.
Over each slice M7 straps stand every 0.616 um in groups of five of one net, VDD west and VSS east of
the slice's centre column, so that the current that enters at the centre spreads over 3 um of its own
net before it reaches M8; elsewhere M7 straps stand every 5.4 um.

Slice outline
~~~~~~~~~~~~~

The slice starts at 54% utilization, counted as standard-cell area over the core area less the
macros and their halos. With A_cells the slice's cell area from synthesis, A_macro = 16.72 x 42.0 um
for one macro and a halo of h on each side, the core area and the outline (width 2H, height H) are ::

    A_core = A_cells / 0.54 + 4 · (16.72 + 2h) · (42.0 + 2h)
    H = sqrt(A_core / 2),   width = 2H.

The first estimate takes 27,000 cells at an average of 0.12 um² (A_cells = 3,240 um²) and h = 2 um:
A_core = 6,000 + 3,812 = 9,812 um², so H = 70 um and the slice is about 140 by 70 um. Four macros
with halos need 4 · 20.72 = 83 um of the 140 um north edge. The trial synthesis below gives
A_cells = 4,932 um² (29,877 cells, 0.165 um² on average), so A_core = 9,133 + 3,812 = 12,945 um² and
the slice is about 161 by 80 um. The flow applies the same rule to the cell area of its own
synthesis, counting only the halo sides that fall inside the core.

Size planning
~~~~~~~~~~~~~

=====================  ==========  ==========  ===========  ============================================
Part                   Plan        Trial       Flow         Basis
=====================  ==========  ==========  ===========  ============================================
Slice (each of 4)      27,000      29,877      42,329       NUM_LAGS = 3: the lag-1 product delay line,
                                                            lags 2 and 3 from the delayed copy of z, the
                                                            adder trees, metric, NCO and read-modify-write
Top own logic          18,000      58,300      42,687       Detector (input register, history, picker,
                                                            CORDIC, combiner, FHT, report) and control
                                                            (APB, crossings, TAP, BIST controller, search
                                                            control, spine pipelines)
Total                  126,000     177,800     212,003      With 20 macros
=====================  ==========  ==========  ===========  ============================================

The plan's figures were estimated before the RTL was written. The trial figures come from Yosys's
own synthesis of the first RTL, flattened and mapped by ABC to the ASAP7 RVT cells of the slow
corner. The slice gave 29,877 cells at ``NUM_LAGS`` = 3, 34,964 at 4, 39,678 at 5 and 44,289 at 6,
about 4,700 cells a lag, so ``NUM_LAGS`` is set to 3, the value nearest the plan. It moves the slice
size most and leaves the throughput unchanged. The flow figures are the cells of ``synth.v`` from
the flow's own synthesis (``make slice-synth top-synth``), which maps for delay at 909 ps with LVT
and RVT cells and adds an inverter after many flip-flops because the scan-capable flip-flops have
only an inverted output. The top's figure is after the detector was restructured to share its
multipliers and its transform over the 192-cycle job (run R5 in ``runs/runs.rst``). The slice stays
about 57% over the plan's estimate and the top's own logic about 137% over it. Neither is padded or
cut to meet the estimate.

Budgets
-------

Estimate latency
~~~~~~~~~~~~~~~~

The limit is 40 cycles from the detected header's last symbol at ``sym_tdata`` to ``est_tvalid``,
at any gap pattern, set by the stability of the coarse frequency loop.

======================  ======  =====  =====================================================
Stage                   Cycles  Cycle  Note
======================  ======  =====  =====================================================
Input register          1       1      West edge
Broadcast               2       3      Spine pipeline to the slice pins
Slice input register    1       4
Derotation              2       6      Table and complex multiply
Products                2       8
Correlation             2       10     Adder trees over the product delay lines
Metric                  4       14     Lag sum, pair sign, magnitude and scaling. The bank
                                       read is issued two cycles before it ends
Accumulate              1       15     Add and saturate into the ``acc_*`` output register
                                       at the slice pins
Return                  2       17     Spine pipeline back to the picker
Picker                  2       19     Best slice, then threshold and the two-position compare
CORDIC                  10      29     20 iterations, two per cycle
Output                  2       31     Center added, ``est_tvalid`` at the south edge
======================  ======  =====  =====================================================

The total is 31 cycles, 9 below the limit. The slice part is the fixed 12 cycles from its input
pins to its output pins. Because the detection uses no later position, the figure is the same at
every gap pattern and for headers at positions 1022 and 1023.

Core period and slice ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core period is 909 ps, less 27 ps of setup uncertainty and 5% OCV on each path. SLVT cells
(at most 32% of cells) are planned for the metric and CORDIC paths. Slice ports are registered on
both sides, so a path between top and slice is a single register-to-register hop: clock to output
in one level, the wire and buffers in the spine, and the pin to the first flop in the other level.
Of the 882 ps left after uncertainty, the top gets 600 ps for its own clock to output, the spine
wire and its setup, and the slice keeps 282 ps on each side (pin to first flop, last flop to pin).
The slice constraints therefore carry an input and an output delay of 600 ps, and the top's timing
of the hop is checked flat. For hold, the slice takes data at its input pins up to 30 ps before its
mean clock arrival (a minimum input delay of -30 ps). Flat timing of run R36 read data arriving up to
23.4 ps early at SS and 20.3 ps at FF, and the remaining 6.6 ps cover the change of the top's tree
from one build to the next (R28 had read 13.0 ps, for which -20 ps was set first). The registers of ``rst_n``, ``cfg_center`` and the first register of each ``bist_pass`` return
are placed beside their pins by the placement script, so that these hops stay within their shares.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times full-load functional power on noise input. Static
drop scales with current, so at workload power (the ``+test=workload`` activity, which is the full
load on noise input) the drop must stay within 3% / 1.25 = 2.4%. The slice grid hangs below the
top grid and their drops add, so the 2.4% is split as 1.9% in the top grid (bumps to the slice
pins on M6) and 0.5% inside each slice (M6 pins to the cells). The macros are counted at 4 mW per
accumulator bank and 2 mW per history macro.

Verification
------------

The self-checking testbench in ``tb/`` drives the top from the files that
``python3 model/make_cases.py`` writes into ``tests/cases/`` and compares every estimate and report,
value and cycle, with the model's. Each run is selected with a plusarg.

Every case starts from a core reset, after which the testbench waits until ``STATUS[2]`` reads 0.
It then writes the configuration words of the case's first segment (``PERIOD``, ``WINDOW``,
``PASSES``, ``THRESHOLD`` and ``CENTER0`` to ``CENTER3``), commits with ``CTRL`` = enable | 2, and
waits until ``STATUS`` reads configured, not busy and without error. Stream cycle 0 is the cycle in
which the first line of the stream file is at ``sym_tvalid`` and ``sym_tdata``. The testbench plays
one line per cycle and then holds ``sym_tvalid`` low up to the end cycle of the counts file.

A case with two segments has an event between them, which the testbench performs while the stream
is paused with ``sym_tvalid`` low: a commit of the next segment's configuration words (event 1) or a
BIST run through the TAP, started and finished with BIST mode set and cleared (event 2). Stream
cycles count only the cycles in which a line is played or the drain runs, so the pause is not
counted. Every segment ends with 600 idle lines, which let its reports finish before the pause.

Case files
~~~~~~~~~~

Every file starts with one comment line that names the command that wrote it, and holds one value
per line in hexadecimal for ``$readmemh``.

===============  ===========  ===============================================================================
File             Digits       Content
===============  ===========  ===============================================================================
NAME.sym.hex     5            One line per stream cycle: {valid, Q[7:0], I[7:0]}. Idle lines carry random data
NAME.cfg.hex     8            Nine words per segment: CTRL enable, PERIOD, WINDOW, PASSES, THRESHOLD,
                              CENTER0 to CENTER3 (16-bit two's complement)
NAME.seg.hex     8            One line per segment: event in the top digit (0 reset and commit, 1 commit,
                              2 BIST run), first stream cycle of the segment in the other seven
NAME.est.hex     14           Each expected estimate in order: stream cycle of ``est_tvalid`` (8 digits),
                              then ``est_tdata`` (6 digits)
NAME.det.hex     8            For each estimate, the stream cycle of its detected symbol. The difference
                              is the ``estimate_latency`` figure (31)
NAME.rpt.hex     16           Each expected ``rpt_tdata`` in order
NAME.rcy.hex     8            The stream cycle of each expected report, same order
NAME.cnt.hex     8            Stream cycles, valid symbols, estimates, reports, and the end cycle up to
                              which the testbench runs (the last expected output plus 64)
===============  ===========  ===============================================================================

The testbench fails a run on any estimate or report that differs in value or cycle, and on any
count that differs at the end cycle. It watches for extra outputs for 200 more cycles and then
checks ``SEARCHES``, ``LAST_EST`` and ``LAST_RPT_*`` against the case's last report and estimate.

Every read of a RO, core register must return a value that the core had at least 20 ns before the
read completed ("PLHD interface", section Status registers). The testbench logs the estimate and
report words at the pins, and counts the reports and symbols there, to check this. ``STATUS[0]``
may read 1 only 20 ns after the earliest load of an accepted commit (two ``clk`` cycles after the
commit completes), and ``STATUS[2]`` may read 0 only 20 ns after cycle 18 of the first release of
``rst_n``. While a case streams, the testbench reads ``LAST_EST`` back to back, so that each new
estimate is read as soon as the snapshot allows, and it prints how long after reaching the pins the
youngest one was read. Reads that can return a snapshot taken in scan mode are not checked.

Bench runs
~~~~~~~~~~

=======================  ================  ====================================================================
Run                      Cases             Content
=======================  ================  ====================================================================
``+test=workload``       workload          Noise at one symbol per cycle with headers at Es/N0 = -10 dB,
                                           P = 1024, K = 64, one search (65,536 cycles). Prints
                                           ``FIGURE symbols_per_kcycle`` and ``FIGURE estimate_latency`` and
                                           gives the activity for power
``+test=bands``          bands,            Four searches (K = 4) with carrier offsets -0.17, -0.04, +0.06
                         bands_inverted    and +0.13, one detection in each band (slices 0 to 3), 6 dB.
                                           Then, from a core reset, four searches (K = 4) with every bit of
                                           the band centers inverted (0x2665, 0x0CCC, 0xF332, 0xD999),
                                           which reverses the bands, offsets +0.17, +0.04, -0.06 and
                                           -0.13 and detections at 150, 620, 880 and 333 (slices 0 to 3).
                                           Every bit of every center is 1 in one of the two sets
``+test=gaps``           gaps              Three searches (K = 1) with one symbol in 6, one in 11, and a pause
                                           of 500 cycles right after the detected header
``+test=edges``          edges             Headers at window positions 0, 1, 1022 and 1023 (P = 1300,
                                           W = 100, K = 4)
``+test=periods``        periods_1024,     One search (K = 4) at each period, each case from a core reset. The
                         periods_1300,     model admits 4, 4, 3, 2 and 1 copies. Then two searches at
                         periods_1335,     P = 1024, a commit of P = 1300 (W = 100), and three searches that
                         periods_2000,     combine 1, 2 and 3 copies because of the history origin
                         periods_4000,
                         after_commit
``+test=back_to_back``   back_to_back      K = 1, P = 1024, W = 0: detections at positions 1018 and 4 of two
                                           consecutive searches, 10 symbols apart, so the second job waits in
                                           the queue. A third search ends without detection
``+test=resets``         short             ``rst_n`` in mid-stream after one commit and in mid-traffic after
                                           two, with the refusals during the reset and the first symbols after
                                           it. ``tap_trst_n`` during a TESTMODE scan. ``rst_n`` during a commit
                                           (lost) and ``apb_presetn`` during a commit held open by stopping
                                           ``clk`` (loaded), with a write started in the APB reset. Then the
                                           case runs on that set through an ``apb_presetn`` in mid-transfer, a
                                           write in the first cycle after a second one, and a ``tap_trst_n``
``+test=reset_commit``   none              A commit in APB cycle a + 1 of an APB reset that begins as a core
                                           reset of 8, 10 or 12 cycles ends, in 36 tries. Cycle a + 2 of
                                           ``rst_n`` is placed from 0.8 ns before to 4.4 ns after the
                                           ``apb_pclk`` edge ahead of APB cycle a, by stretching one low phase
                                           of ``clk``, and ``apb_presetn`` falls at five points of that APB
                                           cycle. A commit answered OKAY must be loaded (STATUS reads 0x1 and
                                           1,024 zeros give one report), and a refused one leaves STATUS at 0
``+test=apb``            none              Reset values and every field of the staged registers, refused
                                           reads and writes, invalid commits, a write and a commit during a
                                           commit held busy by stopping ``clk``, two searches without header
                                           of the loaded set (P = 1300, W = 100), and a commit during the
                                           third search, which is dropped without a report
``+test=bist``           after_bist        IDCODE, BYPASS, an unused instruction, TESTMODE, a walk through
                                           every TAP state with paused scans, Test-Logic-Reset by TMS, a start
                                           without BIST mode, runs stopped by clearing BIST mode and by
                                           ``tap_trst_n``. Then two searches, a full BIST run with a pass from
                                           all 20 macros, and three searches that combine 1, 2 and 3 copies
``+test=tap_parked``     short             ``tap_trst_n`` held low with TCK stopped while the case runs
=======================  ================  ====================================================================

For every case the generator places the headers, runs the model with no detection possible, and
sets ``THRESHOLD`` halfway between the lowest energy of an intended header and the highest energy
at an earlier window position of any last pass (for a search that must not detect, all of its
positions). It then runs the model with that threshold and keeps the case only if every search
detects and refines exactly at the intended position, and in the bands cases also in the intended
slice. Otherwise it tries the next seed. The seed and the outcome of every case are printed when you
run ``python3 model/make_cases.py``.

The fifteen cases together hold about 261,000 stream cycles (the workload and full_scale 65,536
each, every other case under 21,000), so the twelve runs stay within the 40 seconds allowed for
simulation of the full RTL.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Four survivors of the slice's mutant draw and one of the top's are equivalent to the design from
the starts that the bench uses, so no bench run can catch them. Each is shown equivalent by a
SymbiYosys proof (k-induction with Yices) in ``tests/proofs/``,
which compares the RTL with a mutated copy that the proof's generator writes from the checked-out RTL
when it runs. Every proof has a control, a variant that must fail, which shows that the harness sees
a difference. You run them with ``make proofs``, which writes into ``build/proofs`` (or
``PROOFS_DIR``) and fails when a proof does not pass, a control does not fail, ``sby`` is missing or
a run exceeds ``PROOF_TIMEOUT`` (600 s). The proofs are not part of CI, and sign-off still counts
the five as survivors. Mutant numbers are those of the slice's draw, except for 105 of the top.

=======  ============================  ==============================================  ========================  ===============
Mutant   Change                        What the proof shows                            Control, which must fail  Proof
=======  ============================  ==============================================  ========================  ===============
7        Bit 1 of the square of        ``energy`` and the lag-1 sums of both copies    Bit 10 inverted instead.  ``metric``
         ``total_im[8:0]`` inverted    agree from the fourth cycle on, from any        Fails at step 4
         in ``plhd_metric``            start. Bit 1 of a square is always 0, so the
                                       mutant adds 2 to the square sum. Bits 9:0 of
                                       that sum (the two bottom squares mod 1024) are
                                       never 1022 or 1023, so no carry reaches bit
                                       10, the lowest bit that ``energy`` keeps
98       ``cmd_valid`` of              All outputs of the input stage agree from the   Both copies reset from    ``slice_reset``
         ``plhd_slice_input`` without  fifth cycle on, from any start, with slice 0's  the pin instead of the
         its reset                     pins driven by the top's reset synchronizer,    registered reset. Fails
                                       march controller and broadcast and every other  at step 5
                                       input free. The slice's reset register falls
                                       one cycle after its pin, and by then the march
                                       controller, which shares the core reset, has
                                       driven ``bist_cmd_valid`` low
97, 99   ``ce`` of bank 1 or bank 3    Every output of ``plhd_accumulator`` agrees     ``test_scan_mode`` free.  ``bank_ce``
         held at 1 in                  with ``test_scan_mode`` low, from a common      Fails at step 5, because
         ``plhd_accumulator``          start. The macros are cut at their pins. Both   the output gate is open
                                       copies must write alike, a read by both         in scan mode and
                                       returns the same word, and a read by the        ``acc_*`` take the extra
                                       mutant alone returns a free word                reads
105      The top's power-up clear of   Every output of both crossings and every        ``clk`` as slow as        ``powerup_clear``
         both handshakes held at 0 in  register agree in every step, from all zeros    ``apb_pclk``: a register
         ``plhd_status_sync``          and from all ones, with the APB register file,  differs at step 57 and
                                       both reset synchronizers and the clocks         ``commit_busy`` at step
                                       described below                                 67. A random start that
                                                                                       is the same in both
                                                                                       copies: ``commit_busy``
                                                                                       differs at step 1
=======  ============================  ==============================================  ========================  ===============

The accumulator proof takes the output of an idle macro as one unknown word, the same in both copies,
as the macro model drives X there. The slice alone lets the window read take that output in BIST
mode, so a free word in each copy would make even two equal copies differ. For a macro that holds
its last read word while idle, a read made only by the mutant could show there, and the proof does
not cover that case. The core's state is undefined in and after scan mode (section Test), so the
bench cannot check the scan case of mutants 97 and 99.

The power-up clear proof connects ``plhd_apb_regs``, ``plhd_config_sync``, ``plhd_status_sync`` and
both reset synchronizers as ``plhd`` does (``STAGES`` 1 for ``clk`` and 0 for ``apb_pclk``), once
with the RTL and once with the mutated copy. The APB inputs, the core-side inputs of the status
snapshot, ``rst_n`` and ``apb_presetn`` are free in every step, so neither the APB protocol, nor the
reset pulse widths, nor the power-up sequence is assumed. The miter makes both clocks from the formal
clock. In every second step ``clk``, ``apb_pclk`` or both rise, and every ``apb_pclk`` cycle holds 2
to 12 ``clk`` edges, counting one that falls on its closing edge (the cycle before the first
``apb_pclk`` edge may hold fewer). This takes in every ratio from 2 to 12 at any phase, and any
jitter within those bounds, but no ``clk`` more than 12 times as fast as ``apb_pclk``. Edges that
fall together take the old values in both domains, and metastability is not modelled. The
induction closes at 85 steps, within the depth of 90.

The clear never meets a request that is still waiting for its acknowledge. The closest case comes
from a commit accepted at the last ``apb_pclk`` edge before both resets are seen. Its request rises
at the next edge, the acknowledge drops it at the fourth edge after that, and the clear acts at the
fifth, which the cover task ``reach`` shows. With ``clk`` as slow as ``apb_pclk`` the acknowledge
arrives one edge too late, so the clear drops the request early and the handshake ends one edge
earlier than in the mutant.

From a random start the clear does change the outputs, because it then gives the two loops their
first state, as after a power-up or a scan shift. The four-state run (``scripts/xcheck.sh rtl``),
in which every register starts unknown, fails with the clear held at 0 (``STATUS`` reads
0x0000000X after power-up) and passes with the RTL. Sign-off's mutant run uses the bench alone,
from all zeros and all ones, so it still counts 105 as a survivor.

Model
~~~~~

``model/plhd_model.py`` holds the numerics, the top and the report, and ``model/plhd_signal.py`` the
signal generator: DVB-S2 headers (SOF and the scrambled pi/2-BPSK PLS code) embedded in random QPSK
data at period P, a carrier offset in cycles per symbol, a random carrier phase, AWGN at a given
Es/N0, scaled to 32 RMS per component and saturated to 8 bits. ``python3 -m unittest test_model``
(in ``model/``) checks the model against independent floating-point computation and measures the
decode rate stated under Operating range. ``python3 model/measure.py`` gives the figures of that
section.
