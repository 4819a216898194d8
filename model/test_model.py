"""Model checks"""

import cmath
import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import measure  # noqa: E402
import plhd_model as model  # noqa: E402
import plhd_signal as signal  # noqa: E402

# Decode figure stated in the specification
DECODE_SNR_DB = 4.0
DECODE_TRIALS = 100
DECODE_REQUIRED = 99


def float_header(code):
    """Header symbols from the bit definitions, in floating point."""
    sof = [(0x18D2E82 >> (25 - k)) & 1 for k in range(26)]
    b = [(code >> (6 - k)) & 1 for k in range(7)]
    pls = []
    for i in range(32):
        c = (b[0] * (i & 1) + b[1] * ((i >> 1) & 1) + b[2] * ((i >> 2) & 1)
             + b[3] * ((i >> 3) & 1) + b[4] * ((i >> 4) & 1) + b[5]) % 2
        pls += [c, c ^ b[6]]
    scrambled = [pls[k] ^ int(model.SCRAMBLING[k]) for k in range(64)]
    bits = sof + scrambled
    return [(1 - 2 * y) * (1 + 1j) * (1j if (m + 1) % 2 == 0 else 1) for m, y in enumerate(bits)]


class TablesTest(unittest.TestCase):
    def test_sine_table(self):
        print("checking the sine and cosine tables", flush=True)
        for a in range(256):
            self.assertLessEqual(abs(model.COS_TABLE[a] - 127 * math.cos(2 * math.pi * a / 256)), 0.5)
            self.assertLessEqual(abs(model.SIN_TABLE[a] - 127 * math.sin(2 * math.pi * a / 256)), 0.5)

    def test_header_symbols(self):
        print("checking the header symbols against the bit definitions", flush=True)
        for code in range(128):
            bits = model.header_bits(code)
            expected = float_header(code)
            for m in range(1, 91):
                self.assertEqual(model.known_symbol(m, bits[m - 1]), expected[m - 1])

    def test_cordic_against_atan2(self):
        print("checking the CORDIC against atan2", flush=True)
        rng = np.random.default_rng(5)
        for _ in range(2000):
            magnitude = rng.uniform(1e4, 5e5)
            angle = rng.uniform(-math.pi, math.pi)
            x = int(round(magnitude * math.cos(angle)))
            y = int(round(magnitude * math.sin(angle)))
            turns = model.to_signed(model.cordic_angle(x, y), 24) / float(1 << 24)
            expected = math.atan2(y, x) / (2 * math.pi)
            error = (turns - expected + 0.5) % 1.0 - 0.5
            # each of the 20 steps truncates x and y by less than one unit
            bound = 40.0 / (2 * math.pi * 1.6467 * magnitude) + 8.0 / (1 << 24)
            self.assertLess(abs(error), bound)


class SliceTest(unittest.TestCase):
    def test_correlation_against_float(self):
        print("checking the slice correlations against floating point", flush=True)
        rng = np.random.default_rng(7)
        count = 600
        sym_i = rng.integers(-128, 128, count)
        sym_q = rng.integers(-128, 128, count)
        center = 3277
        metric = model.slice_metric(sym_i, sym_q, center, 4)
        phase = (np.arange(count) * center) & 0xFFFF
        table = np.array(model.COS_TABLE)[phase >> 8] + 1j * np.array(model.SIN_TABLE)[phase >> 8]
        z = (sym_i + 1j * sym_q) * np.conj(table) / 128.0
        sof = float_header(0)[:26]
        for n in range(200, count):
            total = 0
            for k in range(1, 5):
                value = 0
                for m in range(k + 1, 27):
                    reference = sof[m - 1] * np.conj(sof[m - 1 - k]) / 2
                    a = n - 90 + m
                    value += np.conj(reference) * z[a] * np.conj(z[a - k]) / 64.0
                total += value
                if k == 1:
                    lag1 = value
            # each floor costs at most one unit, and z is off by at most sqrt(2)
            bound = 25 * (1 + 2 * math.sqrt(2) * 182 / 64.0)
            c1 = metric["c1"][0][n] + 1j * metric["c1"][1][n]
            self.assertLess(abs(c1 - lag1), bound)
            s = metric["total"][0][n] + 1j * metric["total"][1][n]
            self.assertLess(abs(s - total), 4 * bound)

    def test_estimate_noiseless(self):
        print("checking the estimate on a noiseless header", flush=True)
        rng = np.random.default_rng(11)
        for frequency in (-0.19, -0.11, -0.02, 0.04, 0.13, 0.18):
            count = 1024 * 4
            headers = signal.periodic_headers(count, 600, 1024, 0x35)
            sym_i, sym_q = signal.make_symbols(count, headers, frequency, 1.0, 60.0, rng)
            valid = np.ones(count, dtype=bool)
            probe = model.Config(period=1024, window=0, passes=4, threshold=model.ENERGY_MAX + 1)
            energy = model.run(valid, sym_i, sym_q, probe).searches[0]["energy"]
            config = model.Config(period=1024, window=0, passes=4, threshold=int(energy[600]) // 2)
            result = model.run(valid, sym_i, sym_q, config)
            search = result.searches[0]
            self.assertEqual(search["detected"], 600)
            est = model.to_signed(search["est"], 24) / float(1 << 24)
            self.assertLess(abs(est - frequency), 2e-3)
            self.assertEqual(search["job"]["code"], 0x35)
            self.assertEqual(search["job"]["copies"], 4)


class WidthTest(unittest.TestCase):
    def test_full_scale_headers(self):
        print("checking the stated widths on full-scale headers", flush=True)
        # the model asserts every width of the specification as it computes
        for code in (0x00, 0x7F, 0x2B):
            wave = signal.header_symbols(code)
            count = 1024 * 4
            symbols = np.zeros(count, dtype=complex)
            for k in range(4):
                symbols[600 + k * 1024 - 89:600 + k * 1024 + 1] = wave * 200
            sym_i = np.clip(np.round(symbols.real), -128, 127).astype(np.int64)
            sym_q = np.clip(np.round(symbols.imag), -128, 127).astype(np.int64)
            config = model.Config(period=1024, window=0, passes=4, threshold=1 << 20, num_lags=6)
            result = model.run(np.ones(count, dtype=bool), sym_i, sym_q, config)
            self.assertEqual(result.searches[0]["detected"], 600)
            self.assertEqual(result.searches[0]["job"]["code"], code)


class DecodeTest(unittest.TestCase):
    def test_fht_against_hadamard(self):
        print("checking the FHT against a Hadamard matrix", flush=True)
        rng = np.random.default_rng(13)
        hadamard = np.array([[(-1) ** bin(i & t).count("1") for i in range(32)] for t in range(32)])
        for _ in range(20):
            soft = [int(v) for v in rng.integers(-3000, 3000, 64)]
            _, _, transforms = model.fht_decode(soft)
            for h in (0, 1):
                g = np.array([soft[2 * i] + (1 - 2 * h) * soft[2 * i + 1] for i in range(32)], dtype=float)
                expected = hadamard.astype(float) @ g
                for t in range(32):
                    self.assertEqual(transforms[(h, t)], expected[t])

    def test_every_code_decodes(self):
        print("checking that every PLS code decodes from a clean copy", flush=True)
        for code in range(128):
            wave = signal.header_symbols(code) * 40 * cmath.exp(0.9j)
            symbols = [(int(round(v.real)), int(round(v.imag))) for v in wave]
            soft = model.copy_soft_bits(symbols, 0)
            decoded, margin, _ = model.fht_decode(soft)
            self.assertEqual(decoded, code)
            self.assertGreater(margin, 0)

    def test_decode_rate(self):
        print(f"measuring the decode rate at Es/N0 {DECODE_SNR_DB} dB, K = 64, "
              f"{DECODE_TRIALS} trials", flush=True)
        header, _ = measure.header_level(DECODE_SNR_DB, 64, 10, 4, 77000)
        threshold = int(header.mean() / 2)
        arguments = [(88000 + t, DECODE_SNR_DB, 64, threshold, True) for t in range(DECODE_TRIALS)]
        summary = measure.summarize(measure.run_trials(arguments, 4))
        print(f"decoded {summary['decoded']}/{summary['trials']}", flush=True)
        self.assertGreaterEqual(summary["decoded"], DECODE_REQUIRED)


class ReportTest(unittest.TestCase):
    def test_report_fields(self):
        print("checking the report word packing", flush=True)
        word = model.report_word(1023, 3, model.ENERGY_MAX, 0x7F, 4095, 4, True, 37)
        fields = model.decode_report(word)
        self.assertEqual(fields, {"position": 1023, "slice": 3, "energy": model.ENERGY_MAX, "code": 0x7F,
                                  "margin": 4095, "copies": 4, "detected": 1, "search": 5})
        self.assertEqual(word >> 59, 5)
        self.assertEqual((word >> 58) & 1, 1)

    def test_job_timing(self):
        print("checking the job timing of two close detections", flush=True)
        rng = np.random.default_rng(1000)
        count = 3 * 1024
        sym_i, sym_q = signal.make_symbols(count, [(1018, 0x52), (1028, 0x0D)], 0.02, 0.3, 10.0, rng)
        config = model.Config(period=1024, window=0, passes=1, threshold=5849)
        result = model.run(np.ones(count, dtype=bool), sym_i, sym_q, config)
        self.assertEqual([c for c, _ in result.estimates], [1018 + 31, 1028 + 31])
        self.assertEqual([c for c, _ in result.reports], [1020 + 20 + 191, 1020 + 20 + 192 + 191, 3071 + 20])


if __name__ == "__main__":
    unittest.main(verbosity=2)
