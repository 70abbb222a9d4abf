"""Self-checks of the reference model.

    python3 -m model.selftest                      run every check, exit 1 if any fails
    python3 -m model.selftest --inject NAME        run check NAME with its rule broken (expected to fail)
    python3 -m model.selftest --verify-injections  every check must pass as is and fail with its rule broken
"""

import argparse
import cmath
import contextlib
import math
import random
import sys
from unittest import mock

if __package__ in (None, ""):
    sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parent.parent))
    from model import slowtime_model as sm
else:
    from . import slowtime_model as sm

FFT_TOLERANCE_LSB = 4.0

CHECKS = {}


def check(name):
    def register(function):
        CHECKS[name] = function
        return function
    return register


def symmetric_window():
    return [sm.round_half_up(32767 * (0.5 - 0.5 * math.cos(2 * math.pi * n / 63))) for n in range(64)]


# FFT

@check("fft_against_dft")
def fft_against_dft(inject):
    """Fixed-point FFT within FFT_TOLERANCE_LSB per component of a float DFT scaled by the same shifts."""
    patch = contextlib.nullcontext()
    if inject:
        patch = mock.patch.object(sm, "TWIDDLE", [(wr, -wi) for wr, wi in sm.TWIDDLE])
    rng = random.Random(11)
    worst = 0.0
    with patch:
        for trial in range(120):
            scale = (30000, 8000, 2000, 200)[trial % 4]
            if trial % 3 == 0:
                k0 = rng.randrange(64)
                values = [(int(0.9 * scale * math.cos(2 * math.pi * k0 * n / 64 + 0.3)),
                           int(0.9 * scale * math.sin(2 * math.pi * k0 * n / 64 + 0.3))) for n in range(64)]
            else:
                values = []
                for n in range(64):
                    radius = rng.uniform(0, scale)
                    angle = rng.uniform(0, 2 * math.pi)
                    values.append((int(radius * math.cos(angle)), int(radius * math.sin(angle))))
            passes, shifts = sm.doppler_fft(values, sm.peak_component(values) >= 8192)
            gain = 2.0 ** -sum(shifts)
            for k in range(64):
                exact = gain * sum(complex(*values[n]) * cmath.exp(-2j * math.pi * n * k / 64) for n in range(64))
                fixed = passes[-1][sm.digitrev4(k)]
                worst = max(worst, abs(fixed[0] - exact.real), abs(fixed[1] - exact.imag))
    return worst <= FFT_TOLERANCE_LSB, f"largest error {worst:.2f} LSB, tolerance {FFT_TOLERANCE_LSB} LSB"


# WINDOW AND KERNEL

@check("window_dft_real")
def window_dft_real(inject):
    """DR-6: the window is periodic, so its DFT has no imaginary part."""
    weights = symmetric_window() if inject else sm.WINDOW
    mirrored = all(weights[n] == weights[(64 - n) % 64] for n in range(64))
    dc = sum(weights)
    imaginary = max(abs(sum(weights[n] * math.sin(2 * math.pi * n * d / 64) for n in range(64))) / dc
                    for d in range(64))
    distinct = len(set(weights))
    ok = mirrored and imaginary < 1e-9 and distinct == 33
    return ok, f"w(n) = w(64-n): {mirrored}, largest |Im| / DC {imaginary:.2e}, {distinct} distinct values"


@check("kernel_values")
def kernel_values(inject):
    kernel = sm.kernel_from_window(symmetric_window()) if inject else sm.KERNEL
    others = [kernel[d] for d in range(2, 63)]
    ok = kernel[0] == 16384 and kernel[1] == -8192 and kernel[63] == -8192 and not any(others)
    return ok, f"K(0) = {kernel[0]}, K(1) = {kernel[1]}, K(63) = {kernel[63]}, other non-zero: {sum(map(bool, others))}"


# COMBINER

@check("ratio_saturation")
def ratio_saturation(inject):
    """DR-8: four ratios of 100.0 give 400.0, and four saturated ratios give 0xFFFF."""
    patches = contextlib.ExitStack()
    if inject:
        patches.enter_context(mock.patch.object(sm, "ratio_of", lambda mag, floor: min((mag << 8) // floor, 65535)))
        patches.enter_context(mock.patch.object(sm, "add_ratio", lambda total, ratio: (total + ratio) & 0xFFFF))
        patches.enter_context(mock.patch.object(sm, "amplitude_of", lambda total: total >> 6))
    with patches:
        records = [[sm.PeakRecord(0, 5, 7, 10000, 100), sm.PeakRecord(0, 9, 3, 45056, 1)] for _ in range(4)]
        words, _, _ = sm.detect_frame(records, sm.Config(det_threshold=0x80), 0)
    found = {(w >> 26, (w >> 20) & 63): w & 0xFFFF for w in words[:-1]}
    ordinary = found.get((5, 7))
    saturated = found.get((9, 3))
    ok = ordinary == 1600 and saturated == 0xFFFF
    shown = "missing" if ordinary is None else f"{ordinary / 4:.2f}"
    return ok, f"four ratios of 100.0 give {shown}, four saturated ratios give {saturated}"


# CLEAN

@check("tie_rule")
def tie_rule(inject):
    """DR-9: equal peaks at Doppler bins 2 and 4 record bin 2 first."""
    spectrum = {1: (-500, 0), 2: (1000, 0), 4: (-1000, 0), 5: (500, 0)}
    values = [spectrum.get(sm.digitrev4(p), (0, 0)) for p in range(64)]

    def first_in_address_order(values, floor, multiplier):
        best = None
        for position, value in enumerate(values):
            mag = sm.magnitude(value)
            if sm.qualifies(mag, floor, multiplier) and (best is None or mag > sm.magnitude(values[best])):
                best = position
        return best

    patch = mock.patch.object(sm, "search_peak", first_in_address_order) if inject else contextlib.nullcontext()
    with patch:
        peaks, _ = sm.clean_range_bin(values, 1, 0x80, 16)
    order = [doppler for doppler, _ in peaks]
    return order == [2, 4], f"Doppler bins recorded {order}"


@check("floor_min")
def floor_min(inject):
    """DR-7: a noiseless on-bin tone gives exactly one detection."""
    patches = contextlib.ExitStack()
    if inject:
        patches.enter_context(mock.patch.object(sm, "noise_floor",
                                                lambda mags, rank, minimum: sorted(mags)[rank - 1]))
        patches.enter_context(mock.patch.object(sm, "ratio_of",
                                                lambda mag, floor: min((mag << 4) // floor, 65535) if floor else 65535))
    codes = sm.codes_for_frames(1, 1)[0]
    cells = sm.synthesize_frame([sm.Target(range_bin=33, doppler=21, amplitude=20000.0, phase=0.7)], codes)
    with patches:
        words, records = sm.process_frame(cells, codes, sm.Config(), 0)
    found = words[:-1]
    floors = sorted({r.floor for r in records[0] if r.end})
    return len(found) == 1, f"{len(found)} detections, floors seen in channel 0: {floors[:4]}"


@check("block_scaling")
def block_scaling(inject):
    """DR-4: one on-bin target at 16,000 with small noise gives exactly one detection."""
    patch = mock.patch.object(sm, "shift_of", lambda big: 1) if inject else contextlib.nullcontext()
    codes = sm.codes_for_frames(1, 1)[0]
    cells = sm.synthesize_frame([sm.Target(range_bin=20, doppler=10, amplitude=16000.0)], codes, noise=32, seed=4)
    with patch:
        words, _ = sm.process_frame(cells, codes, sm.Config(), 0)
    found = [((w >> 26), (w >> 20) & 63) for w in words[:-1]]
    return found == [(20, 10)], f"detections at (range, Doppler) {found[:6]}"


# RECORD BUFFER

@check("record_limit")
def record_limit(inject):
    """320 detections give 255 records and a trailer with overflow set and a count of 320."""
    records = [[sm.PeakRecord(0, r, k, 4000, 10) for r in range(64) for k in range(5)] for _ in range(4)]
    patch = mock.patch.object(sm, "RECORD_LIMIT", 400) if inject else contextlib.nullcontext()
    with patch:
        words, _, dropped = sm.detect_frame(records, sm.Config(), 7)
    trailer = words[-1]
    ok = len(words) == 256 and trailer == (7 << 16) | (1 << 15) | 320 and dropped == 65
    return ok, f"{len(words) - 1} records, trailer 0x{trailer:08x}, dropped {dropped}"


# CODE GENERATOR

@check("code_generator")
def code_generator(inject):
    """DR-12: a seed of 0 acts as 1; the LFSR runs on across frames and reloads only when told."""
    patch = contextlib.nullcontext()
    if inject:
        patch = mock.patch.object(sm.CodeGenerator, "load",
                                  lambda self, seed: setattr(self, "state", seed & 0xFFFFFFFF))
    with patch:
        zero = sm.codes_for_frames(0, 1)[0]
        frames = sm.codes_for_frames(1, 3, reload_frames=(2,))
        continuous = sm.CodeGenerator(1)
        expected = [continuous.frame_codes(), continuous.frame_codes()]
    varying = len(set(zero)) > 1
    ok = varying and zero == frames[0] and frames[:2] == expected and frames[2] == frames[0]
    return ok, f"seed 0 codes vary: {varying}, first codes {zero[:8]}"


# RECEIVER ENABLE

@check("channel_enable_register")
def channel_enable_register(inject):
    """CHANNEL_ENABLE resets to 0xF, a write clears the bits written as 0 and sets none, a core reset sets all."""
    patch = contextlib.nullcontext()
    if inject:
        patch = mock.patch.object(sm.Config, "write", lambda self, name, value: setattr(self, name, value))
    registers = sm.RegisterFile()
    seen = [registers.read(0x0A)]
    with patch:
        for value in (0x0000000B, 0xFFFFFFFF, 0x00000006):
            registers.write(0x0A, value)
            seen.append(registers.read(0x0A))
        registers.write(0x07, 0x30)
    registers.core_reset()
    seen.append(registers.read(0x0A))
    ok = (seen == [0xF, 0xB, 0xB, 0x2, 0xF] and registers.read(0x00) == 0x534C5434
          and registers.read(0x07) == 0x80 and registers.read(0x0B) == 0)
    return ok, f"reads {[hex(v) for v in seen]}, ID 0x{registers.read(0x00):08x}"


@check("dropped_register")
def dropped_register(inject):
    """DROPPED saturates, ignores writes and is cleared by every read."""
    patch = contextlib.nullcontext()
    if inject:
        original = sm.RegisterFile.read

        def read_keeping(self, address):
            kept = self.dropped
            value = original(self, address)
            self.dropped = kept
            return value
        patch = mock.patch.object(sm.RegisterFile, "read", read_keeping)
    with patch:
        registers = sm.RegisterFile()
        values = [registers.read(0x13)]
        registers.drop(300)
        registers.write(0x13, 0xFFFFFFFF)
        registers.write(0x13, 0)
        values.append(registers.read(0x13))
        registers.drop()
        values.append(registers.read(0x13))
        registers.drop(70000)
        values.append(registers.read(0x13))
        registers.drop(5)
        registers.core_reset()
        values.append(registers.read(0x13))
        identity = registers.read(0x00)
    ok = values == [0, 300, 1, 0xFFFF, 0] and identity == 0x534C5434
    return ok, f"reads {values}, ID 0x{identity:08x}"


@check("receiver_left_out")
def receiver_left_out(inject):
    """ECO-1: a receiver left out adds to no sum and sets no mask bit, whether or not it sent its records."""
    patch = contextlib.nullcontext()
    if inject:
        original = sm.combine_range_bin
        patch = mock.patch.object(sm, "combine_range_bin", lambda records, range_bin, enabled=sm.ALL_CHANNELS:
                                  original([r or [] for r in records], range_bin, sm.ALL_CHANNELS))
    shared = sm.PeakRecord(0, 5, 7, 10000, 100)
    alone = sm.PeakRecord(0, 9, 3, 10000, 100)
    records = [[shared], [shared, alone], [shared], [shared]]
    stopped = [records[0], None, records[2], records[3]]
    with patch:
        kept, _, _ = sm.detect_frame(records, sm.Config(channel_enable=0xD), 3)
        silent, _, _ = sm.detect_frame(stopped, sm.Config(channel_enable=0xD), 3)
        none, _, _ = sm.detect_frame(records, sm.Config(channel_enable=0x0), 3)
    expected = [sm.detection_word(5, 7, 0xD, 1200), sm.trailer_word(3, 1)]
    ok = kept == expected and silent == expected and none == [sm.trailer_word(3, 0)]
    return ok, f"channel 1 left out gives {[f'{w:08x}' for w in kept]}, every receiver left out {len(none) - 1} detections"


@check("snapshot_at_frame_start")
def snapshot_at_frame_start(inject):
    """A frame keeps the CHANNEL_ENABLE of its start, and a write after the start applies to the next frame."""
    patch = contextlib.nullcontext()
    if inject:
        patch = mock.patch.object(sm.RegisterFile, "snapshot", lambda self: self.config)
    records = [[sm.PeakRecord(0, 20, 12, 10000, 100)] for _ in range(4)]
    registers = sm.RegisterFile()
    with patch:
        registers.write(0x0A, 0x7)
        first = registers.snapshot()
        registers.write(0x0A, 0x3)
        second = registers.snapshot()
    words = [sm.detect_frame(records, config, 0)[0][0] for config in (first, second)]
    masks = [(w >> 16) & 15 for w in words]
    return masks == [0x7, 0x3], f"channel masks of the two frames {[hex(m) for m in masks]}"


def run(names, inject):
    failures = []
    for name in names:
        ok, detail = CHECKS[name](inject)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model")
    parser.add_argument("--inject", metavar="NAME", choices=sorted(CHECKS) + ["all"],
                        help="break the rule that check NAME guards and run it")
    parser.add_argument("--verify-injections", action="store_true",
                        help="each check passes as is and fails with its rule broken")
    args = parser.parse_args()

    if args.verify_injections:
        passing = run(CHECKS, False)
        print("broken rules:")
        failing = run(CHECKS, True)
        survivors = [name for name in CHECKS if name not in failing]
        for name in survivors:
            print(f"ERROR {name} did not fail with its rule broken")
        return 1 if passing or survivors else 0

    if args.inject:
        names = list(CHECKS) if args.inject == "all" else [args.inject]
        return 1 if run(names, True) else 0

    return 1 if run(CHECKS, False) else 0


if __name__ == "__main__":
    sys.exit(main())
