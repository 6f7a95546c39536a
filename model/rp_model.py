#!/usr/bin/env python3
# ============================================================================
# rp_model.py : bit-exact reference model of the range processor
# ============================================================================

import argparse
import math
import os
import signal
import sys
from collections import namedtuple

POINTS = 256
PIXELS = 8
LANES = 4
BEATS_PER_CHIRP = 512
SAMPLE_BITS = 12
DEFAULT_WIDTH = 12
TWIDDLE_SHIFT = 14
TWIDDLE_ONE = 1 << TWIDDLE_SHIFT

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ECO_CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco", "cases")


class FftOverflow(ValueError):
    pass


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

def cos_turn(t, n=POINTS):
    """cos(2 pi t / n), exact at multiples of a quarter turn."""
    t %= n
    if 4 * t % n == 0:
        return (1, 0, -1, 0)[4 * t // n]
    return math.cos(2 * math.pi * t / n)


def sin_turn(t, n=POINTS):
    return cos_turn(t - n // 4, n)


def hann_window():
    # A plain cos() leaves 1e-16 at a quarter turn, which rounds c(64) and
    # c(192) down to 32767 instead of the exact 32768.
    return [math.floor(65535 * 0.5 * (1 - cos_turn(t)) + 0.5) for t in range(POINTS)]


def window_component(value, coef, width=DEFAULT_WIDTH):
    return (value * coef + (1 << (28 - width))) >> (29 - width)


def window_pixel(samples, window, width=DEFAULT_WIDTH):
    real = [window_component(i, c, width) for (i, _), c in zip(samples, window)]
    imag = [window_component(q, c, width) for (_, q), c in zip(samples, window)]
    return real, imag


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def twiddle(exponent):
    cr = math.floor(TWIDDLE_ONE * cos_turn(exponent) + 0.5)
    ci = math.floor(-TWIDDLE_ONE * sin_turn(exponent) + 0.5)
    return cr, ci


TWIDDLES = [twiddle(e) for e in range(POINTS)]


def twiddle_multiply(real, imag, exponent):
    cr, ci = TWIDDLES[exponent % POINTS]
    half = 1 << (TWIDDLE_SHIFT - 1)
    return ((real * cr - imag * ci + half) >> TWIDDLE_SHIFT,
            (real * ci + imag * cr + half) >> TWIDDLE_SHIFT)


def _check_range(real, imag, width, step):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for index in range(POINTS):
        if not (low <= real[index] <= high and low <= imag[index] <= high):
            raise FftOverflow("entry %d leaves %d bits after %s" % (index, width, step))


def fft256(real, imag, width=DEFAULT_WIDTH):
    """Return the engine's output array (index order) for windowed input."""
    real = list(real)
    imag = list(imag)
    _check_range(real, imag, width, "window")

    for pair in range(4):
        length = POINTS >> (2 * pair)
        half = length // 2
        quarter = length // 4

        # BF2I
        for block in range(0, POINTS, length):
            for n in range(half):
                a = block + n
                b = a + half
                ar, ai, br, bi = real[a], imag[a], real[b], imag[b]
                real[a] = (ar + br + 1) >> 1
                imag[a] = (ai + bi + 1) >> 1
                real[b] = (ar - br + 1) >> 1
                imag[b] = (ai - bi + 1) >> 1
        _check_range(real, imag, width, "BF2I of stage pair %d" % pair)

        # BF2II with -j on the second half of each length-L block
        for block in range(0, POINTS, half):
            rotate = (block // half) % 2 == 1
            for n in range(quarter):
                a = block + n
                b = a + quarter
                sr, si = real[b], imag[b]
                if rotate:
                    sr, si = si, -sr
                ar, ai = real[a], imag[a]
                real[a] = (ar + sr + 1) >> 1
                imag[a] = (ai + si + 1) >> 1
                real[b] = (ar - sr + 1) >> 1
                imag[b] = (ai - si + 1) >> 1
        _check_range(real, imag, width, "BF2II of stage pair %d" % pair)

        if pair == 3:
            break

        # Twiddles
        step = 4 ** pair
        for block in range(0, POINTS, length):
            for offset in range(length):
                k1 = offset // half
                k2 = (offset // quarter) % 2
                n3 = offset % quarter
                exponent = step * n3 * (k1 + 2 * k2)
                if exponent == 0:
                    continue
                index = block + offset
                real[index], imag[index] = twiddle_multiply(real[index], imag[index], exponent)
        _check_range(real, imag, width, "twiddles of stage pair %d" % pair)

    return real, imag


def fft_bins(real, imag, width=DEFAULT_WIDTH):
    """Return the FFT output by bin k (natural order)."""
    out_real, out_imag = fft256(real, imag, width)
    bin_real = [0] * POINTS
    bin_imag = [0] * POINTS
    for index in range(POINTS):
        k = bit_reverse(index)
        bin_real[k] = out_real[index]
        bin_imag[k] = out_imag[index]
    return bin_real, bin_imag


def pixel_magnitudes(samples, window, width=DEFAULT_WIDTH):
    """Return Re^2 + Im^2 of raw bins 0 to 255 for one pixel's samples (I, Q)."""
    real, imag = window_pixel(samples, window, width)
    bin_real, bin_imag = fft_bins(real, imag, width)
    return [r * r + i * i for r, i in zip(bin_real, bin_imag)]


# ----------------------------------------------------------------------------
# Peak search
# ----------------------------------------------------------------------------

Report = namedtuple("Report", "pixel down count bins mags")


def is_mirrored(down, mirror):
    return bool(down) == bool(mirror)


def mirrored_bin(k, down, mirror):
    return (POINTS - k) % POINTS if is_mirrored(down, mirror) else k


def find_peaks(pixel, down, mags, threshold, mirror, blanking=0):
    # Blanking compares the mirrored bin as an unsigned number, so the bins
    # 128 to 255 that pairing reads as negative are never blanked.
    candidates = []
    for k, mag in enumerate(mags):
        m = mirrored_bin(k, down, mirror)
        if mag > threshold and m >= blanking:
            candidates.append((mag, m))
    candidates.sort(key=lambda item: (-item[0], item[1]))
    top = candidates[:2]
    bins = [m for _, m in top] + [0] * (2 - len(top))
    peak_mags = [mag for mag, _ in top] + [0] * (2 - len(top))
    return Report(pixel, int(bool(down)), len(top), tuple(bins), tuple(peak_mags))


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

Target = namedtuple("Target", "valid range doppler")
INVALID = Target(0, 0, 0)


class PairingHistory:
    def __init__(self):
        self.entries = [None] * PIXELS

    def clear(self):
        self.entries = [None] * PIXELS

    def pair(self, report, new):
        previous = self.entries[report.pixel]
        targets = [INVALID, INVALID]
        if previous is not None and previous.down != report.down and not new:
            up, down = (previous, report) if report.down else (report, previous)
            for i in range(min(up.count, down.count)):
                u = to_signed(up.bins[i], 8)
                d = to_signed(down.bins[i], 8)
                targets[i] = Target(1, u + d, d - u)
        self.entries[report.pixel] = report
        return targets


# ----------------------------------------------------------------------------
# Result word
# ----------------------------------------------------------------------------

def pack_result(report, sequence, targets):
    word = (report.pixel & 7) << 61
    word |= (report.down & 1) << 60
    word |= (report.count & 3) << 58
    word |= (sequence & 15) << 54
    word |= (report.bins[0] & 0xFF) << 46
    word |= (report.bins[1] & 0xFF) << 38
    for shift, target in ((19, targets[0]), (0, targets[1])):
        word |= (target.valid & 1) << (shift + 18)
        word |= to_unsigned(target.range, 9) << (shift + 9)
        word |= to_unsigned(target.doppler, 9) << shift
    return word


def unpack_result(word):
    fields = {
        "pixel": (word >> 61) & 7,
        "down": (word >> 60) & 1,
        "count": (word >> 58) & 3,
        "sequence": (word >> 54) & 15,
        "bin0": (word >> 46) & 0xFF,
        "bin1": (word >> 38) & 0xFF,
    }
    for i, shift in ((0, 19), (1, 0)):
        fields["valid%d" % i] = (word >> (shift + 18)) & 1
        fields["range%d" % i] = to_signed(word >> (shift + 9), 9)
        fields["doppler%d" % i] = to_signed(word >> shift, 9)
    return fields


# ----------------------------------------------------------------------------
# Beats and corner turn
# ----------------------------------------------------------------------------

def pack_beat(lanes):
    """Pack four (I, Q) samples into the 96-bit smp_data word."""
    data = 0
    for j, (i, q) in enumerate(lanes):
        data |= to_unsigned(i, SAMPLE_BITS) << (24 * j + 12)
        data |= to_unsigned(q, SAMPLE_BITS) << (24 * j)
    return data


def unpack_beat(data):
    return [(to_signed(data >> (24 * j + 12), SAMPLE_BITS), to_signed(data >> (24 * j), SAMPLE_BITS))
            for j in range(LANES)]


def chirp_beats(pixels):
    """Return the 512 smp_data words of a chirp from pixels[p][t] = (I, Q)."""
    beats = []
    for k in range(BEATS_PER_CHIRP):
        t = k // 2
        base = LANES * (k % 2)
        beats.append(pack_beat([pixels[base + j][t] for j in range(LANES)]))
    return beats


def corner_turn(beats):
    """Return pixels[p][t] = (I, Q) from the 512 smp_data words of a chirp."""
    pixels = [[None] * POINTS for _ in range(PIXELS)]
    for k, data in enumerate(beats):
        t = k // 2
        base = LANES * (k % 2)
        for j, sample in enumerate(unpack_beat(data)):
            pixels[base + j][t] = sample
    return pixels


# ----------------------------------------------------------------------------
# Range processor
# ----------------------------------------------------------------------------

class RangeProcessor:
    """Core behaviour at the beat and result ports, one chirp at a time."""

    def __init__(self, window, threshold=0, mirror=0, enable=True, width=DEFAULT_WIDTH,
                 spare=0, frozen=False):
        self.window = list(window)
        self.width = width
        self.threshold = threshold
        self.mirror = mirror
        self.spare = spare & 15
        self.frozen = frozen
        self.enable = enable
        self.history = PairingHistory()
        self.chirp_count = 0
        self.error_count = 0
        self._beats = None
        self._flags = None
        self._discarding = False
        self.reports = []

    def reset(self):
        """Core reset. The core stays disabled until configure() is called."""
        self.__init__(self.window, width=self.width, enable=False, frozen=self.frozen)

    @property
    def blanking(self):
        """Blanking count K: the spare field after the ECO, 0 in the frozen design."""
        return 0 if self.frozen else self.spare

    def configure(self, enable=None, mirror=None, threshold=None, spare=None):
        if threshold is not None:
            self.threshold = threshold & ((1 << (2 * self.width)) - 1)
        if mirror is not None:
            self.mirror = mirror & 1
        if spare is not None:
            self.spare = spare & 15
        if enable is not None:
            if self.enable and not enable:
                self.history.clear()
                self._beats = None
            if not self.enable and enable:
                # Beats before the next chirp_first are one run of stray beats
                self._discarding = False
            self.enable = bool(enable)

    def _count_error(self):
        self.error_count = min(self.error_count + 1, 0xFFFF)

    def push_beat(self, data, first, down=0, new=0):
        """Take one beat. Return the eight result words when it completes a chirp."""
        if not self.enable:
            return []
        if first:
            if self._beats is not None:
                self._count_error()
                self.history.clear()
            self._beats = [data]
            self._flags = (int(bool(down)), int(bool(new)))
            self._discarding = False
        elif self._beats is None:
            if not self._discarding:
                self._count_error()
                self._discarding = True
            return []
        else:
            self._beats.append(data)
        if len(self._beats) < BEATS_PER_CHIRP:
            return []
        beats = self._beats
        self._beats = None
        return self.process_chirp(corner_turn(beats), *self._flags)

    def process_chirp(self, pixels, down, new=0):
        """Read one stored chirp and return its eight result words."""
        sequence = self.chirp_count % 16
        self.chirp_count = (self.chirp_count + 1) % 65536
        words = []
        for pixel in range(PIXELS):
            mags = pixel_magnitudes(pixels[pixel], self.window, self.width)
            report = find_peaks(pixel, down, mags, self.threshold, self.mirror, self.blanking)
            self.reports.append(report)
            targets = self.history.pair(report, new)
            words.append(pack_result(report, sequence, targets))
        return words


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    return values


def read_spares(prefix, chirps):
    """Spare field of each chirp, 0 for a case without a spare file."""
    path = prefix + ".spare.hex"
    if not os.path.exists(path):
        return [0] * chirps
    spares = read_hex(path)
    if len(spares) != chirps:
        raise ValueError("%s holds %d values, expected %d" % (path, len(spares), chirps))
    return spares


def run_case(name, case_dir=CASE_DIR, width=DEFAULT_WIDTH, frozen=False):
    prefix = os.path.join(case_dir, name)
    chirps, threshold, mirror, _ = read_hex(prefix + ".params.hex")
    window = read_hex(prefix + ".window.hex")
    beats = read_hex(prefix + ".beats.hex")
    spares = read_spares(prefix, chirps)
    processor = RangeProcessor(window, threshold=threshold, mirror=mirror, width=width, frozen=frozen)
    words = []
    chirp = 0
    for line in beats:
        flags = line >> 96
        if flags & 1:
            # Each chirp's set reaches the core before its read starts
            processor.configure(spare=spares[chirp])
            chirp += 1
        words += processor.push_beat(line & ((1 << 96) - 1), flags & 1, (flags >> 1) & 1, (flags >> 2) & 1)
    if len(words) != 8 * chirps:
        raise ValueError("%s gave %d results, expected %d" % (name, len(words), 8 * chirps))
    return words, processor.reports


def describe(word, report=None):
    f = unpack_result(word)
    text = "%016x %4d %5d  %-4s %5d" % (word, f["sequence"], f["pixel"], "down" if f["down"] else "up", f["count"])
    peaks = []
    for i in range(f["count"]):
        peak = "%3d" % f["bin%d" % i]
        if report is not None:
            peak += " (%d)" % report.mags[i]
        peaks.append(peak)
    text += "  %-30s" % ", ".join(peaks)
    for i in range(2):
        if f["valid%d" % i]:
            text += "  R %6.1f D %6.1f" % (f["range%d" % i] / 2, f["doppler%d" % i] / 2)
        else:
            text += "  %-17s" % "-"
    return text.rstrip()


HEADER = "%-16s %4s %5s  %-4s %5s  %-30s  %-17s  %s" % (
    "word", "seq", "pixel", "dir", "count", "peaks (magnitude)", "target 0 (bins)", "target 1 (bins)")


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the reference model.")
    parser.add_argument("--case", required=True, help="case name, for example workload")
    parser.add_argument("--cases", default=CASE_DIR, help="case folder")
    parser.add_argument("--width", type=int, default=DEFAULT_WIDTH, help="FFT word width W")
    parser.add_argument("--observed", help="file of observed res_data words to compare")
    parser.add_argument("--frozen", action="store_true",
                        help="ignore the spare field, as the frozen design does")
    args = parser.parse_args()
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    words, reports = run_case(args.case, args.cases, args.width, args.frozen)
    expected = read_hex(os.path.join(args.cases, args.case + ".results.hex"))
    observed = read_hex(args.observed) if args.observed else None

    print(HEADER)
    mismatches = 0
    for index, word in enumerate(words):
        print(describe(word, reports[index]))
        if index < len(expected) and expected[index] != word:
            print("results file:   " + describe(expected[index])[16:])
            mismatches += 1
        if observed is not None:
            if index >= len(observed):
                print("      not observed")
                mismatches += 1
            elif observed[index] != word:
                print("observed:       " + describe(observed[index])[16:])
                mismatches += 1
    if observed is not None and len(observed) > len(words):
        print("%d observed words beyond the expected %d" % (len(observed) - len(words), len(words)))
        mismatches += 1
    print("%d results, %d mismatches" % (len(words), mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
