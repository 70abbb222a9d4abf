#!/usr/bin/env python3

import argparse
import dataclasses
import filecmp
import math
import pathlib
import random
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import slowtime_model as sm  # noqa: E402

CASES = ROOT / "tests" / "cases"

ADDRESS = {
    "chirp_period": 0x02,
    "frame_gap": 0x03,
    "code_seed": 0x04,
    "floor_rank": 0x05,
    "floor_min": 0x06,
    "clean_mult": 0x07,
    "clean_iterations": 0x08,
    "det_threshold": 0x09,
    "channel_enable": 0x0A,
}

SETTINGS = list(ADDRESS)

TIMING = [("chirp_period", 80), ("frame_gap", 16)]


@dataclasses.dataclass
class Target:
    range_bin: int
    doppler: float
    amplitude: float
    phase: float = 0.0
    phase_step: float = 0.7       # phase added per channel
    channels: tuple = (0, 1, 2, 3)


@dataclasses.dataclass
class Interferer:
    range_bin: int
    frequency: float              # cycles per frame, not carrying the transmit code
    amplitude: float
    channels: tuple = (0, 1, 2, 3)


@dataclasses.dataclass
class Scene:
    targets: list = dataclasses.field(default_factory=list)
    interferers: list = dataclasses.field(default_factory=list)
    noise: float = 0.0            # standard deviation of each component
    noise_bins: tuple = tuple(range(sm.RANGE_BINS))
    seed: int = 0
    same_channels: bool = False   # every channel gets channel 0's cells


@dataclasses.dataclass
class Frame:
    scene: Scene
    writes: list = dataclasses.field(default_factory=list)
    early_writes: list = dataclasses.field(default_factory=list)  # land in the core cycle before the frame start
    late_writes: list = dataclasses.field(default_factory=list)   # land in the core cycle of the frame start
    stops: dict = dataclasses.field(default_factory=dict)         # channel: cells sent before its front end stops
    after_reset: bool = False
    aborted: bool = False
    repeats: list = dataclasses.field(default_factory=list)  # (channel, chirp, bin, I, Q) sent behind that cell
    copies: int = 1               # frames that the bench runs from this one, each with its writes


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# SCENES

def clip(value):
    return max(-32767, min(32767, int(math.floor(value + 0.5))))


def synthesize(scene, codes):
    """Raw cells[c][n][r]: targets carry the chirp's code, noise and interference do not."""
    rng = random.Random(scene.seed)
    noise_bins = set(scene.noise_bins)
    frame = []
    for c in range(sm.CHANNELS):
        if scene.same_channels and c > 0:
            frame.append([list(row) for row in frame[0]])
            continue
        channel = []
        for n in range(sm.CHIRPS):
            row = []
            for r in range(sm.RANGE_BINS):
                real = 0.0
                imag = 0.0
                for target in scene.targets:
                    if target.range_bin != r or c not in target.channels:
                        continue
                    angle = 2 * math.pi * target.doppler * n / sm.CHIRPS + target.phase + target.phase_step * c
                    real += target.amplitude * math.cos(angle)
                    imag += target.amplitude * math.sin(angle)
                i, q = sm.encode((clip(real), clip(imag)), codes[n])
                real = float(i)
                imag = float(q)
                for interferer in scene.interferers:
                    if interferer.range_bin != r or c not in interferer.channels:
                        continue
                    angle = 2 * math.pi * interferer.frequency * n / sm.CHIRPS + 1.3 * c
                    real += interferer.amplitude * math.cos(angle)
                    imag += interferer.amplitude * math.sin(angle)
                if scene.noise and r in noise_bins:
                    real += rng.gauss(0.0, scene.noise)
                    imag += rng.gauss(0.0, scene.noise)
                row.append((clip(real), clip(imag)))
            channel.append(row)
        frame.append(channel)
    return frame


def bin_spectrum(cells, codes, channel, range_bin):
    """Magnitudes by Doppler bin of one range bin after the FFT, and the shift flag."""
    stored = [sm.ingress_cell(cells[channel][n][range_bin], codes[n], n) for n in range(sm.CHIRPS)]
    big = sm.peak_component(stored) >= 8192
    passes, _ = sm.doppler_fft(stored, big)
    spectrum = passes[-1]
    return [sm.magnitude(spectrum[sm.digitrev4(k)]) for k in range(sm.POINTS)], big


def floor_ratio(cells, codes, config, channel, range_bin, doppler):
    mags, _ = bin_spectrum(cells, codes, channel, range_bin)
    floor = sm.noise_floor(mags, config.rank(), config.minimum())
    return mags[doppler] / floor


# DETECTIONS

def detections_of(words):
    return words[:-1]


def fields(word):
    return (word >> 26) & 63, (word >> 20) & 63, (word >> 16) & 15, word & 0xFFFF


def count_of(words):
    return words[-1] & 0x7FFF


def channel_records(cells, codes, config):
    return [sm.process_channel(cells[c], codes, config)[0] for c in range(sm.CHANNELS)]


def pick_threshold(records, config, low, high):
    """Smallest det_threshold whose detection count falls in [low, high]."""
    for threshold in list(range(4, 64, 4)) + list(range(64, 4096, 32)):
        trial = dataclasses.replace(config, det_threshold=threshold)
        _, detections, _ = sm.detect_frame(records, trial, 0)
        if low <= len(detections) <= high:
            return threshold
    raise CaseError(f"no det_threshold gives {low} to {high} detections")


# RUNS

def run_frames(frames):
    """Expected codes and words of each frame, following resets and seed writes as the sequencer does."""
    config = sm.Config()
    generator = sm.CodeGenerator()
    load = True
    frame_number = 0
    silent = set()
    results = []
    for frame in frames:
        if frame.after_reset:
            config = sm.Config()
            load = True
            frame_number = 0
            silent = set()
        for name, value in frame.writes + frame.early_writes:
            config.write(name, value)
            if name == "code_seed":
                load = True
        if load:
            generator.load(config.code_seed)
            load = False
        codes = generator.frame_codes()
        cells = synthesize(frame.scene, codes)
        snapshot = dataclasses.replace(config)

        # A front end that stops never finishes its frame, so its receiver must be left out
        stopped = silent | set(frame.stops)
        require(not any(snapshot.enabled(c) for c in stopped), f"channels {sorted(stopped)} stop while enabled")
        silent = stopped
        for name, value in frame.late_writes:
            config.write(name, value)
            if name == "code_seed":
                load = True

        words = None
        records = None
        if not frame.aborted:
            present = [cells[c] if snapshot.enabled(c) else None for c in range(sm.CHANNELS)]
            words, records = sm.process_frame(present, codes, snapshot, frame_number)
            frame_number += 1
        results.append({"codes": codes, "cells": cells, "config": snapshot, "words": words, "records": records,
                        "repeats": frame.repeats})
    return results


def full_settings(**changes):
    values = {name: getattr(sm.Config(), name) for name in SETTINGS}
    values.update(changes)
    return [(name, values[name]) for name in SETTINGS]


def workload_frames():
    frames = []
    for index in range(3):
        rng = random.Random(100 + index)
        targets = []
        for _ in range(12):
            targets.append(Target(range_bin=rng.randrange(2, 62), doppler=rng.uniform(0, 64),
                                  amplitude=rng.choice([400, 900, 2000, 5000, 12000]),
                                  phase=rng.uniform(0, 6.28), phase_step=rng.uniform(0, 6.28)))
        interferers = [Interferer(range_bin=rng.randrange(64), frequency=rng.uniform(0, 64),
                                  amplitude=rng.choice([300, 800, 1500])) for _ in range(6)]
        scene = Scene(targets=targets, interferers=interferers, noise=40, seed=200 + index)
        frames.append(Frame(scene=scene))
    frames[0].writes = TIMING + [("code_seed", 0x1D2C3B4A)]
    # A low CLEAN multiplier makes every range bin run all sixteen iterations: the slowest frame
    frames[2].writes = [("clean_mult", 0x08)]
    return frames


def workload_checks(results):
    records = results[2]["records"]
    full = sum(1 for c in range(sm.CHANNELS) for r in range(sm.RANGE_BINS)
               if sum(1 for x in records[c] if x.range_bin == r and not x.end) == 16)
    require(full >= 0.9 * sm.CHANNELS * sm.RANGE_BINS, f"only {full} range bins run 16 CLEAN iterations")
    for index, result in enumerate(results):
        require(0 < count_of(result["words"]) <= 255, f"workload frame {index}: {count_of(result['words'])}")


def regs_frames():
    first = Scene(targets=[Target(10, 12, 3000.0), Target(41, 50, 9000.0)])
    second = Scene(targets=[Target(11, 13, 3000.0), Target(40, 49, 9000.0)])
    return [Frame(scene=first, writes=[("chirp_period", 5), ("frame_gap", 16)]),
            Frame(scene=second, writes=[("chirp_period", 97)])]


def dense_scene(seed, range_bins, noise=30, per_bin=(1, 3)):
    rng = random.Random(seed)
    targets = []
    for r in range_bins:
        for _ in range(rng.randint(*per_bin)):
            targets.append(Target(range_bin=r, doppler=rng.randrange(64), amplitude=rng.choice([1500, 3000, 6000]),
                                  phase=rng.uniform(0, 6.28), phase_step=rng.uniform(0, 6.28)))
    return Scene(targets=targets, noise=noise, seed=seed)


def backpressure_frames():
    frames = [Frame(scene=dense_scene(300 + f, range(0, 64, 1), per_bin=(2, 4))) for f in range(3)]
    frames[0].writes = [("chirp_period", 88), ("frame_gap", 16), ("code_seed", 0xBEEF0003)]
    return frames


def tune_threshold(frames, index, low, high):
    """Fixes a frame's det_threshold write so that its detection count lies in [low, high]."""
    results = run_frames(frames[:index + 1])
    result = results[index]
    threshold = pick_threshold(channel_records(result["cells"], result["codes"], result["config"]),
                               result["config"], low, high)
    frames[index].writes = [w for w in frames[index].writes if w[0] != "det_threshold"]
    frames[index].writes.append(("det_threshold", threshold))


FILL_BINS = (0, 1, 2, 3)                              # 256 detections, one more than the buffer holds
BURST_BINS = (12, 13, 28, 29, 44, 45, 60, 61)         # drops in frame 2, which the bench reads meanwhile
LATE_BINS = (33,)                                     # drops in frames 3 and 4


def full_scene(range_bins, seed):
    """Every Doppler bin of each range bin detects: channel c holds the 16 on-bin tones at k = c mod 4,
    which its 16 CLEAN passes take one by one, so the detector drops one record a cycle for 64 cycles
    once the buffer is full."""
    rng = random.Random(seed)
    targets = [Target(range_bin=r, doppler=k, amplitude=1500.0, phase=rng.uniform(0, 6.28), phase_step=0.0,
                      channels=(k % sm.CHANNELS,))
               for r in range_bins for k in range(sm.POINTS)]
    return Scene(targets=targets)


FULL_SETTINGS = [("floor_rank", 1), ("floor_min", 64), ("clean_mult", 0x10), ("det_threshold", 4)]


def overflow_frames():
    full = list(FULL_SETTINGS)
    frames = [Frame(scene=dense_scene(400, range(64), noise=60, per_bin=(3, 6)),
                    writes=[("chirp_period", 80), ("frame_gap", 16), ("clean_mult", 0x18), ("det_threshold", 4)]),
              Frame(scene=Scene(targets=[Target(33, 7, 5000.0)]),
                    writes=[("clean_mult", 0x80), ("det_threshold", 0x80)]),
              Frame(scene=full_scene(FILL_BINS + BURST_BINS, 410), writes=full),
              Frame(scene=full_scene(FILL_BINS + LATE_BINS, 411)),
              Frame(scene=full_scene(FILL_BINS + LATE_BINS, 412))]
    return frames


def overflow_checks(results):
    require(count_of(results[0]["words"]) > 300, f"overflow frame has {count_of(results[0]['words'])} detections")
    require(len(results[0]["words"]) == 256, "overflow frame does not fill the buffer")
    require(count_of(results[1]["words"]) <= 255, "second overflow frame overflows")
    for index, bins in ((2, FILL_BINS + BURST_BINS), (3, FILL_BINS + LATE_BINS), (4, FILL_BINS + LATE_BINS)):
        require_full_bins(results[index], index, bins)


def require_full_bins(result, index, bins):
    _, detections, dropped = sm.detect_frame(result["records"], result["config"], 0)
    per_bin = {r: 0 for r in range(sm.RANGE_BINS)}
    for word in detections:
        per_bin[fields(word)[0]] += 1
    require(all(per_bin[r] == (sm.POINTS if r in bins else 0) for r in per_bin),
            f"frame {index}: range bins other than {bins} detect, or not in every Doppler bin")
    require(dropped == len(bins) * sm.POINTS - sm.RECORD_LIMIT, f"frame {index} drops {dropped} detections")


# DROPPED AT SATURATION
# The bench runs this case's one frame SATURATION_FRAMES times with the same writes. Their CODE_SEED
# write reloads the LFSR at every frame start, so every copy takes the same codes and gives the same
# words but for the frame number in its trailer. The first copy ends with reads, which clear DROPPED,
# and the last holds the reads at saturation, so the copies between them must reach it.
SATURATION_FRAMES = 20
DROPPED_LIMIT = 0xFFFF


def saturation_frames():
    writes = TIMING + [("code_seed", 0x5A7D0013)] + FULL_SETTINGS
    return [Frame(scene=full_scene(range(sm.RANGE_BINS), 413), writes=writes, copies=SATURATION_FRAMES)]


def saturation_checks(results):
    result = results[0]
    bins = tuple(range(sm.RANGE_BINS))
    require_full_bins(result, 0, bins)
    again = run_frames(saturation_frames() * 2)[1]
    require(again["codes"] == result["codes"], "the repeated frame takes other codes")
    require(again["words"][:-1] == result["words"][:-1] and again["words"][-1] == result["words"][-1] + (1 << 16),
            "the repeated frame gives other words")
    dropped = count_of(result["words"]) - sm.RECORD_LIMIT
    counted = SATURATION_FRAMES - 2
    require((counted - 1) * dropped < DROPPED_LIMIT <= counted * dropped,
            f"{counted} frames of {dropped} drops do not reach 0x{DROPPED_LIMIT:X} in their last frame")


def tags_frames():
    frames = [Frame(scene=dense_scene(500, range(0, 64, 3), noise=25)),
              Frame(scene=dense_scene(501, range(1, 64, 3), noise=25))]
    frames[0].writes = [("chirp_period", 100), ("frame_gap", 16), ("code_seed", 0x00C0FFEE)]
    # A copy of a target's cell right behind it, at the peak of the window
    frames[1].scene.targets.append(Target(33, 20.0, 3000.0))
    frames[1].repeats = [(2, 32, 33, -30000, 27000)]
    return frames


def tags_checks(results):
    # The restart only shows a stale shift flag where the real data leaves the flag clear
    _, trace = sm.process_channel(results[0]["cells"][0], results[0]["codes"], results[0]["config"])
    clear = sum(1 for entry in trace if not entry["big"])
    require(clear >= 48, f"only {clear} range bins of channel 0 have a clear shift flag")

    # The copy must be discarded, so a store that took it in place of the real cell gives other words
    result = results[1]
    cells = [[list(row) for row in channel] for channel in result["cells"]]
    for channel, chirp, range_bin, i, q in result["repeats"]:
        cells[channel][chirp][range_bin] = (i, q)
    words, _ = sm.process_frame(cells, result["codes"], result["config"], result["words"][-1] >> 16)
    require(words != result["words"], "a stored copy does not change the tags frame's words")
    require(any(fields(w)[0] == 33 for w in detections_of(result["words"])), "no detection in range bin 33")


def midframe_frames():
    frames = [Frame(scene=dense_scene(600, range(0, 64, 2), noise=30)),
              Frame(scene=dense_scene(601, range(1, 64, 2), noise=30)),
              Frame(scene=dense_scene(602, range(0, 64, 4), noise=30))]
    frames[0].writes = [("chirp_period", 84), ("frame_gap", 16)]
    frames[1].writes = [("floor_rank", 0), ("clean_iterations", 17), ("clean_mult", 0x30), ("floor_min", 3),
                        ("chirp_period", 92)]
    frames[2].writes = [("floor_rank", 100), ("clean_iterations", 0), ("clean_mult", 0x0C), ("floor_min", 0)]
    tune_threshold(frames, 1, 30, 200)
    tune_threshold(frames, 2, 10, 200)
    return frames


def differs(result, **changes):
    config = dataclasses.replace(result["config"], **changes)
    words, _ = sm.process_frame(result["cells"], result["codes"], config, result["words"][-1] >> 16)
    return words != result["words"]


def midframe_checks(results):
    previous = results[0]["config"]
    require(differs(results[1], **{name: getattr(previous, name) for name in SETTINGS}),
            "frame 1 does not depend on its new settings")
    require(differs(results[1], floor_rank=2) and differs(results[1], floor_rank=64),
            "frame 1 does not depend on the rank clamp")
    require(differs(results[2], floor_rank=100 & 63), "frame 2 does not depend on the rank clamp")
    require(differs(results[2], clean_iterations=16), "frame 2 does not depend on the iteration clamp")


def resets_frames():
    def scene(seed, shift):
        return Scene(targets=[Target(5 + shift, 9, 2500.0), Target(37 + shift, 55, 7000.0)],
                     noise=30, noise_bins=tuple(range(0, 64, 4)), seed=seed)
    settings = [("chirp_period", 80), ("frame_gap", 16), ("code_seed", 0x13579BDF), ("det_threshold", 0x60)]
    return [Frame(scene=scene(700, 0), writes=list(settings)),
            Frame(scene=scene(701, 1), writes=[("clean_mult", 0x70)]),
            Frame(scene=scene(702, 2), writes=[("floor_rank", 40)], aborted=True),
            Frame(scene=scene(703, 3), writes=list(settings), after_reset=True, aborted=True),
            Frame(scene=scene(704, 4), writes=list(settings), after_reset=True)]


def resets_checks(results):
    require(results[3]["codes"] == results[0]["codes"], "codes after a reset do not start from the seed")


def single_target_frames():
    floor_min, amplitude = exact_ratio_setting()
    noisy = Scene(noise=30, seed=800, targets=[
        Target(12, 20, 16000.0),                       # DR-4, -6 dBFS on bin
        Target(30, 41, 0.0),                           # DR-6, 50 dB above the floor
        Target(44, 5, 0.0), Target(50, 5, 0.0), Target(56, 5, 0.0),  # DR-8, 30, 45 and 60 dB
    ])
    noiseless = Scene(targets=[Target(20, 33, 6000.0)])                  # DR-7
    tie = Scene(same_channels=True, targets=[
        Target(9, 2, 0.0, phase=0.0, phase_step=0.0),                   # DR-9, equal peaks at 2 and 4
        Target(9, 4, 0.0, phase=math.pi, phase_step=0.0),
        Target(40, 50, amplitude, phase_step=0.0),                       # DR-8, four ratios of 100.0
    ])
    frames = [Frame(scene=noisy, writes=TIMING + [("code_seed", 0x2468ACE1)]),
              Frame(scene=noiseless, writes=[("floor_min", 1)]),
              Frame(scene=tie, writes=[("clean_iterations", 1), ("floor_min", floor_min)])]
    tune_target(frames, 0, 1, 10 ** (50 / 20))
    tune_target(frames, 0, 2, 10 ** (30 / 20))
    tune_target(frames, 0, 3, 10 ** (45 / 20))
    tune_target(frames, 0, 4, 10 ** (60 / 20))
    tune_tie(frames, 2)
    return frames


def exact_ratio_setting():
    """FLOOR_MIN and amplitude that give a ratio of exactly 100.0 in every channel of a noiseless bin."""
    codes = [0] * sm.CHIRPS
    for amplitude in range(3000, 9000, 7):
        scene = Scene(targets=[Target(40, 50, float(amplitude), phase_step=0.0)])
        cells = synthesize(scene, codes)
        mags, _ = bin_spectrum(cells, codes, 0, 40)
        mag = mags[50]
        for floor in range(max(1, 16 * mag // 1601), 16 * mag // 1600 + 1):
            if (mag << 4) // floor == 1600:
                return floor, float(amplitude)
    raise CaseError("no amplitude gives a ratio of 100.0")


def tune_target(frames, index, target_index, ratio):
    """Scales one target so that its peak stands the given ratio above its range bin's floor in channel 0."""
    target = frames[index].scene.targets[target_index]
    low, high = 1.0, 32000.0
    for _ in range(40):
        target.amplitude = (low + high) / 2
        result = run_frames(frames[:index + 1])[index]
        if floor_ratio(result["cells"], result["codes"], result["config"], 0, target.range_bin,
                       int(target.doppler)) < ratio:
            low = target.amplitude
        else:
            high = target.amplitude
    target.amplitude = round(high, 1)


def tune_tie(frames, index):
    """Amplitude of the DR-9 pair at which bins 2 and 4 have exactly equal magnitudes, larger than the rest."""
    pair = frames[index].scene.targets[:2]
    for amplitude in range(4000, 12000, 3):
        pair[0].amplitude = float(amplitude)
        pair[1].amplitude = float(amplitude)
        result = run_frames(frames[:index + 1])[index]
        mags, _ = bin_spectrum(result["cells"], result["codes"], 0, 9)
        others = [m for k, m in enumerate(mags) if k not in (2, 4)]
        if mags[2] == mags[4] and mags[2] > max(others):
            return
    raise CaseError("no amplitude gives equal peaks at Doppler bins 2 and 4")


def single_target_checks(results):
    noisy = [fields(w) for w in detections_of(results[0]["words"])]
    by_bin = {}
    for r, k, mask, amp in noisy:
        by_bin.setdefault(r, []).append((k, mask, amp))
    require(sorted(by_bin) == [12, 30, 44, 50, 56], f"frame 0 detections in range bins {sorted(by_bin)}")
    require(all(len(v) == 1 for v in by_bin.values()), "frame 0 has more than one detection in a range bin")
    require(by_bin[12][0][0] == 20 and by_bin[30][0][0] == 41, "DR-4 or DR-6 detection at the wrong Doppler bin")
    amps = [by_bin[r][0][2] for r in (44, 50, 56)]
    require(amps[0] < amps[1] < amps[2], f"DR-8 amplitudes {amps} do not rise")

    lone = [fields(w) for w in detections_of(results[1]["words"])]
    require(len(lone) == 1 and lone[0][:2] == (20, 33), f"DR-7 detections {lone}")

    tie = [fields(w) for w in detections_of(results[2]["words"])]
    require((9, 2, 15) in [d[:3] for d in tie], f"DR-9 detections {tie}")
    require(not any(d[:2] == (9, 4) for d in tie), "DR-9 records bin 4")
    require((40, 50, 15, 1600) in tie, f"DR-8 sum of 400.0 missing: {tie}")
    both = dataclasses.replace(results[2]["config"], clean_iterations=2)
    words, _ = sm.process_frame(results[2]["cells"], results[2]["codes"], both, results[2]["words"][-1] >> 16)
    pair = [fields(w) for w in detections_of(words) if fields(w)[0] == 9]
    require(len(pair) == 2 and pair[0][3] == pair[1][3], f"DR-9 peaks are not equal: {pair}")


def review_frames():
    rng = random.Random(900)
    # DR-5: channel c records (r + c) mod 5 peaks in range bin r
    targets = []
    for r in range(0, 64, 2):
        bins = rng.sample(range(64), 4)
        for c in range(sm.CHANNELS):
            for k in bins[:(r // 2 + c) % 5]:
                targets.append(Target(r, k, rng.choice([2500.0, 5000.0]), phase=rng.uniform(0, 6.28),
                                      channels=(c,)))
    varied = Scene(targets=targets, noise=25, seed=901)
    frames = [Frame(scene=varied, writes=[("chirp_period", 80), ("frame_gap", 16), ("code_seed", 0)]),
              Frame(scene=dense_scene(902, range(0, 64, 3), noise=25), writes=[("floor_rank", 0)]),
              Frame(scene=dense_scene(903, range(1, 64, 3), noise=25),
                    writes=[("floor_rank", 48), ("det_threshold", 0x80)]),
              Frame(scene=dense_scene(904, range(2, 64, 3), noise=25),
                    writes=[("floor_rank", 32), ("clean_mult", 0x60), ("det_threshold", 0x60)])]
    tune_threshold(frames, 1, 20, 200)
    return frames


def review_checks(results):
    first = results[0]
    counts = set()
    for r in range(0, sm.RANGE_BINS, 2):
        per_channel = tuple(sum(1 for x in first["records"][c] if x.range_bin == r and not x.end)
                            for c in range(sm.CHANNELS))
        counts.add(len(set(per_channel)))
    require(max(counts) >= 3, "channels record the same number of peaks per range bin")
    require(0 < count_of(first["words"]) <= 255, f"DR-5 frame has {count_of(first['words'])} detections")
    for index, result in enumerate(results):
        require(len(set(result["codes"])) > 1, f"frame {index} has one code")
    require(results[0]["codes"] != results[1]["codes"], "the LFSR restarts at frame 1")
    require(results[0]["codes"] == sm.codes_for_frames(1, 1)[0], "seed 0 does not act as 1")
    third = results[2]
    require(differs(third, floor_rank=32, clean_mult=0x60, det_threshold=0x60),
            "frame 2 does not depend on frame 3's settings")
    require(differs(results[1], floor_rank=48), "frame 1 does not depend on FLOOR_RANK")


# RECEIVER ENABLE

CALIBRATION_FRAMES = 9    # the bench halves the launch distance of a CHIRP_PERIOD write seven times
LONG_GAP = 30000          # cycles, longer than the process phase of a frame with two CLEAN passes
RECEIVER_SETTINGS = [("floor_min", 40), ("clean_iterations", 4)]


def receiver_scene(seed, lone_channel=3):
    """Targets in every channel, four more in one channel alone, noise in every fourth range bin."""
    rng = random.Random(seed)
    targets = []
    for r in rng.sample(range(2, 62), 10):
        targets.append(Target(r, rng.randrange(64), rng.choice([2000.0, 4000.0, 8000.0]), phase=rng.uniform(0, 6.28),
                              phase_step=rng.uniform(0, 6.28)))
    for r in rng.sample(range(2, 62), 4):
        targets.append(Target(r, rng.randrange(64), rng.choice([6000.0, 12000.0]), channels=(lone_channel,)))
    return Scene(targets=targets, noise=30, noise_bins=tuple(range(0, 64, 4)), seed=seed)


def channel_enable_frames():
    slow = workload_frames()[2]
    seed = 0x1D2C3B4A
    return [Frame(scene=slow.scene, writes=TIMING + [("code_seed", seed)] + slow.writes),
            Frame(scene=slow.scene, writes=[("code_seed", seed), ("channel_enable", 0x7)]),
            Frame(scene=receiver_scene(1100), writes=[("clean_mult", 0x80), ("channel_enable", 0xF)] + RECEIVER_SETTINGS,
                  stops={3: 2500}),
            Frame(scene=receiver_scene(1101, lone_channel=2), writes=[("channel_enable", 0xB)]),
            Frame(scene=receiver_scene(1102), aborted=True),
            Frame(scene=receiver_scene(1103), writes=TIMING + RECEIVER_SETTINGS, after_reset=True)]


def alone_detections(result, channel):
    """Detections that channel alone would have made had it been enabled."""
    config = dataclasses.replace(result["config"], channel_enable=sm.ALL_CHANNELS)
    words, _ = sm.process_frame(result["cells"], result["codes"], config, result["words"][-1] >> 16)
    return [w for w in detections_of(words) if fields(w)[2] == 1 << channel]


def channel_enable_checks(results):
    pair = results[:2]
    require(pair[0]["cells"] == pair[1]["cells"] and pair[0]["codes"] == pair[1]["codes"],
            "the two slow frames differ in their cells or codes")
    require(pair[1]["config"].channel_enable == 0x7, "the second slow frame does not leave out channel 3")
    require(any(fields(w)[2] & 8 for w in detections_of(pair[0]["words"])), "channel 3 adds nothing to the slow frame")
    require(results[2]["config"].channel_enable == 0x7, "frame 2: a write of 1 sets a cleared bit")
    require(alone_detections(results[2], 3), "frame 2 has no range bin that channel 3 alone fills")
    require(any(fields(w)[2] & 4 for w in detections_of(results[2]["words"])), "channel 2 adds nothing to frame 2")
    require(results[3]["config"].channel_enable == 0x3, "frame 3 does not leave out channels 2 and 3")
    require(alone_detections(results[3], 2), "frame 3 has no range bin that channel 2 alone fills")
    require(any(fields(w)[2] == 8 for w in detections_of(results[5]["words"])),
            "channel 3 alone gives no detection after the core reset")
    for index, result in enumerate(results):
        require(result["words"] is None or count_of(result["words"]) <= 255, f"frame {index} overflows")


def channel_snapshot_frames():
    quiet = Scene()
    settings = [("chirp_period", 80), ("frame_gap", LONG_GAP), ("channel_enable", 0x8), ("clean_iterations", 2),
                ("floor_min", 40)]
    frames = [Frame(scene=quiet, writes=[("chirp_period", 80), ("frame_gap", 200), ("channel_enable", 0x0)],
                    stops={c: 0 for c in range(sm.CHANNELS)})]
    frames += [Frame(scene=quiet) for _ in range(CALIBRATION_FRAMES - 1)]
    frames += [Frame(scene=receiver_scene(1200), writes=list(settings), after_reset=True,
                     stops={0: 1000, 1: 2000, 2: 3000}),
               Frame(scene=receiver_scene(1201), writes=[("frame_gap", 16)], late_writes=[("channel_enable", 0x0)]),
               Frame(scene=quiet, stops={3: 0}),
               Frame(scene=receiver_scene(1202), writes=list(settings), after_reset=True, stops={0: 0, 1: 0, 2: 0}),
               Frame(scene=quiet, writes=[("frame_gap", 16)], early_writes=[("channel_enable", 0x0)], stops={3: 0})]
    return frames


def channel_snapshot_checks(results):
    require(all(len(r["words"]) == 1 for r in results[:CALIBRATION_FRAMES]), "a calibration frame has detections")
    first, kept, none, before, cleared = results[CALIBRATION_FRAMES:]
    require(kept["config"].channel_enable == 0x8 and none["config"].channel_enable == 0x0,
            "the write in the cycle of the frame start is not held back one frame")
    require(cleared["config"].channel_enable == 0x0, "the write in the cycle before the frame start does not apply")
    require(len(none["words"]) == 1 and len(cleared["words"]) == 1, "a frame without receivers has detections")
    for result in (first, kept, before):
        masks = {fields(w)[2] for w in detections_of(result["words"])}
        require(masks == {8}, f"channel masks {sorted(masks)} where channel 3 is alone")
        require(differs(result, channel_enable=sm.ALL_CHANNELS), "the channels left out would add nothing")


RUNS = {
    "workload": (workload_frames, workload_checks),
    "regs": (regs_frames, None),
    "backpressure": (backpressure_frames, None),
    "overflow": (overflow_frames, overflow_checks),
    "tags": (tags_frames, tags_checks),
    "midframe": (midframe_frames, midframe_checks),
    "resets": (resets_frames, resets_checks),
    "single_target": (single_target_frames, single_target_checks),
    "review_cases": (review_frames, review_checks),
    "channel_enable": (channel_enable_frames, channel_enable_checks),
    "channel_snapshot": (channel_snapshot_frames, channel_snapshot_checks),
    "saturation": (saturation_frames, saturation_checks),
}


# OUTPUT

def write_cells(path, cells):
    lines = []
    expected = None
    for c in range(sm.CHANNELS):
        for n in range(sm.CHIRPS):
            for r in range(sm.RANGE_BINS):
                i, q = cells[c][n][r]
                word = ((i & 0xFFFF) << 16) | (q & 0xFFFF)
                if word == 0:
                    continue
                address = (c * sm.CHIRPS + n) * sm.RANGE_BINS + r
                if address != expected:
                    lines.append(f"@{address:x}")
                lines.append(f"{word:08x}")
                expected = address + 1
    path.write_text("\n".join(lines) + "\n")


def write_run(cases, name, frames, results):
    folder = cases / name
    folder.mkdir(parents=True)
    lines = [f"frames {len(frames)}"]
    for index, (frame, result) in enumerate(zip(frames, results)):
        lines.append(f"frame {index}")
        if frame.copies > 1:
            lines.append(f"copies {frame.copies}")
        for setting, value in frame.writes:
            lines.append(f"write {ADDRESS[setting]:02x} {value & 0xFFFFFFFF:08x}")
        for token, writes in (("early", frame.early_writes), ("late", frame.late_writes)):
            for setting, value in writes:
                lines.append(f"{token} {ADDRESS[setting]:02x} {value & 0xFFFFFFFF:08x}")
        for channel, cells in sorted(frame.stops.items()):
            lines.append(f"stop {channel} {cells}")
        if result["config"].channel_enable != sm.ALL_CHANNELS:
            lines.append(f"receivers {result['config'].channel_enable:x}")
        lines.append("codes " + " ".join(str(code) for code in result["codes"]))
        for channel, chirp, range_bin, i, q in frame.repeats:
            lines.append(f"repeat {channel} {chirp} {range_bin} {((i & 0xFFFF) << 16) | (q & 0xFFFF):08x}")
        if result["words"] is None:
            lines.append("aborted")
        else:
            lines.append(f"words {len(result['words'])}")
            lines.extend(f"{word:08x}" for word in result["words"])
        write_cells(folder / f"frame{index}.hex", result["cells"])
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")


README = """\
Test cases
==========

Every file in this folder is generated by ``tests/gen_cases.py`` from the reference model. Do not edit
them by hand. Run ``python3 tests/gen_cases.py`` from the repository root to rewrite them.

Each run of the testbench reads its own folder (``+test=NAME`` reads ``NAME/``).

``manifest.txt``
    ``frames N``, then per frame: ``frame F``, the register writes made before that frame starts
    (``write INDEX VALUE``, hexadecimal), the 64 transmit codes, any ``repeat CHANNEL CHIRP BIN WORD``
    lines for a cell that is sent again right behind itself with the tag (CHIRP, BIN) and the raw
    word {I, Q}, which the partition must discard, and ``words N`` with the expected ``det_data``
    words ending with the trailer, or ``aborted`` for a frame that a reset cuts short.

``frameF.hex``
    Raw input cells of frame F for ``$readmemh``, one 32-bit word {I, Q} per cell at index
    (channel x 64 + chirp) x 64 + range bin. Cells that are zero are left out.

Frames of the receiver-enable runs may also hold ``stop CHANNEL CELLS``, after which the front end of
CHANNEL sends nothing more until a core reset, and ``early INDEX VALUE`` or ``late INDEX VALUE`` for a
write that the bench lands in the core cycle before the frame's start or in the cycle of the start. A late
write applies from the next frame. ``receivers MASK`` (hexadecimal) gives the frame's CHANNEL_ENABLE
snapshot where it is not 0xF.

``copies N`` makes the bench run a frame N times in a row, each time with its writes and cells. Only the
frame number in the trailer changes from one copy to the next.
"""


def generate(cases):
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    (cases / "README.rst").write_text(README)
    total = 0
    for name, (build, checks) in RUNS.items():
        frames = build()
        results = run_frames(frames)
        if checks:
            checks(results)
        write_run(cases, name, frames, results)
        size = sum(p.stat().st_size for p in (cases / name).iterdir())
        total += size
        summary = ", ".join("aborted" if r["words"] is None else f"{count_of(r['words'])} detections"
                            for r in results)
        print(f"{name}: {len(frames)} frames ({summary}), {size // 1024} KiB")
    print(f"total {total // 1024} KiB")


def relative_files(folder):
    return {p.relative_to(folder) for p in folder.rglob("*") if p.is_file()}


def check():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch) / "cases"
        generate(fresh)
        committed = relative_files(CASES) if CASES.exists() else set()
        expected = relative_files(fresh)
        problems = [("missing", path) for path in sorted(expected - committed)]
        problems += [("not generated", path) for path in sorted(committed - expected)]
        problems += [("differs", path) for path in sorted(expected & committed)
                     if not filecmp.cmp(fresh / path, CASES / path, shallow=False)]
    for kind, path in problems:
        print(f"{kind}: {CASES.relative_to(ROOT) / path}")
    if problems:
        print(f"{len(problems)} case files do not match the generator, run python3 tests/gen_cases.py")
        return 1
    print("case files match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if tests/cases differs")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
