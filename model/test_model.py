#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model and case files
# ============================================================================

import filecmp
import math
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import rp_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASE_NAMES = ["workload", "mirror0", "mirror1", "between", "threshold",
              "sequences", "fullscale", "switch", "noise"]
ECO_CASE_NAMES = CASE_NAMES + ["probe", "blanking", "blanking1"]


class Lcg:
    def __init__(self, seed):
        self.state = seed

    def below(self, limit):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return (self.state >> 20) % limit

    def signed(self, bits):
        return self.below(1 << bits) - (1 << (bits - 1))


def dft(real, imag):
    """Floating-point DFT scaled by 1/256, bins in natural order."""
    out = []
    for k in range(model.POINTS):
        sum_real = sum_imag = 0.0
        for t in range(model.POINTS):
            c = model.cos_turn(k * t)
            s = model.sin_turn(k * t)
            sum_real += real[t] * c + imag[t] * s
            sum_imag += imag[t] * c - real[t] * s
        out.append((sum_real / model.POINTS, sum_imag / model.POINTS))
    return out


def tone(bin_, amplitude, phase=0.3, conjugate=False):
    samples = []
    for t in range(model.POINTS):
        angle = 2 * math.pi * bin_ * t / model.POINTS + phase
        i = model.saturate(math.floor(amplitude * math.cos(angle) + 0.5), 12)
        q = model.saturate(math.floor(amplitude * math.sin(angle) + 0.5), 12)
        samples.append((i, -q if conjugate else q))
    return samples


def target_chirp(range_bin, doppler_bin, down, conjugate=False):
    beat = (range_bin if down else -range_bin) + doppler_bin
    return [tone(beat, 1000, 0.1 * p, conjugate) for p in range(model.PIXELS)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    def test_window_coefficients(self):
        window = model.hann_window()
        self.assertEqual(window[0], 0)
        self.assertEqual(window[64], 32768)
        self.assertEqual(window[128], 65535)
        for t in range(1, model.POINTS):
            self.assertEqual(window[t], window[model.POINTS - t])

    def test_window_rounding(self):
        self.assertEqual(model.window_component(2047, 65535, 14), 4094)
        self.assertEqual(model.window_component(-2048, 65535, 14), -4096)
        self.assertEqual(model.window_component(1, 16384, 14), 1)
        self.assertEqual(model.window_component(-1, 16384, 14), 0)
        self.assertEqual(model.window_component(-1, 16385, 14), -1)
        self.assertEqual(model.window_component(1536, 65535, 12), 768)

    def test_twiddle_constants(self):
        self.assertEqual(model.TWIDDLES[0], (16384, 0))
        self.assertEqual(model.TWIDDLES[64], (0, -16384))
        self.assertEqual(model.TWIDDLES[128], (-16384, 0))
        self.assertEqual(model.TWIDDLES[32], (11585, -11585))
        for cr, ci in model.TWIDDLES:
            self.assertLess(abs(math.hypot(cr, ci) - 16384), 1.0)

    def test_twiddle_rounding(self):
        self.assertEqual(model.twiddle_multiply(1000, 0, 32), (707, -707))
        self.assertEqual(model.twiddle_multiply(-3, 5, 0), (-3, 5))

    def test_fft_impulse_rounding(self):
        # 3 halves to 2, 1, 1 ... with the +1 rounding and to 1, 0 without it.
        # -256 halves to -128 ... -1 with a floor shift and to 0 with truncation.
        real = [3] + [0] * 255
        imag = [-256] + [0] * 255
        out_real, out_imag = model.fft256(real, imag, 14)
        self.assertEqual(set(out_real), {1})
        self.assertEqual(set(out_imag), {-1})

    def test_fft_minus_j(self):
        # An impulse at t = 64 gives X(k) = 10 (-j)^k with exact halvings
        real = [0] * 256
        real[64] = 2560
        bin_real, bin_imag = model.fft_bins(real, [0] * 256, 14)
        for k in range(256):
            expected = [(10, 0), (0, -10), (-10, 0), (0, 10)][k % 4]
            self.assertEqual((bin_real[k], bin_imag[k]), expected, "bin %d" % k)

    def test_fft_against_dft(self):
        rng = Lcg(7)
        worst = 0.0
        square = 0.0
        count = 0
        vectors = []
        for width in (12, 14, 16):
            for _ in range(4):
                bits = width - 1
                vectors.append((width, [rng.signed(bits) for _ in range(256)],
                                [rng.signed(bits) for _ in range(256)]))
        window = model.hann_window()
        for bin_ in (0, 1, 37, 128, 200):
            real, imag = model.window_pixel(tone(bin_, 2000), window)
            vectors.append((14, real, imag))
        for width, real, imag in vectors:
            bin_real, bin_imag = model.fft_bins(real, imag, width)
            for k, (ref_real, ref_imag) in enumerate(dft(real, imag)):
                for error in (bin_real[k] - ref_real, bin_imag[k] - ref_imag):
                    worst = max(worst, abs(error))
                    square += error * error
                    count += 1
        # Each of 8 butterflies adds at most 1/2 LSB and each of 3 twiddles at
        # most 1/2 for rounding plus 1/2 for the 16-bit constants.
        self.assertLessEqual(worst, 8 * 0.5 + 3 * 1.0)
        self.assertLess(math.sqrt(square / count), 1.0)

    def test_fft_overflow_detected(self):
        with self.assertRaises(model.FftOverflow):
            model.fft256([8192] + [0] * 255, [0] * 256)

    def test_full_scale_headroom(self):
        window = model.hann_window()
        for samples in ([(-2048, -2048)] * 256, tone(37, 2048, 0.0), tone(50, 30000, 0.0)):
            mags = model.pixel_magnitudes(samples, window)
            self.assertLess(max(mags), 1 << 28)


# ----------------------------------------------------------------------------
# Peaks, pairing and results
# ----------------------------------------------------------------------------

class DataPathTest(unittest.TestCase):
    def test_mirrored_bins(self):
        self.assertEqual(model.mirrored_bin(216, 0, 0), 40)
        self.assertEqual(model.mirrored_bin(40, 1, 0), 40)
        self.assertEqual(model.mirrored_bin(40, 0, 1), 40)
        self.assertEqual(model.mirrored_bin(216, 1, 1), 40)
        self.assertEqual(model.mirrored_bin(0, 0, 0), 0)

    def test_threshold_is_strict(self):
        mags = [0] * 256
        mags[10] = 500
        mags[20] = 501
        report = model.find_peaks(3, 1, mags, 500, 0)
        self.assertEqual((report.count, report.bins, report.mags), (1, (20, 0), (501, 0)))
        report = model.find_peaks(3, 1, mags, 499, 0)
        self.assertEqual((report.count, report.bins), (2, (20, 10)))
        report = model.find_peaks(3, 1, mags, 501, 0)
        self.assertEqual((report.count, report.bins, report.mags), (0, (0, 0), (0, 0)))

    def test_tie_takes_lower_mirrored_bin(self):
        mags = [0] * 256
        for k in (3, 250, 251):
            mags[k] = 900
        up = model.find_peaks(0, 0, mags, 0, 0)
        self.assertEqual(up.bins, (5, 6))
        down = model.find_peaks(0, 1, mags, 0, 0)
        self.assertEqual(down.bins, (3, 250))

    def test_result_word_layout(self):
        fields = [(5, 3), (1, 1), (2, 2), (9, 4), (0x28, 8), (0xd7, 8),
                  (1, 1), (-256 % 512, 9), (255, 9), (1, 1), (3, 9), (-7 % 512, 9)]
        bits = "".join(format(value, "0%db" % width) for value, width in fields)
        report = model.Report(5, 1, 2, (0x28, 0xd7), (0, 0))
        targets = [model.Target(1, -256, 255), model.Target(1, 3, -7)]
        word = model.pack_result(report, 9, targets)
        self.assertEqual(word, int(bits, 2))
        unpacked = model.unpack_result(word)
        self.assertEqual((unpacked["range0"], unpacked["doppler0"], unpacked["doppler1"]), (-256, 255, -7))

    def test_beat_layout(self):
        pixels = [[(8 * t + p - 1024, -(8 * t + p)) for t in range(256)] for p in range(8)]
        beats = model.chirp_beats(pixels)
        for k in (0, 1, 2, 77, 510, 511):
            for j in range(4):
                i = (beats[k] >> (24 * j + 12)) & 0xFFF
                q = (beats[k] >> (24 * j)) & 0xFFF
                pixel = 4 * (k % 2) + j
                self.assertEqual(model.to_signed(i, 12), 8 * (k // 2) + pixel - 1024)
                self.assertEqual(model.to_signed(q, 12), -(8 * (k // 2) + pixel))
        self.assertEqual(model.corner_turn(beats), pixels)

    def test_range_and_doppler_both_mirrors(self):
        window = model.hann_window()
        for mirror in (0, 1):
            for range_bin, doppler_bin in ((40, 0), (6, 10), (12, -14), (100, -20)):
                processor = model.RangeProcessor(window, threshold=400000, mirror=mirror, width=14)
                processor.process_chirp(target_chirp(range_bin, doppler_bin, 0, mirror == 1), 0)
                words = processor.process_chirp(target_chirp(range_bin, doppler_bin, 1, mirror == 1), 1)
                fields = model.unpack_result(words[2])
                self.assertEqual((fields["count"], fields["valid0"], fields["valid1"]), (1, 1, 0))
                self.assertEqual((fields["range0"], fields["doppler0"]), (2 * range_bin, 2 * doppler_bin))

    def test_pairing_sequence(self):
        history = model.PairingHistory()
        valid = []
        for down, new in ((0, 0), (0, 0), (1, 0), (1, 0), (1, 0), (0, 0), (1, 1), (0, 0), (1, 0)):
            report = model.Report(4, down, 2, (250, 40) if down == 0 else (10, 44), (9, 8))
            targets = history.pair(report, new)
            valid.append(targets[0].valid + targets[1].valid)
            if targets[0].valid:
                self.assertEqual((targets[0].range, targets[0].doppler), (4, 16))
                self.assertEqual((targets[1].range, targets[1].doppler), (84, 4))
        self.assertEqual(valid, [0, 0, 2, 0, 0, 2, 0, 2, 2])

    def test_pairing_uses_lower_count(self):
        history = model.PairingHistory()
        history.pair(model.Report(0, 0, 2, (3, 9), (5, 4)), 0)
        targets = history.pair(model.Report(0, 1, 1, (5, 0), (5, 0)), 0)
        self.assertEqual(targets, [model.Target(1, 8, 2), model.INVALID])

    def test_framing_errors(self):
        processor = model.RangeProcessor(model.hann_window())
        processor.push_beat(0, 0)
        processor.push_beat(0, 0)
        self.assertEqual(processor.error_count, 1)
        processor.push_beat(0, 1)
        processor.push_beat(0, 0)
        processor.push_beat(0, 1)
        self.assertEqual(processor.error_count, 2)
        words = []
        for k in range(1, 512):
            words += processor.push_beat(0, 0)
        self.assertEqual(len(words), 8)
        processor.configure(enable=False)
        processor.push_beat(0, 0)
        self.assertEqual(processor.error_count, 2)
        processor.configure(enable=True)
        processor.push_beat(0, 0)
        processor.push_beat(0, 0)
        self.assertEqual(processor.error_count, 3)
        processor.push_beat(0, 1)
        processor.push_beat(0, 1)
        self.assertEqual(processor.error_count, 4)


# ----------------------------------------------------------------------------
# Leakage blanking
# ----------------------------------------------------------------------------

def peak_mags(levels):
    mags = [0] * model.POINTS
    for k, level in levels.items():
        mags[k] = level
    return mags


class BlankingTest(unittest.TestCase):
    def test_mirrored_bins_in_both_directions(self):
        for down in (0, 1):
            for mirror in (0, 1):
                # Peaks at mirrored bins 4, 5 and 40, placed at their raw bins
                mags = peak_mags({model.mirrored_bin(m, down, mirror): level
                                  for m, level in ((4, 900), (5, 800), (40, 100))})
                label = "down %d mirror %d" % (down, mirror)
                self.assertEqual(model.find_peaks(0, down, mags, 0, mirror, 0).bins, (4, 5), label)
                report = model.find_peaks(0, down, mags, 0, mirror, 5)
                self.assertEqual((report.bins, report.mags), ((5, 40), (800, 100)), label)

    def test_boundary(self):
        mags = peak_mags({14: 900, 15: 800})
        for blanking, expected in ((0, (14, 15)), (14, (14, 15)), (15, (15, 0)), (16, (0, 0))):
            report = model.find_peaks(2, 1, mags, 0, 0, blanking)
            self.assertEqual(report.bins, expected, "K = %d" % blanking)

    def test_bin_zero_and_negative_bins(self):
        mags = peak_mags({0: 900, 1: 800, 255: 700})
        report = model.find_peaks(0, 1, mags, 0, 0, 1)
        self.assertEqual((report.count, report.bins), (2, (1, 255)))
        report = model.find_peaks(0, 1, mags, 0, 0, 15)
        self.assertEqual((report.count, report.bins, report.mags), (1, (255, 0), (700, 0)))
        report = model.find_peaks(0, 0, mags, 0, 0, 15)
        self.assertEqual((report.count, report.bins, report.mags), (1, (255, 0), (800, 0)))

    def test_fewer_than_two_left(self):
        mags = peak_mags({2: 5000, 3: 1200, 40: 1000})
        report = model.find_peaks(6, 1, mags, 999, 0, 4)
        self.assertEqual((report.count, report.bins, report.mags), (1, (40, 0), (1000, 0)))
        report = model.find_peaks(6, 1, mags, 1000, 0, 4)
        self.assertEqual((report.count, report.bins, report.mags), (0, (0, 0), (0, 0)))
        report = model.find_peaks(6, 1, mags, 999, 0, 0)
        self.assertEqual((report.count, report.bins), (2, (2, 3)))

    def test_zero_blanks_nothing(self):
        rng = Lcg(11)
        for _ in range(20):
            mags = [rng.below(1 << 20) for _ in range(model.POINTS)]
            for down in (0, 1):
                self.assertEqual(model.find_peaks(1, down, mags, 1 << 19, 0, 0),
                                 model.find_peaks(1, down, mags, 1 << 19, 0))

    def test_frozen_ignores_spare(self):
        window = model.hann_window()
        chirps = [(target_chirp(3, 0, down), down) for down in (0, 1, 0, 1)]
        runs = {}
        for frozen, spare in ((False, 0), (True, 0), (True, 15), (False, 15)):
            processor = model.RangeProcessor(window, threshold=400000, width=14, spare=spare, frozen=frozen)
            runs[frozen, spare] = [processor.process_chirp(pixels, down) for pixels, down in chirps]
        self.assertEqual(runs[True, 15], runs[False, 0])
        self.assertEqual(runs[True, 0], runs[False, 0])
        self.assertNotEqual(runs[False, 15], runs[False, 0])
        self.assertEqual(model.unpack_result(runs[False, 15][0][2])["count"], 0)

    def test_spare_per_chirp_and_pairing(self):
        window = model.hann_window()
        processor = model.RangeProcessor(window, threshold=400000, width=14)
        counts = []
        valid = []
        for down, spare in ((0, 0), (1, 0), (0, 5), (1, 5), (0, 4), (1, 0)):
            processor.configure(spare=spare)
            words = processor.process_chirp(target_chirp(4, 0, down), down)
            fields = model.unpack_result(words[6])
            counts.append(fields["count"])
            valid.append(fields["valid0"])
        self.assertEqual(counts, [1, 1, 0, 0, 1, 1])
        self.assertEqual(valid, [0, 1, 0, 0, 0, 1])

    def test_core_reset_clears_spare(self):
        processor = model.RangeProcessor(model.hann_window(), spare=9, frozen=True)
        processor.reset()
        self.assertEqual((processor.spare, processor.frozen), (0, True))
        processor = model.RangeProcessor(model.hann_window(), spare=9)
        processor.configure(spare=0x17)
        self.assertEqual(processor.blanking, 7)

    def test_blanking_case_scene(self):
        window = model.hann_window()
        case = gen_cases.case_blanking(model.DEFAULT_WIDTH, 0)
        self.assertEqual(sorted(set(case.spares)), [0, 1, 6, 15])
        processor = model.RangeProcessor(window, threshold=case.threshold, mirror=case.mirror)
        frozen = model.RangeProcessor(window, threshold=case.threshold, mirror=case.mirror, frozen=True)
        previous = None
        for (down, new, pixels), k in zip(case.chirps, case.spares):
            processor.configure(spare=k)
            frozen.configure(spare=k)
            words = processor.process_chirp(pixels, down, new)
            frozen.process_chirp(pixels, down, new)
            ours = processor.reports[-8:]
            theirs = frozen.reports[-8:]
            label = "K = %d, down %d" % (k, down)
            self.assertEqual(ours[0].bins[:ours[0].count], () if k else (255,), label)
            self.assertEqual(ours[4].bins[:ours[4].count], (k,), label)
            self.assertEqual(theirs[0].bins[0], (k - 1) % 256, label)
            self.assertEqual(ours[1].count, 1 if k and not down else 2, label)
            if k and previous == k:
                fields = model.unpack_result(words[1])
                self.assertEqual((fields["valid0"], fields["range0"], fields["doppler0"], fields["valid1"]),
                                 (1, k + 51, k - 49, 0), label)
            previous = k
            if k >= 6:
                self.assertEqual((ours[5].count, ours[5].bins[0]), (1, 40), label)
            self.assertEqual(theirs[5].bins[0], 2, label)
            self.assertEqual(theirs[5].count, 2, label)
            if k == 15:
                self.assertEqual(ours[6].count, 1, label)
                self.assertEqual(ours[6].bins[0], 65 if down else 75, label)
                self.assertEqual(ours[3].count, 1 if down else 0, label)
            if k == 0:
                self.assertEqual(ours, theirs, label)
            else:
                self.assertNotEqual(ours, theirs, label)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class CaseTest(unittest.TestCase):
    case_dir = os.path.join(HERE, "..", "tests", "cases")
    eco_dir = os.path.join(HERE, "..", "eco", "cases")

    def check_regenerate(self, case_dir, eco):
        with tempfile.TemporaryDirectory() as out_dir:
            if eco:
                window, cases = gen_cases.eco_cases(model.DEFAULT_WIDTH)
            else:
                window, cases = gen_cases.all_cases(model.DEFAULT_WIDTH)
            for case in cases:
                gen_cases.write_case(case, window, out_dir, model.DEFAULT_WIDTH, eco)
            names = sorted(os.listdir(out_dir))
            self.assertEqual(names, sorted(os.listdir(case_dir)))
            match, mismatch, errors = filecmp.cmpfiles(out_dir, case_dir, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_cases_regenerate(self):
        self.check_regenerate(self.case_dir, False)

    def test_eco_cases_regenerate(self):
        self.check_regenerate(self.eco_dir, True)

    def check_mags(self, case_dir, names):
        for name in names:
            prefix = os.path.join(case_dir, name)
            chirps, threshold, mirror, count = model.read_hex(prefix + ".params.hex")
            spares = model.read_spares(prefix, chirps)
            mags = model.read_hex(prefix + ".mags.hex")
            results = model.read_hex(prefix + ".results.hex")
            self.assertEqual((len(mags), len(results), count), (chirps * 2048, 8 * chirps, 8 * chirps))
            for index, word in enumerate(results):
                fields = model.unpack_result(word)
                report = model.find_peaks(index % 8, fields["down"], mags[index * 256:(index + 1) * 256],
                                          threshold, mirror, spares[index // 8])
                self.assertEqual((fields["pixel"], fields["count"], fields["bin0"], fields["bin1"]),
                                 (index % 8, report.count) + report.bins, "%s result %d" % (name, index))
                self.assertEqual(fields["sequence"], (index // 8) % 16)

    def test_mags_give_results(self):
        self.check_mags(self.case_dir, CASE_NAMES)

    def test_eco_mags_give_results(self):
        self.check_mags(self.eco_dir, ECO_CASE_NAMES)

    def test_eco_copies(self):
        # Apart from the spare file, an ECO copy holds the frozen case's
        # inputs, and its chirps with K = 0 report the same peaks.
        for name in CASE_NAMES + ["probe"]:
            frozen = os.path.join(self.case_dir, name)
            eco = os.path.join(self.eco_dir, name)
            for suffix in (".params.hex", ".window.hex", ".beats.hex", ".mags.hex"):
                self.assertTrue(filecmp.cmp(frozen + suffix, eco + suffix, shallow=False), name + suffix)
            chirps = model.read_hex(frozen + ".params.hex")[0]
            spares = model.read_spares(eco, chirps)
            self.assertIn(15, spares, name)
            frozen_words = model.read_hex(frozen + ".results.hex")
            eco_words, _ = model.run_case(name, self.eco_dir)
            self.assertEqual(eco_words, model.read_hex(eco + ".results.hex"), name)
            self.assertEqual(model.run_case(name, self.eco_dir, frozen=True)[0], frozen_words, name)
            for index, (old, new) in enumerate(zip(frozen_words, eco_words)):
                if spares[index // 8] == 0:
                    self.assertEqual(old >> 38, new >> 38, "%s result %d" % (name, index))


if __name__ == "__main__":
    unittest.main()
