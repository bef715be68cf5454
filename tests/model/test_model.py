#!/usr/bin/env python3
# Reference model tests

import collections
import os
import random
import sys
import unittest

import numpy as np

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bpp_model as model
import channel
import clamps

CASES = os.path.join(ROOT, "tests", "cases")
GAIN = 24


def to_complex(values):
    return np.array([complex(re, im) for re, im in values])


def tap_matrices(result):
    return np.array([to_complex(taps) for taps in result.taps]).reshape(model.POINTS, 2, 2)


def expected_taps(preamble, phasors, matrix, dispersion, delay):
    """phi * diag(|Px|^-2, |Py|^-2) * H^-1 per bin, up to one real scale."""
    response = channel.bin_response(matrix, dispersion, delay)
    power_x = np.abs(to_complex(preamble.table_x)) ** 2
    power_y = np.abs(to_complex(preamble.table_y)) ** 2
    weights = np.zeros((model.POINTS, 2, 2))
    weights[:, 0, 0] = 1 / power_x
    weights[:, 1, 1] = 1 / power_y
    return to_complex(phasors)[:, None, None] * (weights @ np.linalg.inv(response))


def fit_error(taps, expected):
    """Fit one complex scale and return it with the per-bin relative errors."""
    scale = np.vdot(expected.ravel(), taps.ravel()) / np.vdot(expected.ravel(), expected.ravel())
    residual = taps - scale * expected
    error = np.linalg.norm(residual, axis=(1, 2)) / np.linalg.norm(scale * expected, axis=(1, 2))
    return scale, error


def run_burst(preamble, phasors, matrix=np.eye(2), dispersion=0.0, delay=0, snr_db=None,
              mode="periodic", seed=0):
    rng = np.random.default_rng(seed)
    x_samples, y_samples = channel.receive(preamble, rng, matrix, dispersion, delay, snr_db, mode)
    beats = model.pack_burst(x_samples, y_samples)
    return model.process_burst(beats, preamble.table_x, preamble.table_y, phasors, GAIN)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def progress(text):
    sys.stderr.write("    %s\n" % text)
    sys.stderr.flush()


class Arithmetic(unittest.TestCase):

    def test_rounding_and_saturation(self):
        self.assertEqual(model.round_shift(3, 1), 2)
        self.assertEqual(model.round_shift(-3, 1), -1)
        self.assertEqual(model.round_shift(-1, 1), 0)
        self.assertEqual(model.round_shift(-24, 4), -1)
        self.assertEqual(model.round_shift(-25, 4), -2)
        self.assertEqual(model.round_shift(7, 0), 7)
        self.assertEqual(model.sat(1 << 19, 20), (1 << 19) - 1)
        self.assertEqual(model.sat(-(1 << 20), 20), -(1 << 19))
        self.assertEqual(model.usat(1 << 16, 16), 0xFFFF)
        self.assertEqual(model.wrap(32768, 16), -32768)
        self.assertEqual(model.bitrev8(1), 128)
        self.assertEqual(model.bitrev(1, 9), 256)

    def test_twiddles(self):
        for span, table in model.TWIDDLES.items():
            self.assertEqual(table[0], (16384, 0))
            if span > 1:
                self.assertEqual(table[span // 2], (0, -16384))
            for m in range(span):
                angle = np.pi * m / span
                for value in (16384 * np.cos(angle), 16384 * np.sin(angle)):
                    fraction = abs(value - np.floor(value) - 0.5)
                    self.assertTrue(fraction > 1e-6 or abs(value) < 1, (span, m))


class Engine(unittest.TestCase):

    def test_forward_against_float(self):
        rng = random.Random(7)
        for trial in range(4):
            elements = [(rng.randint(-128, 127) * 128, rng.randint(-128, 127) * 128) for _ in range(512)]
            result = to_complex(model.transform(elements))
            reference = np.fft.fft(to_complex(elements)) / 512
            error = np.max(np.abs(result - reference))
            progress("forward block %d: largest error %.2f LSB" % (trial, error))
            self.assertLess(error, 5)

    def test_inverse_against_float(self):
        rng = random.Random(8)
        elements = [(rng.randint(-16384, 16383), rng.randint(-16384, 16383)) for _ in range(512)]
        result = to_complex(model.transform(elements, inverse=True))
        error = np.max(np.abs(result - np.fft.ifft(to_complex(elements))))
        progress("inverse block: largest error %.2f LSB" % error)
        self.assertLess(error, 5)

    def test_engine_order(self):
        elements = [(round(8000 * np.cos(2 * np.pi * 37 * n / 512)),
                     round(8000 * np.sin(2 * np.pi * 37 * n / 512))) for n in range(512)]
        pairs = model.engine_block(elements[:256], elements[256:])
        strongest = max(range(256), key=lambda p: abs(complex(*pairs[p][0])))
        self.assertEqual(model.bitrev8(strongest), 37)
        self.assertAlmostEqual(abs(complex(*pairs[strongest][0])), 8000, delta=4)


class Packing(unittest.TestCase):

    def test_beat_round_trip(self):
        rng = random.Random(9)
        x_samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2048)]
        y_samples = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(2048)]
        beats = model.pack_burst(x_samples, y_samples)
        self.assertEqual(model.unpack_burst(beats), (x_samples, y_samples))
        self.assertEqual(beats[0] & 0xFF, x_samples[0][0] & 0xFF)
        self.assertEqual((beats[0] >> 8) & 0xFF, x_samples[0][1] & 0xFF)
        self.assertEqual((beats[0] >> 128) & 0xFF, y_samples[0][0] & 0xFF)
        self.assertEqual((beats[1] >> 240) & 0xFF, y_samples[15][0] & 0xFF)

    def test_table_entries(self):
        preamble_x = [(k % 128, -(k % 100)) for k in range(512)]
        preamble_y = [(-(k % 90), k % 127) for k in range(512)]
        entries = model.preamble_entries(preamble_x, preamble_y)
        self.assertEqual(model.preamble_from_entries(entries), (preamble_x, preamble_y))
        # entries 2 and 3 are word 1, bins bitrev8(1) = 128 and 384
        self.assertEqual(entries[2], model.pack_complex(preamble_x[128], 8) | (model.pack_complex(preamble_y[128], 8) << 16))
        self.assertEqual(entries[3], model.pack_complex(preamble_x[384], 8) | (model.pack_complex(preamble_y[384], 8) << 16))
        phasors = [(k, -k) for k in range(512)]
        self.assertEqual(model.phasor_from_entries(model.phasor_entries(phasors)), phasors)

    def test_tap_word(self):
        even = ((1, -1), (2, -2), (3, -3), (-2048, 2047))
        odd = ((5, 6), (7, 8), (9, 10), (11, 12))
        word = model.pack_tap_word(even, odd)
        self.assertEqual(model.unpack_taps_bin(word & ((1 << 96) - 1)), even)
        self.assertEqual(model.unpack_taps_bin(word >> 96), odd)
        self.assertEqual(word & 0xFFFFFF, 0xFFF001)

    def test_estimate_pair(self):
        estimate = [((k, -k), (2 * k, 3), (-4, k), (k - 300, 1)) for k in range(512)]
        word = model.pack_estimate_pair(estimate, 1)
        self.assertEqual(model.unpack_estimate_bin(word & ((1 << 160) - 1)), estimate[128])
        self.assertEqual(model.unpack_estimate_bin(word >> 160), estimate[384])


class Inverter(unittest.TestCase):

    def test_scaled_inverse(self):
        rng = np.random.default_rng(10)
        worst = 0
        checked = 0
        for _ in range(200):
            matrix = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 3000
            if np.linalg.cond(matrix) > 4:
                continue
            angle = rng.uniform(-np.pi, np.pi)
            phasor = (int(round(16384 * np.cos(angle))), int(round(16384 * np.sin(angle))))
            estimate = tuple((int(round(v.real)), int(round(v.imag))) for v in matrix.ravel())
            taps, _ = model.invert_bin(estimate, phasor, 20)
            expected = complex(*phasor) / 16384 * np.linalg.inv(to_complex(estimate).reshape(2, 2)) * 2 ** 19
            if np.max(np.abs(expected)) > 2000:
                continue
            # allow the final rounding and 0.2 percent
            error = np.max(np.abs(to_complex(taps).reshape(2, 2) - expected))
            worst = max(worst, error / (1 + 0.002 * np.max(np.abs(expected))))
            checked += 1
        progress("%d bins, largest error %.3f of the allowance" % (checked, worst))
        self.assertGreater(checked, 20)
        self.assertLess(worst, 1)

    def test_singular_paths(self):
        taps, detail = model.invert_bin(((100, 0), (50, 0), (200, 0), (100, 0)), (16384, 0), 24)
        self.assertEqual(detail["q"], 0)
        self.assertEqual(detail["u"], 0)
        self.assertEqual(taps, ((0, 0),) * 4)
        _, detail = model.invert_bin(((100, 0), (50, 0), (200, 0), (101, 0)), (16384, 0), 24)
        self.assertEqual(detail["k"], 0)
        self.assertEqual(detail["u"], (1 << 17) - 1)
        # the largest determinant component is 2^40 - 2^20, so k stops at 25
        low = -(1 << 19)
        high = (1 << 19) - 1
        _, detail = model.invert_bin(((low, low), (high, high), (low, low), (low, low)), (16384, 0), 31)
        self.assertEqual(detail["det"][1], (1 << 40) - (1 << 20))
        self.assertEqual(detail["k"], 25)


class Channel(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.preamble = channel.Preamble(np.random.default_rng(11))
        cls.flat = [(16384, 0)] * 512
        cls.dispersed = channel.dispersion_phasors(3 * np.pi / 256 ** 2)

    def test_ideal_channel(self):
        result = run_burst(self.preamble, self.flat)
        taps = tap_matrices(result)
        cross = np.max(np.abs(taps[:, [0, 1], [1, 0]])) / np.min(np.abs(taps[:, 0, 0]))
        ratio = np.abs(taps[:, 0, 0] / taps[:, 1, 1])
        phase = np.max(np.abs(np.angle(taps[:, [0, 1], [0, 1]])))
        progress("ideal: offset %d, cross %.4f, xx/yy %.3f..%.3f, phase %.4f rad"
                 % (result.offset, cross, ratio.min(), ratio.max(), phase))
        self.assertEqual(result.offset, 0)
        self.assertLess(cross, 0.03)
        # the 8-bit tables and samples leave a few percent per bin
        self.assertLess(np.median(np.abs(ratio - 1)), 0.015)
        self.assertTrue(np.all(np.abs(ratio - 1) < 0.06))
        self.assertLess(phase, 0.06)

    def test_channel_matrix(self):
        rng = np.random.default_rng(12)
        for trial in range(3):
            matrix = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * 0.4 + np.eye(2) * 0.5
            matrix /= np.max(np.linalg.norm(matrix, axis=1))
            result = run_burst(self.preamble, self.dispersed, matrix, snr_db=30, seed=trial)
            expected = expected_taps(self.preamble, self.dispersed, matrix, 0.0, 0)
            scale, error = fit_error(tap_matrices(result), expected)
            wrong_scale, wrong = fit_error(tap_matrices(result), expected.transpose(0, 2, 1))
            progress("matrix %d: scale %.4g angle %.4f, median error %.4f, largest %.4f, transposed %.3f"
                     % (trial, abs(scale), np.angle(scale), np.median(error), error.max(), np.median(wrong)))
            self.assertLess(abs(np.angle(scale)), 0.02)
            self.assertLess(np.median(error), 0.05)
            self.assertLess(error.max(), 0.2)

            # the same check must reject a wrong matrix
            self.assertGreater(np.median(wrong), 0.1)

    def test_rotation_with_dispersion_and_delay(self):
        matrix = channel.rotation(0.4, 0.3, -1.0, 2.0)
        for delay, dispersion in ((37, 2e-6), (-17, -3e-6)):
            result = run_burst(self.preamble, self.dispersed, matrix, dispersion, delay, 30, seed=abs(delay))
            expected = expected_taps(self.preamble, self.dispersed, matrix, dispersion, delay)
            scale, error = fit_error(tap_matrices(result), expected)
            progress("delay %d: offset %d, median error %.4f, largest %.4f"
                     % (delay, result.offset, np.median(error), error.max()))
            self.assertEqual(result.offset, delay % 512)
            self.assertLess(np.median(error), 0.1)

    def test_delay(self):
        cases = ((0, "periodic"), (1, "periodic"), (37, "periodic"), (200, "periodic"),
                 (-17, "periodic"), (-100, "periodic"), (60, "linear"), (-5, "linear"))
        for delay, mode in cases:
            result = run_burst(self.preamble, self.flat, channel.rotation(0.3), delay=delay,
                               snr_db=25, mode=mode, seed=200 + delay)
            progress("delay %d (%s): offset %d metric %d" % (delay, mode, result.offset, result.metric))
            self.assertEqual(result.offset, delay % 512)
            self.assertNotEqual(result.offset, (delay + 1) % 512)

    def test_rank_one(self):
        result = run_burst(self.preamble, self.flat, np.full((2, 2), 0.6))
        zero = sum(1 for detail in result.inverter if detail["q"] == 0)
        progress("rank one without noise: %d of 512 bins with zero determinant" % zero)
        self.assertEqual(zero, 512)
        self.assertTrue(all(taps == ((0, 0),) * 4 for taps in result.taps))


class CaseFiles(unittest.TestCase):

    def check_case(self, name):
        directory = os.path.join(CASES, name)
        if not os.path.isdir(directory):
            self.fail("missing case %s, run model/make_cases.py" % name)
        preamble_x, preamble_y = model.preamble_from_entries(read_hex(os.path.join(directory, "preamble.hex")))
        phasors = model.phasor_from_entries(read_hex(os.path.join(directory, "phasor.hex")))
        gain = read_hex(os.path.join(directory, "config.hex"))[0] & 0x1F
        beats = read_hex(os.path.join(directory, "rx.hex"))
        timing = read_hex(os.path.join(directory, "timing.hex"))
        taps = read_hex(os.path.join(directory, "taps.hex"))
        ifft = read_hex(os.path.join(directory, "ifft.hex"))
        bursts = len(beats) // model.BEATS
        self.assertEqual(len(beats), bursts * model.BEATS)
        self.assertEqual(len(timing), bursts)
        self.assertEqual(len(taps), bursts * 256)
        self.assertEqual(len(read_hex(os.path.join(directory, "burst_id.hex"))), bursts)
        self.assertEqual(len(read_hex(os.path.join(directory, "spectra.hex"))), bursts * 14 * 256)
        self.assertEqual(len(read_hex(os.path.join(directory, "estimate.hex"))), bursts * 256)
        for burst in range(bursts):
            result = model.process_burst(beats[256 * burst:256 * burst + 256], preamble_x, preamble_y,
                                         phasors, gain)
            self.assertEqual(model.pack_timing(result.offset, result.metric), timing[burst])
            self.assertEqual(result.tap_words, taps[256 * burst:256 * burst + 256])
            peak = max(range(512), key=lambda t: (sum(v * v for v in result.time[t]), -t))
            self.assertEqual(peak, result.offset)
            self.assertEqual([model.pack_pair(a, b) for a, b in result.ifft], ifft[256 * burst:256 * burst + 256])
        progress("%s: %d bursts reproduced from the case files" % (name, bursts))

    def test_burst_cases(self):
        for name in ("ideal", "channel", "workload", "singular", "saturation"):
            self.check_case(name)

    def test_unit_vectors(self):
        directory = os.path.join(CASES, "fft")
        inputs = read_hex(os.path.join(directory, "in.hex"))
        outputs = read_hex(os.path.join(directory, "out.hex"))
        modes = read_hex(os.path.join(directory, "inverse.hex"))
        self.assertEqual(len(inputs), 256 * len(modes))
        for block, inverse in enumerate(modes):
            pairs = [model.unpack_pair(word) for word in inputs[256 * block:256 * block + 256]]
            result = model.engine_block([a for a, _ in pairs], [b for _, b in pairs], bool(inverse))
            self.assertEqual([model.pack_pair(a, b) for a, b in result], outputs[256 * block:256 * block + 256])
        progress("fft: %d blocks reproduced" % len(modes))

        directory = os.path.join(CASES, "inverter")
        estimates = read_hex(os.path.join(directory, "estimate.hex"))
        phasors = read_hex(os.path.join(directory, "phasor.hex"))
        gains = read_hex(os.path.join(directory, "gain.hex"))
        taps = read_hex(os.path.join(directory, "taps.hex"))
        for estimate, phasor, gain, expected in zip(estimates, phasors, gains, taps):
            result, _ = model.invert_bin(model.unpack_estimate_bin(estimate), model.unpack_complex(phasor, 16), gain)
            self.assertEqual(model.pack_taps_bin(result), expected)
        progress("inverter: %d bins reproduced" % len(taps))


class Clamps(unittest.TestCase):

    # every clamp of the arithmetic that a burst can reach, each way
    REACHABLE = ["estimate re high", "estimate re low", "estimate im high", "estimate im low",
                 "diagonal re high", "diagonal re low", "diagonal im high", "diagonal im low",
                 "metric high", "w2 re high", "w2 re low", "w2 im high", "w2 im low",
                 "tap shift over 39"]

    def case_clamps(self, name):
        directory = os.path.join(CASES, name)
        if not os.path.isdir(directory):
            self.fail("missing case %s, run model/make_cases.py" % name)
        preamble_x, preamble_y = model.preamble_from_entries(read_hex(os.path.join(directory, "preamble.hex")))
        phasors = model.phasor_from_entries(read_hex(os.path.join(directory, "phasor.hex")))
        gain = read_hex(os.path.join(directory, "config.hex"))[0] & 0x1F
        beats = read_hex(os.path.join(directory, "rx.hex"))
        counts = collections.Counter()
        for burst in range(len(beats) // model.BEATS):
            result = model.process_burst(beats[256 * burst:256 * burst + 256], preamble_x, preamble_y,
                                         phasors, gain)
            counts.update(clamps.burst_clamps(result, preamble_x, preamble_y, phasors, gain))
        progress("%s: %s" % (name, clamps.describe(counts)))
        return counts

    def test_saturation_case(self):
        counts = self.case_clamps("saturation")
        self.assertEqual([name for name in self.REACHABLE if counts[name] == 0], [])

    def test_ordinary_case(self):
        # the ideal case stays inside every range, so the check above can fail
        counts = self.case_clamps("ideal")
        self.assertEqual([name for name in self.REACHABLE if counts[name] != 0], [])


if __name__ == "__main__":
    unittest.main(verbosity=2)
