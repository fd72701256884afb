#!/usr/bin/env python3
"""Test vectors for the testbench, written to tests/cases/NAME."""
import math
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

from cpe_model import (CLEAR, LANES_DEFAULT, READ_BANK, READ_REG, RESELECT, SET_FLOOR, SET_STEP,
                       SET_THRESH, THRESHOLD_RESET, TWC, TWS, Cardigan, idft, input_line, magnitude2,
                       output_line, profile, rnd, sat)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
POSITIONS = 8 // LANES_DEFAULT


# beats

def estimates(user, port, occasion, samples, last_at=64):
    beats = []
    for n, (r, i) in enumerate(samples):
        user_field = user | port << 3 | (occasion & 0xFF) << 5
        beats.append((int(n + 1 == last_at), user_field, (i & 0xFFFF) << 16 | (r & 0xFFFF)))
    return beats


def packet(opcode, value=0, user=0, port=0, last=0):
    return (last, 1 << 13 | user | port << 3, opcode << 28 | value)


def read_reg(address):
    return packet(READ_REG, address)


def read_bank(bank, address):
    return packet(READ_BANK, bank << 8 | address)


def interleave(block, packets):
    """Insert packets into a block's beats, as (position, beat) pairs."""
    beats = list(block)
    for position, beat in sorted(packets, key=lambda item: -item[0]):
        beats.insert(position, beat)
    return beats


# channels

def samples_from_profile(targets, rng=None, noise=0.0):
    """Q1.15 inputs whose profile holds the given samples (bin -> complex, profile units).

    Each profile unit is 1024 transform units, so input rounding and transform
    rounding leave integer targets exact.
    """
    n = np.arange(64)
    x = np.zeros(64, complex)
    for k, b in targets.items():
        x += 16 * b * np.exp(-2j * np.pi * n * k / 64)
    if noise:
        x += rng.normal(scale=noise, size=64) + 1j * rng.normal(scale=noise, size=64)
    re = np.clip(np.round(x.real), -32768, 32767).astype(int)
    im = np.clip(np.round(x.imag), -32768, 32767).astype(int)
    return [(int(r), int(i)) for r, i in zip(re, im)]


def exact_samples(targets):
    samples = samples_from_profile(targets)
    want = [(0, 0)] * 64
    for k, b in targets.items():
        want[k] = (int(b.real), int(b.imag))
    assert profile(idft(samples)) == want, "profile target not exact"
    return samples


def fits(targets):
    """True when exact_samples can reach the targets within the input range."""
    try:
        exact_samples(targets)
    except AssertionError:
        return False
    return True


def bins_above(samples, threshold):
    power = [magnitude2(b) for b in profile(idft(samples))]
    return sum(p << 16 >= threshold * max(power) for p in power)


class Channel:
    """Delay taps with slow Doppler rotation and fading."""

    def __init__(self, rng, taps, delay_span=40, amplitude=(60.0, 150.0)):
        self.delays = np.sort(rng.choice(delay_span, size=taps, replace=False))
        self.amplitudes = np.sort(rng.uniform(*amplitude, size=taps))[::-1]
        self.phases = rng.uniform(0, 2 * np.pi, size=taps)
        self.doppler = rng.uniform(-0.04, 0.04, size=taps)
        self.fade_rate = rng.uniform(0.02, 0.08, size=taps)
        self.fade_phase = rng.uniform(0, 2 * np.pi, size=taps)

    def targets(self, occasion):
        fade = 1 + 0.15 * np.sin(2 * np.pi * self.fade_rate * occasion + self.fade_phase)
        gains = self.amplitudes * fade * np.exp(1j * (self.phases + 2 * np.pi * self.doppler * occasion))
        return dict(zip(self.delays.tolist(), gains))

    def samples(self, rng, occasion, noise=40.0):
        return samples_from_profile(self.targets(occasion), rng, noise)


# case checks

class Expect:
    """Output count and saturation points that a case must reach."""

    def __init__(self, outputs=None, saturations=()):
        self.outputs = outputs
        self.wanted = set(saturations)
        self.seen = set()

    def __call__(self, block, number, h, inner, outputs):
        if any(rnd(v, 14) != y for v, y in zip(inner["acc"], inner["y"])):
            self.seen.add("prediction")
        if any(hc - yc != ec for hc, yc, ec in zip(h, inner["y"], inner["e"])):
            self.seen.add("error")
        if any(abs(v) >= 131071 for v in inner["g"]):
            self.seen.add("update operand")
        for position, pair in enumerate(inner["weight_sums"]):
            for part, v in zip(("real", "imaginary"), pair):
                if sat(v, 16) != v:
                    self.seen.add("weights")
                    sign = "positive" if v > 0 else "negative"
                    self.seen.add(f"lane {position // POSITIONS} {part} {sign} weight")
        if any(sat(rnd(v, 10), 16) != rnd(v, 10) for pair in inner["forecast_acc"] for v in pair):
            self.seen.add("forecast")
        if any(sat(rnd(v, 14), 12) != rnd(v, 14) for pair in inner["forecast_acc"] for v in pair):
            self.seen.add("feedback")
        if inner["q"] == 65535:
            self.seen.add("innovation power")

    def verify(self, name, output):
        missing = self.wanted - self.seen
        assert not missing, f"{name}: no saturation of {sorted(missing)}"
        assert self.outputs is None or len(output) == self.outputs, f"{name}: {len(output)} output beats"


# weight ramps

RAMP_BINS = [3, 11, 19, 27, 35, 43, 51, 59]


def ramp(position, factor, start, first=30, steps=5):
    """A sample every position + 1 occasions, growing by factor up to the 12-bit rails.

    The stream's weight at that position follows factor, so a factor beyond
    two drives it into saturation. The 18-bit update operand caps each update
    at 32 weight LSBs per sample unit, so the samples ahead of the last one
    must add up to about 1024.
    """
    samples = {}
    z = complex(first)
    for m in range(steps):
        samples[start + m * (position + 1)] = complex(round(z.real), round(z.imag))
        z *= factor
        z *= min(1.0, 2047 / max(abs(z.real), abs(z.imag)))
    return samples


def weight_ramps(user, port, first_occasion, ramps):
    """Blocks of one (user, port) with a ramp per tap, each started as soon as the input range allows."""
    occasions = {}
    for (position, factor), k in zip(ramps, RAMP_BINS):
        start = 0
        while not all(fits({**occasions.get(n, {}), k: z}) for n, z in ramp(position, factor, start).items()):
            start += 1
        for n, z in ramp(position, factor, start).items():
            occasions.setdefault(n, {})[k] = z

    # the first block selects every ramp's bin as a tap
    beats = estimates(user, port, first_occasion, exact_samples({k: 100 for k in RAMP_BINS}))
    for n in range(max(occasions) + 1):
        beats += estimates(user, port, first_occasion + 1 + n, exact_samples(occasions.get(n, {})))
    return beats


# rounding ties of the transform's general multiplier

def tie_impulse(position, multiplier, imaginary, level, fraction):
    """An impulse at input `position` whose stage-3 product for bin `multiplier` ends in `fraction`.

    An impulse at n below 8 reaches stage 3 unchanged, is rotated there by
    W^(n k) for bin k below 8, and leaves stages 4 to 6 unchanged in bin k.
    The product of the chosen part is level - 1 (in units of 2^14) plus
    fraction, where level is an odd multiple of 512. A fraction of 8192 is a
    tie that rounds to level, and 8191 rounds to level - 1, so the bin's
    profile sample sits on its own rounding step: one unit of error in the
    product shows in the sample.
    """
    c, s = TWC[position * multiplier % 64], TWS[position * multiplier % 64]
    sign = 1 if level > 0 else -1
    product = sign * ((abs(level) - 1) * 16384 + fraction)

    # real part r c - i s with i free, imaginary part r s + i c with r free;
    # the free component is the solution of its congruence nearest a plain rotation
    divisor = math.gcd(c, s)
    assert product % divisor == 0, f"no impulse for bin {multiplier} at position {position}"
    modulus = abs(c) // divisor
    residue = (product // divisor) * pow((s if imaginary else -s) // divisor, -1, modulus) % modulus
    centre = round(level * s / 16384) * (1 if imaginary else -1)
    free = centre + (residue - centre) % modulus
    if free - centre > modulus // 2:
        free -= modulus
    numerator = product - free * s if imaginary else product + free * s
    x = (free, numerator // c) if imaginary else (numerator // c, free)
    assert (x[0] * s + x[1] * c if imaginary else x[0] * c - x[1] * s) == product

    samples = [(0, 0)] * 64
    samples[position] = x
    rounded = sign * (abs(level) - (fraction != 8192))
    assert profile(idft(samples))[multiplier][int(imaginary)] == rnd(rounded, 10)
    return samples


def rounding_ties(user, port, first_occasion):
    """Impulse blocks with stage-3 products at and just below a rounding tie, each read back."""
    # the first block has all bins equal, so bins 0 to 7 become taps 0 to 7
    beats = estimates(user, port, first_occasion, [(4096, 0)] + [(0, 0)] * 63)
    occasion = first_occasion + 1
    choices = [(1, 1), (1, 2), (1, 7), (2, 6), (3, 3), (3, 6), (5, 7), (6, 6)]
    for position, multiplier in choices:
        for imaginary in (False, True):
            for fraction in (8192, 8191):
                sign = 1 if occasion % 2 else -1
                level = sign * (1024 * (3 + occasion % 17) + 512)
                samples = tie_impulse(position, multiplier, imaginary, level, fraction)
                beats += estimates(user, port, occasion, samples)
                beats += [read_bank(0, user << 5 | port << 3 | multiplier)]
                occasion += 1
    return beats


# cases

def case_workload():
    rng = np.random.default_rng(1001)
    channels = {(u, p): Channel(rng, int(rng.integers(10, 13))) for u in range(8) for p in range(4)}
    beats = []
    for occasion in range(8):
        for (user, port), channel in channels.items():
            samples = channel.samples(rng, occasion)
            assert bins_above(samples, THRESHOLD_RESET) >= 8
            beats += estimates(user, port, occasion, samples)
    beats += [read_reg(4), read_reg(5), read_bank(6, 0x00), read_bank(1, 0xFF)]
    return beats, "8 occasions of 32 blocks, all 256 streams active, then four readbacks", \
        Expect(outputs=256 * 8 * 2 + 4)


def case_config():
    rng = np.random.default_rng(1002)
    pairs = [(0, 0), (0, 1), (4, 2), (7, 3)]
    channels = {pair: Channel(rng, 10) for pair in pairs}
    moved = {pair: Channel(rng, 9, delay_span=60) for pair in pairs}

    def setting():
        choice = rng.integers(0, 3)
        if choice == 0:
            return packet(SET_STEP, int(rng.choice([0x0100, 0x0800, 0x2000, 0x8000, 0xFFFF])))
        if choice == 1:
            return packet(SET_THRESH, int(rng.integers(0, 0x3000)))
        return packet(SET_FLOOR, int(rng.choice([0, 0x400, 0x20000, 0xFFFFFF])))

    def reselect():
        if rng.integers(0, 3) == 0:
            return packet(RESELECT, 1)
        user, port = pairs[rng.integers(0, len(pairs))]
        return packet(RESELECT, 0, user, port)

    def any_packet():
        choice = rng.integers(0, 5)
        if choice < 3:
            return setting()
        if choice == 3:
            return reselect()
        return packet(int(rng.choice([0x0, 0x8, 0xF])), int(rng.integers(0, 1 << 28)))

    # Words 0 and 15 of every bank, read before any block. They belong to
    # (0, 0) and (0, 1), which the blocks below write, so a run that plays the
    # case again after a reset reads them back through the reset sweep.
    beats = [read_bank(bank, word) for bank in range(8) for word in (0, 15)]
    for occasion in range(3):
        for pair in pairs:
            channel = moved[pair] if occasion == 2 and pair[1] % 2 else channels[pair]
            block = estimates(*pair, occasion, channel.samples(rng, occasion))
            inside = [(int(rng.integers(1, 64)), any_packet()) for _ in range(2)]
            inside.append((int(rng.integers(1, 64)), read_reg(int(rng.integers(1, 4)))))
            beats += interleave(block, inside)

            # between blocks, sometimes two steps where the later one stands
            beats += [setting(), reselect()] + [any_packet() for _ in range(int(rng.integers(0, 3)))]
            if rng.integers(0, 3) == 0:
                beats += [packet(SET_STEP, 0x0400 + 0x100 * occasion), packet(SET_STEP, 0x0900 + 0x40 * occasion)]
            beats += [read_reg(1), read_reg(2), read_reg(3)]
    beats += [read_bank(6, pair[0] << 5 | pair[1] << 3 | tap) for pair in pairs for tap in (0, 7)]
    return beats, "readbacks of words 0 and 15 of every bank ahead of the first block, settings and " \
                  "reselect packets between and inside every block, unknown opcodes", None


def case_clear_readback():
    rng = np.random.default_rng(1003)
    pairs = [(2, 0), (2, 1), (5, 0)]
    channels = {pair: Channel(rng, 9) for pair in pairs}

    def block(pair, occasion):
        return estimates(*pair, occasion, channels[pair].samples(rng, occasion))

    def stream(user, port, tap):
        return user << 5 | port << 3 | tap

    beats = []
    for occasion in range(2):
        for pair in pairs:
            beats += block(pair, occasion)

    # clear and readbacks aimed at the block in flight
    beats += interleave(block((2, 1), 2), [(5, read_bank(1, stream(2, 1, 0))),
                                           (10, packet(CLEAR, 0, user=2)),
                                           (20, read_bank(1, stream(2, 1, 0))),
                                           (30, read_bank(3, stream(2, 1, 3)))])
    beats += [read_bank(1, stream(2, 1, 0)), read_bank(0, stream(2, 1, 0))]
    beats += block((2, 0), 2)
    beats += [read_bank(1, stream(2, 0, 0)), read_bank(1, stream(2, 1, 0))]
    beats += block((2, 1), 3)

    # clear then weight readback with no block between
    beats += [packet(CLEAR, 0, user=5), read_bank(1, stream(5, 0, 0)), read_bank(7, stream(5, 0, 7))]
    beats += [read_bank(0, stream(5, 0, 0))]
    beats += block((5, 0), 2)
    beats += [read_bank(1, stream(5, 0, 0))]

    # clear of all users, a clear of an idle user, then every bank and register,
    # REVISION at address 6 among them
    beats += block((2, 0), 3)
    beats += [packet(CLEAR, 1, user=0), packet(CLEAR, 0, user=6)]
    beats += [read_bank(bank, stream(2, 0, 5)) for bank in range(16)]
    beats += block((2, 0), 4)
    beats += [read_bank(bank, stream(2, 0, 5)) for bank in range(16)]
    beats += [read_reg(address) for address in range(16)]
    return beats, "clears and readbacks aimed at streams in flight, every bank and register " \
                  "(REVISION among them)", None


# a stream sequence whose prediction and then error saturate at slot 13
SWING = [(330, 168), (365, -116), (-341, 354), (-304, -186), (-98, 182), (-234, 255), (247, -284),
         (-332, -2010), (953, 1776), (776, 1890), (1564, 1317), (2026, 99), (-1412, -1481),
         (2047, 0), (-1243, 691)]

# growth by three per occasion pushes the first weight past 2.0 at slot 7
RAMP = [1, 3, 9, 27, 81, 243, 729, 2047]


def case_extremes():
    rng = np.random.default_rng(1004)
    full = [(32767, 32767)] * 64
    negative = [(-32768, -32768)] * 64
    assert rnd(idft(full)[0][0], 10) == 2048, "bin 0 does not saturate"
    beats = [packet(SET_STEP, 0xFFFF), packet(SET_FLOOR, 0), packet(SET_THRESH, 0)]

    # full-scale constant blocks saturate bin 0
    for occasion in range(4):
        beats += estimates(0, 0, occasion, full if occasion % 2 == 0 else negative)

    # full-scale random signs, then a quiet block under the large weights
    for occasion in range(4):
        if occasion == 2:
            samples = [(int(v), int(w)) for v, w in rng.integers(-64, 64, size=(64, 2))]
        else:
            signs = rng.integers(0, 2, size=(64, 2))
            samples = [(32767 if a else -32768, 32767 if b else -32768) for a, b in signs]
        beats += estimates(3, 2, occasion, samples)

    # one tap each at the largest threshold, driven into saturation
    beats += [packet(SET_THRESH, 0xFFFF)]
    for occasion, (r, i) in enumerate(SWING):
        beats += estimates(6, 1, occasion, exact_samples({9: complex(r, i)}))
        if occasion < len(RAMP):
            beats += estimates(5, 3, occasion, exact_samples({40: RAMP[occasion]}))
    beats += [packet(SET_FLOOR, 0xFFFFFF)]
    beats += estimates(6, 1, len(SWING), exact_samples({9: -1500 + 200j}))
    beats += [read_bank(bank, 0) for bank in range(8)]
    beats += [read_bank(bank, 5 << 5 | 3 << 3) for bank in range(8)]

    # ramps drive the weights of every lane into both rails, in both parts
    beats += [packet(SET_STEP, 0xFFFF), packet(SET_FLOOR, 0), packet(SET_THRESH, 0)]
    lanes = range(LANES_DEFAULT)
    beats += weight_ramps(7, 0, 0, [(POSITIONS * lane, factor) for lane in lanes for factor in (2.9, -2.9)])
    beats += weight_ramps(7, 1, 0, [(POSITIONS * lane, factor) for lane in lanes for factor in (2.9j, -2.9j)])
    beats += [read_bank(2 * (tap // 2) + 1, 7 << 5 | port << 3 | tap) for port in (0, 1) for tap in range(8)]

    # stage-3 products of the transform on and just below rounding ties
    beats += rounding_ties(2, 0, 0)

    wanted = ["prediction", "error", "update operand", "weights", "forecast", "feedback", "innovation power"]
    wanted += [f"lane {lane} {part} {sign} weight" for lane in lanes for part in ("real", "imaginary")
               for sign in ("positive", "negative")]
    return beats, "full-scale inputs, saturation of profile, prediction, error, update operand, " \
                  "weights of every lane and forecasts, zero floor, step 0xFFFF, rounding ties of the " \
                  "transform's general multiplier", Expect(saturations=wanted)


def case_ties():
    beats = []

    # bins 1 and 2 tie at power 2500 for eighth place, bin 2 arrives first
    tie = {1: 50, 2: 30 + 40j, 5: 150, 9: -120j, 17: 90 + 90j, 23: -100, 33: 70 - 70j, 41: 80, 50: 60j}
    beats += estimates(0, 0, 0, exact_samples(tie))

    # peak 65536, so threshold 2500 sits exactly on bin 20 and above bin 21
    edge = {3: 256, 7: 100, 12: 80j, 20: 50, 21: 47 + 17j, 40: 30 + 10j}
    beats += [packet(SET_THRESH, 2500)]
    beats += estimates(0, 1, 0, exact_samples(edge))
    beats += [read_bank(6, 1 << 3 | tap) for tap in range(8)]

    # all-zero block, then an impulse with equal power in every bin
    beats += estimates(1, 2, 0, [(0, 0)] * 64)
    beats += estimates(2, 3, 0, [(4096, -2048)] + [(0, 0)] * 63)

    # second round: fewer taps for (0, 1), more for (1, 2), the same for (0, 0)
    beats += [packet(SET_THRESH, 0x0CCD), packet(RESELECT, 0, 0, 0), packet(RESELECT, 0, 0, 1),
              packet(RESELECT, 0, 1, 2)]
    beats += estimates(0, 0, 1, exact_samples(tie))
    beats += estimates(0, 1, 1, exact_samples({3: 256, 12: 100}))
    beats += estimates(1, 2, 1, exact_samples({k: 40 + k for k in range(0, 64, 7)}))
    beats += estimates(2, 3, 1, [(4096, -2048)] + [(0, 0)] * 63)
    beats += [read_bank(bank, 1 << 3 | 2) for bank in range(8)]
    beats += [read_bank(6, 1 << 5 | 2 << 3 | tap) for tap in range(8)]
    return beats, "ties at eighth place and at the threshold, fewer than eight taps, all-zero block", None


def case_framing():
    rng = np.random.default_rng(1006)
    channel = Channel(rng, 10)
    other = Channel(rng, 11)
    beats = []

    # short block ended by tlast keeps the reselect of (0, 0), a reselect lands inside it
    short = estimates(0, 0, 0, channel.samples(rng, 0)[:30], last_at=30)
    beats += interleave(short, [(12, packet(RESELECT, 0, 0, 0)), (20, read_reg(5))])
    beats += [read_reg(5)]
    beats += estimates(0, 0, 1, channel.samples(rng, 1))

    # 64 beats without tlast, then a well-formed block right behind it
    beats += estimates(1, 1, 0, other.samples(rng, 0), last_at=0)
    beats += estimates(1, 1, 1, other.samples(rng, 1))

    # 64 beats without tlast, then one beat with tlast
    beats += estimates(1, 1, 2, other.samples(rng, 2), last_at=0)
    beats += estimates(1, 1, 2, other.samples(rng, 2)[:1], last_at=1)

    # packets between beats, a readback of the block in progress, a packet with tlast
    block = estimates(0, 0, 2, channel.samples(rng, 2))
    beats += interleave(block, [(1, packet(SET_STEP, 0x1800)), (5, read_reg(4)),
                                (40, read_bank(1, 0)), (41, packet(SET_FLOOR, 0x100, last=1)),
                                (63, read_reg(1)), (63, read_bank(6, 0))])

    # beats after the first carry another user, which is ignored
    mixed = estimates(1, 1, 3, other.samples(rng, 3))
    mixed = [mixed[0]] + [(last, user_field ^ 0x1F, data) for last, user_field, data in mixed[1:]]
    beats += mixed
    beats += estimates(0, 0, 3, channel.samples(rng, 3))
    beats += [read_reg(4), read_reg(5), read_bank(6, 0), read_bank(6, 1 << 5 | 1 << 3)]
    return beats, "short, overlong and mixed blocks, packets between block beats, a discarded " \
                  "block with a reselect mark", None


def case_short_stream():
    rng = np.random.default_rng(1007)
    channel = Channel(rng, 10)
    beats = [packet(SET_STEP, 0xC000)]
    beats += estimates(0, 0, 0, channel.samples(rng, 0)) + estimates(0, 0, 1, channel.samples(rng, 1))
    return beats, "a large step and two blocks of one port for a quick run", Expect(outputs=32)


def case_readback_chain():
    rng = np.random.default_rng(1008)
    bins = [5, 17, 29, 44]

    def block(occasion):
        targets = {}
        for k in bins:
            z = rng.uniform(330, 450) * np.exp(2j * np.pi * rng.uniform())
            targets[k] = complex(round(z.real), round(z.imag))
        return estimates(1, 0, occasion, exact_samples(targets))

    # four taps above half the peak, so that the forecasts ahead of a chain are eight beats
    beats = [packet(SET_THRESH, 0x8000)]
    occasion = 0
    replies = 0
    for length in range(1, 13):
        for bank_last in (False, True):
            chain = [read_reg(1 + (length + n) % 5) for n in range(length)]
            if bank_last:
                chain[-1] = read_bank(length % 8, 1 << 5 | length % 4)
            beats += block(occasion) + chain + block(occasion + 1)
            occasion += 2
            replies += length
    return beats, "chains of 1 to 12 readbacks between two blocks of one port, the last one a register " \
                  "or a bank word", Expect(outputs=8 * occasion + replies)


DROPS_ADDRESS = 7


def drops_read(output):
    return [value for _, user_field, value in output if user_field == 1 << 9 | DROPS_ADDRESS]


def case_drops():
    rng = np.random.default_rng(1009)
    pairs = [(user, port) for user in range(8) for port in (0, 1)]
    channels = {pair: Channel(rng, 11) for pair in pairs}
    occasions = {pair: 0 for pair in pairs}

    def block(pair, inside=(), length=64, last_at=64):
        occasion = occasions[pair]
        occasions[pair] += 1
        samples = channels[pair].samples(rng, occasion)[:length]
        return interleave(estimates(*pair, occasion, samples, last_at), inside)

    def stream(user, port, tap):
        return user << 5 | port << 3 | tap

    # Ignored packets keep the input at full rate while the blocks ahead
    # finish, so that the next pair meets an idle transform with both profile
    # halves free. Only then does the pair stop release 1.2, since otherwise
    # its second block waits for a half while the first leaves the transform.
    pause = [packet(0)] * 800
    drops = read_reg(DROPS_ADDRESS)

    # DROPS first after reset, readbacks inside the first block
    beats = [drops]
    beats += block((0, 0), [(1, drops), (20, read_bank(1, stream(0, 0, 0))), (63, read_reg(4))])
    beats += block((0, 1))
    beats += pause

    # five and one back to back: the one in the second block is dropped
    beats += block((1, 0), [(3, drops), (10, read_bank(0, stream(0, 0, 1))), (20, packet(CLEAR, 0, user=1)),
                            (30, read_reg(4)), (50, read_bank(3, stream(0, 0, 2)))])
    beats += block((1, 1), [(32, read_bank(1, stream(1, 0, 0)))])
    beats += [drops]
    beats += block((2, 0))
    beats += pause

    # three and three: the last one of the second block, a clear of user 0, is dropped
    beats += block((2, 1), [(1, read_bank(5, stream(1, 1, 3))), (16, packet(CLEAR, 0, user=2)), (40, drops)])
    beats += block((3, 0), [(1, drops), (30, read_bank(7, stream(2, 0, 7))), (63, packet(CLEAR, 0, user=0))])
    beats += [drops, read_bank(1, stream(0, 0, 0))]
    beats += block((3, 1))

    # seven in one block, five kept; settings and an unknown opcode inside are not counted
    beats += block((4, 0), [(2, drops), (6, packet(SET_STEP, 0x0C00)), (8, read_bank(2, stream(3, 0, 1))),
                            (12, packet(CLEAR, 0, user=3)), (24, read_bank(3, stream(3, 0, 1))),
                            (25, packet(0xA, 0x123)), (30, read_reg(1)),
                            (44, packet(RESELECT, 0, 0, 1)), (50, read_bank(6, stream(3, 1, 4))),
                            (62, drops)])

    # right behind it every clear and readback inside the block is dropped,
    # and the packets just before its first and after its last beat are kept
    beats += block((4, 1), [(0, read_reg(5)), (1, packet(CLEAR, 1)), (20, drops),
                            (40, read_bank(1, stream(4, 0, 0))), (63, read_reg(0)), (64, drops)])

    # four kept and two dropped, then one kept and four dropped
    beats += block((5, 0), [(1, drops), (10, read_bank(0, stream(4, 1, 0))), (20, packet(CLEAR, 0, user=4)),
                            (30, read_reg(5)), (40, drops), (50, read_bank(1, stream(4, 0, 0)))])
    beats += block((5, 1), [(4, read_bank(1, stream(4, 0, 0))), (14, drops), (24, read_reg(4)),
                            (34, packet(CLEAR, 0, user=5)), (44, read_bank(2, stream(5, 0, 2)))])

    # seven between blocks are all kept
    beats += [drops, read_bank(1, stream(4, 1, 1)), packet(CLEAR, 0, user=5), read_reg(4), drops,
              read_bank(3, stream(5, 0, 3)), drops]

    # DROPS saturates in a discarded block ended early by tlast
    beats += block((6, 0), [(2, drops), (9, read_reg(5)), (17, read_bank(1, stream(5, 1, 0)))],
                   length=26, last_at=26)
    beats += block((6, 1), [(1, drops), (8, read_bank(1, stream(5, 1, 0))), (16, read_reg(5)), (24, drops),
                            (32, packet(CLEAR, 0, user=6)), (40, drops), (48, read_reg(4))])

    # a block ended by its 64th beat without tlast: the packet before that beat
    # is dropped, the one after it is kept
    beats += block((7, 0), [(5, drops), (63, read_bank(1, stream(6, 1, 0))), (64, drops)], last_at=0)
    beats += block((7, 1))

    # more blocks and packets, where the kept clears of users 1, 4 and 5 act
    # and the dropped clears of user 0 and of every user do not
    for pair in [(1, 0), (1, 1), (4, 0), (4, 1), (5, 0), (5, 1), (0, 0), (0, 1)]:
        beats += block(pair, [(12, read_bank(1, stream(*pair, 0))), (48, drops)])
    beats += [drops, read_reg(4), read_reg(5)] + [read_bank(bank, stream(5, 0, 1)) for bank in range(8)]

    values = drops_read(Cardigan().run(beats))
    assert values[0] == 0 and max(values) == 15 and values[-1] == 15, values
    return beats, "DROPS read first after reset and inside the first block, back-to-back blocks with a split " \
                  "of five and one and of three and three after an idle front end, seven packets inside one " \
                  "block, drops in discarded blocks and until DROPS saturates at 15", None


def write_case(name, builder):
    beats, note, expect = builder()
    output = Cardigan(trace=expect).run(beats)
    if expect:
        expect.verify(name, output)

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "input.hex").write_text("".join(input_line(beat) + "\n" for beat in beats))
    (folder / "expect.hex").write_text("".join(output_line(beat) + "\n" for beat in output))
    (folder / "length.hex").write_text(f"{len(beats):08x}\n{len(output):08x}\n")
    (folder / "notes.txt").write_text(f"Generated by model/gen_cases.py: {note}.\n")
    return len(beats), len(output)


BUILDERS = {
    "workload": case_workload,
    "config": case_config,
    "clear_readback": case_clear_readback,
    "extremes": case_extremes,
    "ties": case_ties,
    "framing": case_framing,
    "short_stream": case_short_stream,
    "readback_chain": case_readback_chain,
    "drops": case_drops,
}


def main():
    names = sys.argv[1:] or list(BUILDERS)
    for name in names:
        inputs, outputs = write_case(name, BUILDERS[name])
        print(f"{name:16s} {inputs:6d} input beats {outputs:6d} output beats")


if __name__ == "__main__":
    main()
