"""PLHD reference model"""

import math

import numpy as np

# Header constants
SOF_VALUE = 0x18D2E82
SOF_LENGTH = 26
PLS_LENGTH = 64
HEADER_LENGTH = SOF_LENGTH + PLS_LENGTH
SCRAMBLING = "0111000110011101100000111100100101010011010000100010110111111010"

WINDOW_LENGTH = 1024
HISTORY_LENGTH = 4096
ENERGY_MAX = (1 << 24) - 1
SUM_MAX = (1 << 19) - 1
SUM_MIN = -(1 << 19)
MASK24 = (1 << 24) - 1

ESTIMATE_LATENCY = 31
JOB_START_DELAY = 20
JOB_LENGTH = 192
SLOT_LENGTH = 32
COPY_MARGIN = 8

DEFAULT_CENTERS = (-9830, -3277, 3277, 9830)


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


COS_TABLE = [round_half_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256)]
SIN_TABLE = [round_half_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256)]
CORDIC_ANGLES = [round_half_away(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(20)]

SOF_BITS = [(SOF_VALUE >> (SOF_LENGTH - 1 - m)) & 1 for m in range(SOF_LENGTH)]
SCRAMBLING_BITS = [int(c) for c in SCRAMBLING]


def fits(values, width):
    """True when every value fits in width bits, two's complement."""
    values = np.asarray(values)
    return bool(np.all(values >= -(1 << (width - 1))) and np.all(values < (1 << (width - 1))))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# PLS code and header bits

def pls_codeword(code):
    """Return the 64 transmitted PLS bits (before scrambling) for the 7-bit code {b1..b7}."""
    b = [(code >> (6 - k)) & 1 for k in range(7)]
    bits = []
    for i in range(32):
        c = b[5]
        for k in range(5):
            c ^= b[k] & ((i >> k) & 1)
        bits.append(c)
        bits.append(c ^ b[6])
    return bits


def header_bits(code):
    """Header bits y_1..y_90: SOF, then scrambled PLS bits."""
    pls = pls_codeword(code)
    return SOF_BITS + [pls[k] ^ SCRAMBLING_BITS[k] for k in range(PLS_LENGTH)]


def known_symbol(m, y):
    """s(m) = (1-2y)(1+j)(j if m even else 1) as a Python complex of integers."""
    value = (1 - 2 * y) * complex(1, 1)
    if m % 2 == 0:
        value *= 1j
    return complex(int(value.real), int(value.imag))


SOF_SYMBOLS = [known_symbol(m, SOF_BITS[m - 1]) for m in range(1, SOF_LENGTH + 1)]


def lag_references(num_lags):
    """c_k(m) for m = k+1..26 as integer pairs (re, im), per lag."""
    references = {}
    for k in range(1, num_lags + 1):
        terms = []
        for m in range(k + 1, SOF_LENGTH + 1):
            product = SOF_SYMBOLS[m - 1] * SOF_SYMBOLS[m - 1 - k].conjugate() / 2
            terms.append((m, int(product.real), int(product.imag)))
        references[k] = terms
    return references


def pair_references():
    """p_i = j (1 - 2 (w[2i] xor w[2i+1])) for i = 0..31 as (re, im)."""
    return [(0, 1 - 2 * (SCRAMBLING_BITS[2 * i] ^ SCRAMBLING_BITS[2 * i + 1])) for i in range(32)]


# Slice datapath

def derotate(sym_i, sym_q, center, phase_start=0):
    """NCO and derotation for a run of symbols since reset. Returns z_i, z_q (int64 arrays)."""
    count = len(sym_i)
    phase = (phase_start + np.arange(count, dtype=np.int64) * (center & 0xFFFF)) & 0xFFFF
    index = phase >> 8
    cos_value = np.array(COS_TABLE, dtype=np.int64)[index]
    sin_value = np.array(SIN_TABLE, dtype=np.int64)[index]
    x_i = np.asarray(sym_i, dtype=np.int64)
    x_q = np.asarray(sym_q, dtype=np.int64)
    z_i = (x_i * cos_value + x_q * sin_value) >> 7
    z_q = (x_q * cos_value - x_i * sin_value) >> 7
    assert fits(z_i, 9) and fits(z_q, 9)
    return z_i, z_q


def delayed(values, delay):
    """values(n - delay), 0 for n < delay."""
    if delay == 0:
        return values
    out = np.zeros_like(values)
    out[delay:] = values[:-delay]
    return out


def lag_products(z_i, z_q, lag):
    old_i = delayed(z_i, lag)
    old_q = delayed(z_q, lag)
    d_re = (z_i * old_i + z_q * old_q) >> 6
    d_im = (z_q * old_i - z_i * old_q) >> 6
    assert fits(d_re, 12) and fits(d_im, 12)
    return d_re, d_im


def correlate(d_re, d_im, terms):
    """sum over (offset, c_re, c_im) of conj(c) * d(n - 90 + offset)."""
    sum_re = np.zeros_like(d_re)
    sum_im = np.zeros_like(d_im)
    for offset, c_re, c_im in terms:
        delay = HEADER_LENGTH - offset
        a = delayed(d_re, delay)
        b = delayed(d_im, delay)
        sum_re += c_re * a + c_im * b
        sum_im += c_re * b - c_im * a
    return sum_re, sum_im


def slice_metric(sym_i, sym_q, center, num_lags=3):
    """Per-symbol energy E(n) and kept lag-1 sum L(n) of one slice, symbols counted from reset."""
    z_i, z_q = derotate(sym_i, sym_q, center)
    references = lag_references(num_lags)
    s_re = np.zeros(len(z_i), dtype=np.int64)
    s_im = np.zeros(len(z_i), dtype=np.int64)
    c1_re = c1_im = None
    d1 = None
    for k in range(1, num_lags + 1):
        d_re, d_im = lag_products(z_i, z_q, k)
        c_re, c_im = correlate(d_re, d_im, references[k])
        s_re += c_re
        s_im += c_im
        if k == 1:
            c1_re, c1_im = c_re, c_im
            d1 = (d_re, d_im)
    pair_terms = [(28 + 2 * i, p_re, p_im) for i, (p_re, p_im) in enumerate(pair_references())]
    p_re, p_im = correlate(d1[0], d1[1], pair_terms)
    assert fits(c1_re, 17) and fits(c1_im, 17) and fits(p_re, 17) and fits(p_im, 17)
    hypothesis = np.where(p_re * c1_re + p_im * c1_im >= 0, 1, -1)
    t_re = s_re + hypothesis * p_re
    t_im = s_im + hypothesis * p_im
    assert fits(s_re, 20) and fits(s_im, 20) and fits(t_re, 20) and fits(t_im, 20)
    energy = np.minimum((t_re * t_re + t_im * t_im) >> 10, ENERGY_MAX)
    return {
        "energy": energy,
        "sum_i": c1_re >> 3,
        "sum_q": c1_im >> 3,
        "c1": (c1_re, c1_im),
        "pairs": (p_re, p_im),
        "total": (s_re, s_im),
    }


# Estimate

def cordic_angle(sum_i, sum_q):
    x = int(sum_i)
    y = int(sum_q)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 23
    for i in range(20):
        x_old = x
        if y >= 0:
            x = x + (y >> i)
            y = y - (x_old >> i)
            z = z + CORDIC_ANGLES[i]
        else:
            x = x - (y >> i)
            y = y + (x_old >> i)
            z = z - CORDIC_ANGLES[i]
        assert -(1 << 22) <= x < (1 << 22) and -(1 << 22) <= y < (1 << 22)
    return z & MASK24


def estimate(sum_i, sum_q, center):
    return (cordic_angle(sum_i, sum_q) + (center << 8)) & MASK24


# Combiner and decode

def derotate_copy(symbols, est):
    """u(m) for m = 1..90 of one copy. symbols is a list of (i, q)."""
    out = []
    for m, (r_i, r_q) in enumerate(symbols, start=1):
        b = ((est * (m - 1)) & MASK24) >> 16
        c = COS_TABLE[b]
        s = SIN_TABLE[b]
        out.append(((r_i * c + r_q * s) >> 7, (r_q * c - r_i * s) >> 7))
    assert all(fits(pair, 9) for pair in out)
    return out


def copy_soft_bits(symbols, est):
    """Descrambled soft bits lambda'_k, k = 0..63, of one copy."""
    u = derotate_copy(symbols, est)
    w_i = 0
    w_q = 0
    for m in range(1, SOF_LENGTH + 1):
        s = SOF_SYMBOLS[m - 1]
        s_i = int(s.real)
        s_q = int(s.imag)
        u_i, u_q = u[m - 1]
        w_i += u_i * s_i + u_q * s_q
        w_q += u_q * s_i - u_i * s_q
    assert fits([w_i, w_q], 15)
    w_i >>= 5
    w_q >>= 5
    soft = []
    for m in range(SOF_LENGTH + 1, HEADER_LENGTH + 1):
        u_i, u_q = u[m - 1]
        v_i = (u_i * w_i + u_q * w_q) >> 6
        v_q = (u_q * w_i - u_i * w_q) >> 6
        assert fits([v_i, v_q], 12)
        value = v_i + v_q if m % 2 == 1 else -v_i + v_q
        assert fits(value, 13)
        k = m - SOF_LENGTH - 1
        soft.append(value * (1 - 2 * SCRAMBLING_BITS[k]))
    return soft


def fht_decode(soft):
    """Decode the summed soft bits. Returns (code, margin, transforms)."""
    best = None
    magnitudes = []
    transforms = {}
    for h in (0, 1):
        assert fits(soft, 15)
        g = [soft[2 * i] + (1 - 2 * h) * soft[2 * i + 1] for i in range(32)]
        assert fits(g, 16)
        for t in range(32):
            value = 0
            for i in range(32):
                if bin(i & t).count("1") % 2:
                    value -= g[i]
                else:
                    value += g[i]
            assert fits(value, 21)
            transforms[(h, t)] = value
            magnitudes.append(abs(value))
            if best is None or abs(value) > abs(transforms[best]):
                best = (h, t)
    h, t = best
    value = transforms[best]
    b = [(t >> k) & 1 for k in range(5)] + [1 if value < 0 else 0, h]
    code = 0
    for bit in b:
        code = (code << 1) | bit
    ordered = sorted(magnitudes, reverse=True)
    margin = min((ordered[0] - ordered[1]) >> 6, 4095)
    return code, margin, transforms


def report_word(position, slice_index, energy, code, margin, copies, detected, search):
    word = position & 0x3FF
    word |= (slice_index & 3) << 10
    word |= (energy & ENERGY_MAX) << 12
    word |= (code & 0x7F) << 36
    word |= (margin & 0xFFF) << 43
    word |= (copies & 7) << 55
    word |= (1 if detected else 0) << 58
    word |= (search & 0x1F) << 59
    return word


def decode_report(word):
    return {
        "position": word & 0x3FF,
        "slice": (word >> 10) & 3,
        "energy": (word >> 12) & ENERGY_MAX,
        "code": (word >> 36) & 0x7F,
        "margin": (word >> 43) & 0xFFF,
        "copies": (word >> 55) & 7,
        "detected": (word >> 58) & 1,
        "search": (word >> 59) & 0x1F,
    }


# Top

class Config:
    def __init__(self, period=1024, window=0, passes=1, threshold=0x800, centers=DEFAULT_CENTERS,
                 enable=1, num_lags=3):
        self.period = period
        self.window = window
        self.passes = passes
        self.threshold = threshold
        self.centers = tuple(centers)
        self.enable = enable
        self.num_lags = num_lags

    def valid(self):
        return (self.period >= 1024 and self.window + WINDOW_LENGTH <= self.period
                and 1 <= self.passes <= 64 and self.period < (1 << 20))

    def register_words(self):
        return [self.enable & 1, self.period, self.window, self.passes, self.threshold] + [
            c & 0xFFFF for c in self.centers]


class Result:
    def __init__(self):
        self.estimates = []
        self.detections = []
        self.reports = []
        self.searches = []


EVENT_RESET = 0
EVENT_COMMIT = 1
EVENT_BIST = 2


def run(valid, sym_i, sym_q, config, segments=None):
    """Run the top on a stream that starts right after core reset and a commit.

    valid, sym_i, sym_q are per cycle (cycle 0 = the first stream cycle). segments is a list of
    (first cycle, event, config) for streams that have a commit or a BIST run between two parts,
    the first entry being (0, EVENT_RESET, config). The event takes place while the stream is idle
    and its cycles are not counted. Returns a Result with estimates as (cycle, est) and reports as
    (cycle, word), both in cycle order.
    """
    if segments is None:
        segments = [(0, EVENT_RESET, config)]
    valid = np.asarray(valid, dtype=bool)
    cycles = np.nonzero(valid)[0]
    x_i = np.asarray(sym_i, dtype=np.int64)[valid]
    x_q = np.asarray(sym_q, dtype=np.int64)[valid]
    count = len(cycles)
    result = Result()
    if count == 0:
        return result
    centers = segments[0][2].centers
    num_lags = segments[0][2].num_lags
    for _, _, segment_config in segments:
        if segment_config.centers != centers or segment_config.num_lags != num_lags:
            raise ValueError("the model keeps the band centers fixed across segments")

    metrics = [slice_metric(x_i, x_q, c, num_lags) for c in centers]
    energy = np.stack([m["energy"] for m in metrics])
    sum_i = np.stack([m["sum_i"] for m in metrics])
    sum_q = np.stack([m["sum_q"] for m in metrics])

    jobs = []
    search = 0
    for index, (first_cycle, _, segment_config) in enumerate(segments):
        first = int(np.searchsorted(cycles, first_cycle, side="left"))
        if index + 1 < len(segments):
            end = int(np.searchsorted(cycles, segments[index + 1][0], side="left"))
        else:
            end = count
        if not segment_config.enable:
            continue
        search = _searches(segment_config, cycles, energy, sum_i, sum_q, first, end, search,
                           jobs, result)
    _combine(jobs, cycles, x_i, x_q, result)
    return result


def _searches(config, cycles, energy, sum_i, sum_q, first, end, search, jobs, result):
    """Searches of one segment, from symbol first (the history origin) up to symbol end."""
    period = config.period
    passes = config.passes
    search_length = period * passes
    start = first
    while start + (passes - 1) * period + config.window + WINDOW_LENGTH <= end:
        for k in range(passes):
            window_first = start + k * period + config.window
            symbols = slice(window_first, window_first + WINDOW_LENGTH)
            if k == 0:
                acc_energy = energy[:, symbols].copy()
                acc_i = sum_i[:, symbols].copy()
                acc_q = sum_q[:, symbols].copy()
            else:
                acc_energy = np.minimum(acc_energy + energy[:, symbols], ENERGY_MAX)
                acc_i = np.clip(acc_i + sum_i[:, symbols], SUM_MIN, SUM_MAX)
                acc_q = np.clip(acc_q + sum_q[:, symbols], SUM_MIN, SUM_MAX)
        last_first = start + (passes - 1) * period + config.window
        winner = np.argmax(acc_energy, axis=0)
        best = acc_energy[winner, np.arange(WINDOW_LENGTH)]
        detected = None
        for p in range(WINDOW_LENGTH):
            if best[p] < config.threshold:
                continue
            if p >= 1 and best[p] <= best[p - 1]:
                continue
            if p >= 2 and best[p] <= best[p - 2]:
                continue
            detected = p
            break
        record = {"search": search, "start": start, "energy": best, "winner": winner,
                  "acc_i": acc_i, "acc_q": acc_q, "detected": detected}
        if detected is None:
            ready = int(cycles[last_first + WINDOW_LENGTH - 1]) + JOB_START_DELAY
            jobs.append({"ready": ready, "length": 1, "search": search, "detected": False})
        else:
            p = detected
            slice_index = int(winner[p])
            est = estimate(int(acc_i[slice_index, p]), int(acc_q[slice_index, p]),
                           config.centers[slice_index])
            n_detected = last_first + p
            result.estimates.append((int(cycles[n_detected]) + ESTIMATE_LATENCY, est))
            result.detections.append(int(cycles[n_detected]))
            candidates = list(range(p, min(p + 2, WINDOW_LENGTH - 1) + 1))
            refined = candidates[0]
            for q in candidates:
                if best[q] > best[refined]:
                    refined = q
            n_needed = last_first + candidates[-1]
            ready = int(cycles[n_needed]) + JOB_START_DELAY
            jobs.append({"ready": ready, "length": JOB_LENGTH, "search": search, "detected": True,
                         "refined": refined, "slice": int(winner[refined]),
                         "energy": int(best[refined]), "est": est, "period": period,
                         "origin": first, "n_refined": last_first + refined})
            record.update({"refined": refined, "est": est, "slice": slice_index})
        result.searches.append(record)
        search += 1
        start += search_length
    return search


def _combine(jobs, cycles, x_i, x_q, result):
    """Run the jobs in order: combiner jobs of 192 cycles, report-only jobs of one."""
    previous_end = None
    for job in jobs:
        start_cycle = job["ready"]
        if previous_end is not None and previous_end + 1 > start_cycle:
            start_cycle = previous_end + 1
        end_cycle = start_cycle + job["length"] - 1
        previous_end = end_cycle
        job["start_cycle"] = start_cycle
        if not job["detected"]:
            result.reports.append((end_cycle, report_word(0, 0, 0, 0, 0, 0, False, job["search"])))
            continue
        received = int(np.searchsorted(cycles, start_cycle, side="left"))
        soft = [0] * PLS_LENGTH
        admitted = []
        for j in (3, 2, 1, 0):
            first = job["n_refined"] - j * job["period"] - (HEADER_LENGTH - 1)
            if first < job["origin"]:
                continue
            if received + SLOT_LENGTH * (4 - j) + COPY_MARGIN > first + HISTORY_LENGTH:
                continue
            symbols = [(int(x_i[n]), int(x_q[n])) for n in range(first, first + HEADER_LENGTH)]
            for k, value in enumerate(copy_soft_bits(symbols, job["est"])):
                soft[k] += value
            admitted.append(j)
        copies = len(admitted)
        if copies:
            code, margin, _ = fht_decode(soft)
        else:
            code, margin = 0, 0
        job.update({"copies": copies, "admitted": admitted, "code": code, "margin": margin})
        result.reports.append((end_cycle, report_word(job["refined"], job["slice"], job["energy"],
                                                      code, margin, copies, True, job["search"])))
        result.searches[job["search"]]["job"] = job
    result.reports.sort()
