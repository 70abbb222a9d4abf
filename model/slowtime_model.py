"""Bit-exact reference model of the slow-time processor (slowtime with four rx_channel partitions).

Typical use from the repository root:

    from model import slowtime_model as sm

    config = sm.Config(det_threshold=0x80)                  # register values, reset values elsewhere
    codes = sm.codes_for_frames(config.code_seed, 1)[0]     # codes of the first frame after a load
    target = sm.Target(range_bin=20, doppler=10, amplitude=16000.0)
    cells = sm.synthesize_frame([target], codes, noise=32, seed=1)
    words, records = sm.process_frame(cells, codes, config, frame_number=0)

cells[c][n][r] is the (I, Q) cell of channel c, chirp n and range bin r as the front end delivers it,
so it already carries the transmit code of chirp n.  words holds the det_data words in the order the
DMA streams them, the trailer last.  records[c] holds the PeakRecord tuples of channel c in the order
its peak interface sends them.

process_frames() runs a sequence of frames with the code generator running on from frame to frame.
RegisterFile holds the configuration registers as the host writes them, and its snapshot() is the
Config of the frame that starts.  It also holds ID and DROPPED, which a read clears.
process_channel() and detect_frame() return the intermediate values (store contents, shifts, floors,
CLEAN passes, dropped count) for unit-level comparison.
"""

import dataclasses
import math
import random
from collections import namedtuple
from dataclasses import dataclass

POINTS = 64
CHIRPS = 64
RANGE_BINS = 64
CHANNELS = 4
RECORD_LIMIT = 255
SUM_LIMIT = (1 << 18) - 1
ALL_CHANNELS = (1 << CHANNELS) - 1
ID_VALUE = 0x534C5434
DROPPED_LIMIT = 0xFFFF

PeakRecord = namedtuple("PeakRecord", "end range_bin doppler mag floor")
Target = namedtuple("Target", "range_bin doppler amplitude phase channels",
                    defaults=(0.0, (0, 1, 2, 3)))


# CONFIGURATION

@dataclass
class Config:
    """Register values as written by the host; fields are masked and clamped where they are used."""
    enable: int = 0
    chirp_period: int = 2500
    frame_gap: int = 75000
    code_seed: int = 1
    floor_rank: int = 48
    floor_min: int = 1
    clean_mult: int = 0x80
    clean_iterations: int = 16
    det_threshold: int = 0x0080
    channel_enable: int = ALL_CHANNELS

    @classmethod
    def of(cls, value):
        if value is None:
            return cls()
        if isinstance(value, cls):
            return value
        return cls(**value)

    def rank(self):
        return min(max(self.floor_rank & 0x7F, 1), 64)

    def minimum(self):
        return max(self.floor_min & 0x1FFFF, 1)

    def multiplier(self):
        return self.clean_mult & 0xFF

    def iterations(self):
        return min(max(self.clean_iterations & 0x1F, 1), 16)

    def threshold(self):
        return self.det_threshold & 0xFFFF

    def seed(self):
        return (self.code_seed & 0xFFFFFFFF) or 1

    def enabled(self, channel):
        return bool((self.channel_enable >> channel) & 1)

    def write(self, name, value):
        """A host write: CHANNEL_ENABLE can only clear bits, every other register stores the value."""
        if name == "channel_enable":
            value &= self.channel_enable & ALL_CHANNELS
        setattr(self, name, value)


# REGISTER FILE

REGISTER_FIELDS = {
    0x01: ("enable", 0x1),
    0x02: ("chirp_period", 0xFFFF),
    0x03: ("frame_gap", 0xFFFFFF),
    0x04: ("code_seed", 0xFFFFFFFF),
    0x05: ("floor_rank", 0x7F),
    0x06: ("floor_min", 0x1FFFF),
    0x07: ("clean_mult", 0xFF),
    0x08: ("clean_iterations", 0x1F),
    0x09: ("det_threshold", 0xFFFF),
    0x0A: ("channel_enable", ALL_CHANNELS),
}


class RegisterFile:
    """Configuration registers, ID and DROPPED as the host reads and writes them; STATUS, FRAME_COUNT and
    TAG_ERRORS are not modelled.

    DROPPED counts the detections dropped for a full record buffer and saturates at 0xFFFF.  Every read
    returns the count and clears it, and a drop in the cycle of the read is counted after the clear, which
    is read() followed by drop() here.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.config = Config()
        self.dropped = 0

    def drop(self, count=1):
        self.dropped = min(self.dropped + count, DROPPED_LIMIT)

    def write(self, address, value):
        if address in REGISTER_FIELDS:
            name, mask = REGISTER_FIELDS[address]
            self.config.write(name, value & mask)

    def read(self, address):
        if address == 0x00:
            return ID_VALUE
        if address == 0x13:
            value = self.dropped
            self.dropped = 0
            return value
        if address in REGISTER_FIELDS:
            name, mask = REGISTER_FIELDS[address]
            return getattr(self.config, name) & mask
        return 0

    def snapshot(self):
        """The copy that the sequencer takes at a frame start; later writes do not reach it."""
        return dataclasses.replace(self.config)


# ARITHMETIC HELPERS

def sat16(value):
    return max(-32768, min(32767, value))


def negate(value):
    return sat16(-value)


def round_half_up(value):
    # Snap values within rounding noise of a half so that cos() error never flips a tie.
    doubled = round(value * 2)
    if abs(value * 2 - doubled) < 1e-6:
        value = doubled / 2
    return math.floor(value + 0.5)


def digitrev4(position):
    return ((position & 3) << 4) | (position & 12) | ((position >> 4) & 3)


DIGITREV = [digitrev4(p) for p in range(POINTS)]


# ROM CONTENTS

def window_weight(n):
    n = min(n % POINTS, POINTS - n % POINTS)
    return round_half_up(32767 * (0.5 - 0.5 * math.cos(2 * math.pi * n / POINTS)))


def twiddle(exponent):
    angle = 2 * math.pi * (exponent % POINTS) / POINTS
    return (round_half_up(16384 * math.cos(angle)), round_half_up(-16384 * math.sin(angle)))


def kernel_from_window(weights):
    dc = sum(weights)
    result = []
    for d in range(POINTS):
        real = sum(weights[n] * math.cos(2 * math.pi * n * d / POINTS) for n in range(POINTS))
        result.append(round_half_up(16384 * real / dc))
    return result


WINDOW = [window_weight(n) for n in range(POINTS)]
TWIDDLE = [twiddle(e) for e in range(POINTS)]
KERNEL = kernel_from_window(WINDOW)


# INGRESS

def decode(cell, code):
    i, q = cell
    code &= 3
    if code == 0:
        return (i, q)
    if code == 1:
        return (q, negate(i))
    if code == 2:
        return (negate(i), negate(q))
    return (negate(q), i)


def encode(cell, code):
    i, q = cell
    code &= 3
    if code == 0:
        return (i, q)
    if code == 1:
        return (negate(q), i)
    if code == 2:
        return (negate(i), negate(q))
    return (q, negate(i))


def apply_window(value, chirp):
    return (value * WINDOW[chirp] + (1 << 14)) >> 15


def ingress_cell(cell, code, chirp):
    i, q = decode(cell, code)
    return (apply_window(i, chirp), apply_window(q, chirp))


def peak_component(values):
    return max(max(abs(i), abs(q)) for i, q in values)


def shift_of(big):
    return 2 if big else 1


# DOPPLER FFT

def butterfly(x0, x1, x2, x3):
    a = (x0[0] + x2[0], x0[1] + x2[1])
    b = (x0[0] - x2[0], x0[1] - x2[1])
    c = (x1[0] + x3[0], x1[1] + x3[1])
    d = (x1[0] - x3[0], x1[1] - x3[1])
    y0 = (a[0] + c[0], a[1] + c[1])
    y2 = (a[0] - c[0], a[1] - c[1])
    y1 = (b[0] + d[1], b[1] - d[0])
    y3 = (b[0] - d[1], b[1] + d[0])
    return (y0, y1, y2, y3)


def rotate(value, exponent, shift):
    wr, wi = TWIDDLE[exponent % POINTS]
    real = value[0] * wr - value[1] * wi
    imag = value[0] * wi + value[1] * wr
    bias = 1 << (13 + shift)
    return (sat16((real + bias) >> (14 + shift)), sat16((imag + bias) >> (14 + shift)))


def fft_pass(values, stride, shift):
    result = list(values)
    for base in range(0, POINTS, 4 * stride):
        for j in range(stride):
            inputs = [values[base + j + stride * m] for m in range(4)]
            outputs = butterfly(*inputs)
            for k in range(4):
                exponent = j * k * (16 // stride)
                result[base + j + stride * k] = rotate(outputs[k], exponent, shift)
    return result


def doppler_fft(values, big):
    """Three in-place passes over one range bin in position order; returns (passes, shifts)."""
    passes = []
    shifts = []
    current = list(values)
    for stride in (16, 4, 1):
        shift = shift_of(big)
        current = fft_pass(current, stride, shift)
        passes.append(current)
        shifts.append(shift)
        big = peak_component(current) >= 8192
    return passes, shifts


# FLOOR AND CLEAN

def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    return max(a, b) + ((3 * min(a, b)) >> 3)


def noise_floor(magnitudes, rank, floor_min):
    kth = sorted(magnitudes)[rank - 1]
    return max(kth, floor_min)


def qualifies(mag, floor, multiplier):
    return 16 * mag > multiplier * floor


def search_peak(values, floor, multiplier):
    """Position of the strongest qualifying cell, ties to the lower Doppler bin, or None."""
    best = None
    best_mag = -1
    best_bin = POINTS
    for position, value in enumerate(values):
        mag = magnitude(value)
        if not qualifies(mag, floor, multiplier):
            continue
        doppler = DIGITREV[position]
        if mag > best_mag or (mag == best_mag and doppler < best_bin):
            best = position
            best_mag = mag
            best_bin = doppler
    return best


def subtract_peak(values, peak_position):
    amplitude = values[peak_position]
    peak_bin = DIGITREV[peak_position]
    result = []
    for position, value in enumerate(values):
        weight = KERNEL[(DIGITREV[position] - peak_bin) % POINTS]
        t_i = (amplitude[0] * weight + (1 << 13)) >> 14
        t_q = (amplitude[1] * weight + (1 << 13)) >> 14
        result.append((sat16(value[0] - t_i), sat16(value[1] - t_q)))
    return result


def clean_range_bin(values, floor, multiplier, iterations):
    """CLEAN of one range bin in position order; returns (peaks as (doppler, mag), arrays written by each pass)."""
    peaks = []
    written = []
    position = search_peak(values, floor, multiplier)
    while position is not None:
        peaks.append((DIGITREV[position], magnitude(values[position])))
        if len(peaks) >= iterations:
            break
        values = subtract_peak(values, position)
        written.append(values)
        position = search_peak(values, floor, multiplier)
    return peaks, written


# PARTITION

def process_channel(raw_cells, codes, config):
    """One partition for one frame.  raw_cells[n][r] = (I, Q).  Returns (records, per range bin trace)."""
    config = Config.of(config)
    rank = config.rank()
    floor_min = config.minimum()
    multiplier = config.multiplier()
    iterations = config.iterations()

    records = []
    trace = []
    for r in range(RANGE_BINS):
        stored = [ingress_cell(raw_cells[n][r], codes[n], n) for n in range(CHIRPS)]
        big = peak_component(stored) >= 8192
        passes, shifts = doppler_fft(stored, big)
        spectrum = passes[-1]
        floor = noise_floor([magnitude(v) for v in spectrum], rank, floor_min)
        peaks, written = clean_range_bin(spectrum, floor, multiplier, iterations)

        for doppler, mag in peaks:
            records.append(PeakRecord(0, r, doppler, mag, floor))
        records.append(PeakRecord(1, r, 0, 0, floor))
        trace.append({"range_bin": r, "stored": stored, "big": big, "passes": passes, "shifts": shifts,
                      "floor": floor, "peaks": peaks, "clean_passes": written})
    return records, trace


# COMBINER AND DETECTOR

def ratio_of(mag, floor):
    return min((mag << 4) // floor, 65535)


def add_ratio(total, ratio):
    return min(total + ratio, SUM_LIMIT)


def amplitude_of(total):
    return min(total >> 2, 65535)


def combine_range_bin(records_by_channel, range_bin, enabled=ALL_CHANNELS):
    """Sums and masks of one range bin.  A channel whose bit of enabled is 0 counts as done and its
    records are dropped, so it may have sent none (records None)."""
    sums = [0] * POINTS
    masks = [0] * POINTS
    for channel, records in enumerate(records_by_channel):
        if not (enabled >> channel) & 1:
            continue
        for record in records:
            if record.end or record.range_bin != range_bin:
                continue
            sums[record.doppler] = add_ratio(sums[record.doppler], ratio_of(record.mag, record.floor))
            masks[record.doppler] |= 1 << channel
    return sums, masks


def detection_word(range_bin, doppler, mask, amplitude):
    return ((range_bin & 63) << 26) | ((doppler & 63) << 20) | ((mask & 15) << 16) | (amplitude & 0xFFFF)


def trailer_word(frame_number, count):
    overflow = 1 if count > RECORD_LIMIT else 0
    return ((frame_number & 0xFFFF) << 16) | (overflow << 15) | (count & 0x7FFF)


def detect_frame(records_by_channel, config, frame_number):
    """Combiner, detector and record buffer.  Returns (words with trailer, all detections, dropped count)."""
    config = Config.of(config)
    limit = config.threshold() << 2
    detections = []
    for r in range(RANGE_BINS):
        sums, masks = combine_range_bin(records_by_channel, r, config.channel_enable & ALL_CHANNELS)
        for k in range(POINTS):
            if masks[k] and sums[k] >= limit:
                detections.append(detection_word(r, k, masks[k], amplitude_of(sums[k])))
    words = detections[:RECORD_LIMIT] + [trailer_word(frame_number, len(detections))]
    dropped = max(len(detections) - RECORD_LIMIT, 0)
    return words, detections, dropped


def process_frame(raw_cells_per_channel, codes, config, frame_number):
    """One frame of all four channels; returns (det_data words ending with the trailer, records per channel).
    The cells of a channel that the snapshot leaves out may be None, and its records are then None."""
    config = Config.of(config)
    records = []
    for c in range(CHANNELS):
        if raw_cells_per_channel[c] is None and not config.enabled(c):
            records.append(None)
        else:
            records.append(process_channel(raw_cells_per_channel[c], codes, config)[0])
    words, _, _ = detect_frame(records, config, frame_number)
    return words, records


# CODE GENERATOR

class CodeGenerator:
    """32-bit Fibonacci LFSR, two steps per chirp, loaded only when the sequencer says so."""

    def __init__(self, seed=1):
        self.load(seed)

    def load(self, seed):
        self.state = (seed & 0xFFFFFFFF) or 1

    def step(self):
        s = self.state
        feedback = ((s >> 31) ^ (s >> 21) ^ (s >> 1) ^ s) & 1
        self.state = ((s << 1) & 0xFFFFFFFF) | feedback
        return feedback

    def chirp_code(self):
        first = self.step()
        second = self.step()
        return (first << 1) | second

    def frame_codes(self):
        return [self.chirp_code() for _ in range(CHIRPS)]


def configs_for(configs, count):
    if isinstance(configs, (list, tuple)):
        return [Config.of(c) for c in configs]
    return [Config.of(configs)] * count


def codes_for_frames(configs, count, reload_frames=()):
    """Codes of count frames.  The LFSR loads before frame 0 and before every frame in reload_frames
    (a CODE_SEED write ahead of that frame's start); configs is a seed, a Config or a list of Configs."""
    if isinstance(configs, int):
        configs = Config(code_seed=configs)
    configs = configs_for(configs, count)
    generator = CodeGenerator()
    result = []
    for index in range(count):
        if index == 0 or index in reload_frames:
            generator.load(configs[index].code_seed)
        result.append(generator.frame_codes())
    return result


def process_frames(raw_frames, configs, reload_frames=(), first_frame_number=0):
    """Frames in sequence after a reset; returns a list of (words, records, codes), one per frame."""
    configs = configs_for(configs, len(raw_frames))
    codes = codes_for_frames(configs, len(raw_frames), reload_frames)
    results = []
    for index, raw in enumerate(raw_frames):
        frame_number = (first_frame_number + index) & 0xFFFF
        words, records = process_frame(raw, codes[index], configs[index], frame_number)
        results.append((words, records, codes[index]))
    return results


# SCENE SYNTHESIS

def synthesize_frame(targets, codes, noise=0, seed=0, channels=CHANNELS):
    """Raw cells[c][n][r] for point targets plus uniform integer noise in [-noise, noise], encoded with codes."""
    generator = random.Random(seed)
    frame = []
    for c in range(channels):
        cells = []
        for n in range(CHIRPS):
            row = []
            for r in range(RANGE_BINS):
                real = 0.0
                imag = 0.0
                for target in targets:
                    if target.range_bin != r or c not in target.channels:
                        continue
                    angle = 2 * math.pi * target.doppler * n / CHIRPS + target.phase
                    real += target.amplitude * math.cos(angle)
                    imag += target.amplitude * math.sin(angle)
                if noise:
                    real += generator.randint(-noise, noise)
                    imag += generator.randint(-noise, noise)
                cell = (sat16(math.floor(real + 0.5)), sat16(math.floor(imag + 0.5)))
                row.append(encode(cell, codes[n]))
            cells.append(row)
        frame.append(cells)
    return frame

