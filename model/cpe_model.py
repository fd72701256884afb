#!/usr/bin/env python3
"""Bit-exact reference model of Cardigan-CPE."""
import argparse
import os
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import gen_tables
from gen_tables import FACTOR, LANES_DEFAULT, RECIP, TWC, TWS

MASK32 = (1 << 32) - 1
ZERO = (0, 0)

STEP_RESET = 0x0800
THRESHOLD_RESET = 0x0CCD
FLOOR_RESET = 0x000400
ID_VALUE = 0x43504531
REVISION_MAJOR = 1
REVISION_MINOR = 3
METAL_REVISION = 0x00
REVISION_VALUE = REVISION_MAJOR << 16 | REVISION_MINOR << 8 | METAL_REVISION

SET_STEP, SET_THRESH, SET_FLOOR, RESELECT, CLEAR, READ_REG, READ_BANK = range(1, 8)
COMMANDS = (CLEAR, READ_REG, READ_BANK)
WINDOW_LIMIT = 5
DROPS_MAX = 15


# arithmetic

def rnd(value, n):
    if n == 0:
        return value
    magnitude = (abs(value) + (1 << (n - 1))) >> n
    return -magnitude if value < 0 else magnitude


def sat(value, bits):
    low = -(1 << (bits - 1))
    return max(low, min(-low - 1, value))


def shift(value, n):
    return rnd(value, n) if n > 0 else value << -n


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def conj_mul(a, b):
    """conj(a) * b, exact."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def magnitude2(a):
    return a[0] * a[0] + a[1] * a[1]


# transform

def bitrev6(p):
    return int(f"{p:06b}"[::-1], 2)


def twiddle_exponent(stage, p):
    p0, p1, p2, p3, p4, p5 = ((p >> b) & 1 for b in range(6))
    if stage == 1:
        return 16 * p5 * p4
    if stage == 2:
        return 8 * p3 * (p5 + 2 * p4)
    if stage == 3:
        return (4 * p2 + 2 * p1 + p0) * (p5 + 2 * p4 + 4 * p3)
    if stage == 4:
        return 16 * p2 * p1
    if stage == 5:
        return 8 * p0 * (p2 + 2 * p1)
    return 0


def rotate(z, e):
    r, i = z
    if e == 0:
        return z
    if e == 16:
        return (sat(-i, 23), r)
    c, s = TWC[e], TWS[e]
    return (sat(rnd(r * c - i * s, 14), 23), sat(rnd(r * s + i * c, 14), 23))


def idft(samples, stages=None):
    """64 Q1.15 samples in, 64 bins out in emission order (a[p] = X[bitrev6(p)]).

    A list passed as stages receives the array after each stage and its twiddles.
    """
    a = [(sat(r, 23), sat(i, 23)) for r, i in samples]
    for stage in range(1, 7):
        span = 1 << (6 - stage)
        for p in range(64):
            if not p & span:
                u, v = a[p], a[p + span]
                a[p] = (sat(u[0] + v[0], 23), sat(u[1] + v[1], 23))
                a[p + span] = (sat(u[0] - v[0], 23), sat(u[1] - v[1], 23))
        if stage < 6:
            a = [rotate(a[p], twiddle_exponent(stage, p)) for p in range(64)]
        if stages is not None:
            stages.append(list(a))
    return a


# tap selection

def profile(bins):
    """Emission-order bins to 12-bit profile samples at their natural index."""
    samples = [ZERO] * 64
    for p, (r, i) in enumerate(bins):
        samples[bitrev6(p)] = (sat(rnd(r, 10), 12), sat(rnd(i, 10), 12))
    return samples


def select(samples, threshold):
    """Eight (valid, index) taps, valid ones first in ascending delay."""
    power = [magnitude2(b) for b in samples]
    peak = max(power)
    ranked = sorted(range(64), key=lambda k: (-power[k], k))[:8]
    kept = sorted(k for k in ranked if power[k] << 16 >= threshold * peak)
    return [(True, k) for k in kept] + [(False, 0)] * (8 - len(kept))


# predictor

@dataclass
class Stream:
    history: list = field(default_factory=lambda: [ZERO] * 8)
    weights: list = field(default_factory=lambda: [ZERO] * 8)
    energy: int = 0
    power: int = 0
    valid: bool = False
    index: int = 0


def step_size(energy, power, step, floor):
    i = min(15, power.bit_length())
    stepq = rnd(step * FACTOR[i], 8)
    d = max(energy + floor, 1)
    s = d.bit_length() - 1
    m = (d >> (s - 6)) & 63 if s >= 6 else (d << (6 - s)) & 63
    mu_m = rnd(stepq * RECIP[m], 16)
    return {"i": i, "stepq": stepq, "d": d, "s": s, "m": m, "mu_m": mu_m}


def stream_update(state, h, step, floor):
    """One slot of a valid stream: returns (new_state, four forecasts, internals)."""
    x, w = state.history, state.weights

    # prediction and error
    acc = [sum(conj_mul(w[p], x[p])[c] for p in range(8)) for c in (0, 1)]
    y = tuple(sat(rnd(v, 14), 14) for v in acc)
    e = (sat(h[0] - y[0], 14), sat(h[1] - y[1], 14))

    # step and update operand
    norm = step_size(state.energy, state.power, step, floor)
    mu_m, s = norm["mu_m"], norm["s"]
    g = (sat(shift(mu_m * e[0], s - 12), 18), sat(shift(-mu_m * e[1], s - 12), 18))

    # weight update
    updates = [tuple(rnd(v, 12) for v in mul(g, x[p])) for p in range(8)]
    sums = [(w[p][0] + updates[p][0], w[p][1] + updates[p][1]) for p in range(8)]
    weights = [(sat(r, 16), sat(i, 16)) for r, i in sums]

    # history, energy and innovation power
    history = [h] + x[:7]
    energy = state.energy + magnitude2(h) - magnitude2(x[7])
    q = min(65535, rnd(magnitude2(e), 4))
    power = state.power + rnd(q - state.power, 3)

    # forecasts by recursion
    z = history
    outputs, feedback, forecast_acc = [], [], []
    for _ in range(4):
        acc_k = [sum(conj_mul(weights[p], z[p])[c] for p in range(8)) for c in (0, 1)]
        forecast_acc.append(tuple(acc_k))
        outputs.append(tuple(sat(rnd(v, 10), 16) for v in acc_k))
        f = tuple(sat(rnd(v, 14), 12) for v in acc_k)
        feedback.append(f)
        z = [f] + z[:7]

    new_state = replace(state, history=history, weights=weights, energy=energy, power=power)
    internals = dict(norm, acc=tuple(acc), y=y, e=e, g=g, updates=updates, weight_sums=sums, q=q,
                     forecast_acc=forecast_acc, feedback=feedback)
    return new_state, outputs, internals


# bank words

def pack(fields):
    word, offset = 0, 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word


def history_word(stream, lane):
    spare = [stream.energy & 0xFFFF, stream.energy >> 16, stream.power,
             (int(stream.valid) << 6) | stream.index][lane]
    x0, x1 = stream.history[2 * lane], stream.history[2 * lane + 1]
    return pack([(x0[0], 12), (x0[1], 12), (x1[0], 12), (x1[1], 12), (spare, 16)])


def weight_word(stream, lane):
    w0, w1 = stream.weights[2 * lane], stream.weights[2 * lane + 1]
    return pack([(w0[0], 16), (w0[1], 16), (w1[0], 16), (w1[1], 16)])


def forecast_beats(number, index, outputs):
    beats = []
    for beat in (0, 1):
        first, second = outputs[2 * beat], outputs[2 * beat + 1]
        data = pack([(first[0], 16), (first[1], 16), (second[0], 16), (second[1], 16)])
        beats.append((beat, number | (beat << 8) | (index << 10), data))
    return beats


# block framing and commands

@dataclass
class Snapshot:
    step: int
    threshold: int
    floor: int
    reselect: bool


@dataclass
class OpenBlock:
    user: int
    port: int
    snapshot: Snapshot
    samples: list = field(default_factory=list)


class Cardigan:
    def __init__(self, trace=None):
        self.trace = trace
        self.streams = [Stream() for _ in range(256)]
        self.clear_pending = [False] * 256
        self.step, self.threshold, self.floor = STEP_RESET, THRESHOLD_RESET, FLOOR_RESET
        self.reselect = [True] * 32
        self.blocks = 0
        self.discards = 0
        self.drops = 0
        self.window = 0
        self.since_block = 0
        self.block_seen = False
        self.block = None
        self.deferred = []
        self.output = []

    def run(self, beats):
        for beat in beats:
            self.accept(*beat)
        return self.output

    def accept(self, last, user_field, data):
        if user_field >> 13 & 1:
            self.packet(user_field, data)
        else:
            self.estimate(last, user_field, data)

    def estimate(self, last, user_field, data):
        if self.block is None:
            user, port = user_field & 7, (user_field >> 3) & 3
            pair = user << 2 | port
            snapshot = Snapshot(self.step, self.threshold, self.floor, self.reselect[pair])
            self.reselect[pair] = False
            self.block = OpenBlock(user, port, snapshot)
            self.window = self.since_block if self.block_seen else 0
            self.since_block, self.block_seen = 0, True
        block = self.block
        block.samples.append((signed(data, 16), signed(data >> 16, 16)))
        if not last and len(block.samples) < 64:
            return

        # block ends
        self.block = None
        if last and len(block.samples) == 64:
            self.blocks = (self.blocks + 1) & MASK32
            self.run_block(block)
        else:
            self.discards = (self.discards + 1) & MASK32
            if block.snapshot.reselect:
                self.reselect[block.user << 2 | block.port] = True
        for command in self.deferred:
            self.execute(command)
        self.deferred = []

    def packet(self, user_field, data):
        opcode = data >> 28
        user, port = user_field & 7, (user_field >> 3) & 3

        # A clear or readback inside a block is dropped once five were kept
        # since the first beat of the block before it. A sixth would wait at
        # the head of the input in front of the beats that the block ahead
        # needs to leave the transform. The first block after reset has no
        # block before it, so its window starts at zero and the packets
        # ahead of it are not counted.
        if opcode in COMMANDS:
            if self.block is not None and self.window >= WINDOW_LIMIT:
                self.drops = min(DROPS_MAX, self.drops + 1)
                return
            self.window += 1
            self.since_block += 1

        command = None
        if opcode == SET_STEP:
            self.step = data & 0xFFFF
        elif opcode == SET_THRESH:
            self.threshold = data & 0xFFFF
        elif opcode == SET_FLOOR:
            self.floor = data & 0xFFFFFF
        elif opcode == RESELECT:
            for pair in (range(32) if data & 1 else [user << 2 | port]):
                self.reselect[pair] = True
        elif opcode == CLEAR:
            command = ("clear", range(256) if data & 1 else range(user << 5, (user + 1) << 5))
        elif opcode == READ_REG:
            command = ("register", data & 15, self.register(data & 15))
        elif opcode == READ_BANK:
            command = ("bank", (data >> 8) & 15, data & 0xFF)

        # commands act behind the block in progress
        if command and self.block is not None:
            self.deferred.append(command)
        elif command:
            self.execute(command)

    def register(self, address):
        values = {0: ID_VALUE | LANES_DEFAULT << 32, 1: self.step, 2: self.threshold,
                  3: self.floor, 4: self.blocks, 5: self.discards, 6: REVISION_VALUE, 7: self.drops}
        return values.get(address, 0)

    def execute(self, command):
        match command:
            case ("clear", streams):
                for number in streams:
                    self.clear_pending[number] = True
            case ("register", address, value):
                self.output.append((1, address | 1 << 9, value))
            case ("bank", bank, address):
                self.output.append((1, address | 1 << 9 | bank << 10 | 1 << 14, self.bank_word(bank, address)))

    def bank_word(self, bank, address):
        lane = bank >> 1
        stream = self.streams[address]
        if lane >= LANES_DEFAULT:
            return 0
        if bank & 1:
            return 0 if self.clear_pending[address] else weight_word(stream, lane)
        return history_word(stream, lane)

    def run_block(self, block):
        snapshot = block.snapshot
        samples = profile(idft(block.samples))
        taps = select(samples, snapshot.threshold) if snapshot.reselect else None
        for tap in range(8):
            number = block.user << 5 | block.port << 3 | tap
            stream = self.streams[number]

            # reselect
            changed = taps is not None and taps[tap] != (stream.valid, stream.index)
            if changed:
                stream = Stream(valid=taps[tap][0], index=taps[tap][1])
                self.streams[number] = stream
            if not stream.valid:
                continue

            # clear
            if self.clear_pending[number]:
                stream = replace(stream, weights=[ZERO] * 8)
                self.clear_pending[number] = False

            h = samples[stream.index]
            stream, outputs, internals = stream_update(stream, h, snapshot.step, snapshot.floor)
            self.streams[number] = stream
            self.output += forecast_beats(number, stream.index, outputs)
            if self.trace:
                self.trace(self.blocks, number, h, internals, outputs)


# vector files

def input_line(beat):
    last, user_field, data = beat
    return f"{last << 46 | user_field << 32 | data:012x}"


def output_line(beat):
    last, user_field, data = beat
    return f"{last << 80 | user_field << 64 | data:021x}"


def read_input(path):
    beats = []
    for line in Path(path).read_text().split():
        value = int(line, 16)
        beats.append((value >> 46 & 1, value >> 32 & 0x3FFF, value & MASK32))
    return beats


# self-test

def check_tables():
    import math
    for e in range(64):
        assert abs(TWC[e] - 2**14 * math.cos(2 * math.pi * e / 64)) <= 0.5, f"TWC[{e}]"
        assert abs(TWS[e] - 2**14 * math.sin(2 * math.pi * e / 64)) <= 0.5, f"TWS[{e}]"
        assert TWC[(64 - e) % 64] == TWC[e] and TWS[(64 - e) % 64] == -TWS[e], f"twiddle symmetry at {e}"
    assert (TWC[16], TWS[16]) == (0, 16384)
    assert FACTOR[0] == 64 and FACTOR[15] == 128
    for i in range(16):
        assert abs(FACTOR[i] - (64 + 64 * i / 15)) < 0.5, f"FACTOR[{i}]"
    for m in range(64):
        assert abs(RECIP[m] - 2**22 / (129 + 2 * m)) < 0.5 and RECIP[m] < 1 << 16, f"RECIP[{m}]"


def check_package():
    path = Path(__file__).resolve().parent.parent / "rtl" / "cpe_tables_pkg.sv"
    assert path.read_text() == gen_tables.package_text(), "rtl/cpe_tables_pkg.sv differs from the tables"


def check_arithmetic():
    assert [rnd(v, 1) for v in (3, -3, 1, -1, 2)] == [2, -2, 1, -1, 1]
    assert [rnd(v, 2) for v in (5, -5, 6, -6, 7)] == [1, -1, 2, -2, 2]
    assert sat(5000, 12) == 2047 and sat(-5000, 12) == -2048 and shift(3, -2) == 12


def check_transform():
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    import numpy as np
    generator = np.random.default_rng(7)
    order = [bitrev6(p) for p in range(64)]
    for amplitude in (300, 8000, 32767):
        for _ in range(20):
            x = generator.integers(-amplitude, amplitude + 1, size=(64, 2))
            bins = idft([tuple(int(v) for v in pair) for pair in x])
            got = np.array([complex(*bins[p]) for p in range(64)])
            want = np.fft.ifft(x[:, 0] + 1j * x[:, 1])[order] * 64
            # rounding at four multiplier stages plus the Q2.14 twiddle error
            bound = 16 + 2e-4 * np.abs(x[:, 0] + 1j * x[:, 1]).sum()
            error = np.abs(got - want).max()
            assert error <= bound, f"transform error {error:.1f} above {bound:.1f}"

    # an impulse and a constant are exact
    assert idft([(1000, -7)] + [ZERO] * 63) == [(1000, -7)] * 64
    assert idft([(-32768, 32767)] * 64) == [(-2097152, 2097088)] + [ZERO] * 63


def check_selection():
    samples = [ZERO] * 64
    for k, b in {1: (5, 0), 2: (3, 4), 10: (16, 0), 11: (8, 8), 20: (7, 7), 30: (-9, 0),
                 40: (0, 8), 50: (6, 6), 60: (7, -7)}.items():
        samples[k] = b
    # bins 1 and 2 tie at power 25 for eighth place, and bin 1 ranks higher
    assert select(samples, 0) == [(True, k) for k in (1, 10, 11, 20, 30, 40, 50, 60)]
    # with peak 256, bin 1 sits exactly at threshold 6400 and drops out at 6401
    assert select(samples, 6400) == select(samples, 0)
    assert select(samples, 6401) == [(True, k) for k in (10, 11, 20, 30, 40, 50, 60)] + [(False, 0)]
    assert select([ZERO] * 64, 0xFFFF) == [(True, k) for k in range(8)]


def check_nlms_step():
    # first slot: y = 0, e = (100, -50), stepq = rnd(2048 * 64, 8) = 512,
    # D = 1024 gives s = 10, m = 0, mu_m = rnd(512 * 32514, 16) = 254,
    # g = 254 * (100, 50) * 4, E' = 12500, q = 781, P' = 98
    first, outputs, inner = stream_update(Stream(valid=True), (100, -50), 0x0800, 0x400)
    assert (inner["e"], inner["stepq"], inner["s"], inner["m"], inner["mu_m"]) == ((100, -50), 512, 10, 0, 254)
    assert inner["g"] == (101600, 50800) and (first.energy, first.power) == (12500, 98)
    assert outputs == [ZERO] * 4

    # second slot: i = 7, stepq = 752, D = 13524 gives s = 13, m = 41, RECIP 19878,
    # mu_m = 228, g = (9120, -4560), w0' = rnd((684000, -912000), 12) = (167, -223),
    # forecast 1 = rnd(conj(w0') * (80, 40), 10) = rnd((4440, 24520), 10) = (4, 24)
    second, outputs, inner = stream_update(first, (80, 40), 0x0800, 0x400)
    assert (inner["i"], inner["stepq"], inner["s"], inner["m"], inner["mu_m"]) == (7, 752, 13, 41, 228)
    assert inner["g"] == (9120, -4560) and second.weights[0] == (167, -223)
    assert second.weights[1:] == [ZERO] * 7
    assert outputs[0] == (4, 24) and inner["feedback"][0] == (0, 1)
    assert (second.energy, second.power) == (20500, 148)


def block_beats(user, port, samples, length=64, last_at=64):
    beats = []
    for n in range(length):
        r, i = samples[n % len(samples)]
        beats.append((int(n + 1 == last_at), user | port << 3, (i & 0xFFFF) << 16 | (r & 0xFFFF)))
    return beats


def packet_beat(opcode, value, user=0, port=0):
    return (0, 1 << 13 | user | port << 3, opcode << 28 | value)


def check_framing():
    samples = [(200 * (n % 5), -100 * (n % 3)) for n in range(64)]
    model = Cardigan()
    model.run(block_beats(1, 2, samples, length=20, last_at=20)
              + block_beats(1, 2, samples, length=64, last_at=0)
              + [packet_beat(READ_REG, 5)]
              + block_beats(1, 2, samples)
              + [packet_beat(READ_REG, 4), packet_beat(READ_BANK, 7 << 8 | 1 << 5 | 2 << 3)])
    assert (model.blocks, model.discards) == (1, 2)
    assert model.output[0] == (1, 5 | 1 << 9, 2)
    assert model.streams[1 << 5 | 2 << 3].valid, "the discarded blocks kept the reselect pending"
    assert model.output[-2] == (1, 4 | 1 << 9, 1)


def check_registers():
    model = Cardigan()
    model.run([packet_beat(READ_REG, address) for address in (0, 6, 7, 15)])
    values = [value for _, _, value in model.output]
    assert values == [0x4_4350_4531, 0x0_0001_0300 | METAL_REVISION, 0, 0], [hex(value) for value in values]


def check_clear_readback():
    samples = [(300 * ((n * 7) % 9 - 4), 150 * ((n * 5) % 7 - 3)) for n in range(64)]
    model = Cardigan()
    model.run(block_beats(3, 0, samples) + block_beats(3, 0, samples))
    stored = model.bank_word(1, 3 << 5)
    assert stored != 0
    model.run([packet_beat(CLEAR, 0, user=3), packet_beat(READ_BANK, 1 << 8 | 3 << 5)])
    assert model.output[-1][2] == 0 and model.streams[3 << 5].weights != [ZERO] * 8

    # energy stays the exact sum over the history
    for stream in model.streams:
        assert stream.energy == sum(magnitude2(x) for x in stream.history)


def check_drops():
    samples = [(250 * (n % 7 - 3), 120 * (n % 4)) for n in range(64)]

    def inside(user, packets, length=64, last_at=64):
        beats = block_beats(user, 0, samples, length, last_at)
        return beats[:1] + packets + beats[1:]

    def replies(model):
        return [beat for beat in model.output if beat[1] >> 9 & 1]

    # five and one, back to back
    model = Cardigan()
    model.run(inside(0, []) + inside(1, [packet_beat(READ_REG, 1)] * 5) + inside(2, [packet_beat(READ_REG, 2)])
              + [packet_beat(READ_REG, 7)])
    assert [beat[1] & 0xFF for beat in replies(model)] == [1] * 5 + [7] and model.output[-1][2] == 1

    # three and three, then seven in a block whose window starts at the one before
    model = Cardigan()
    model.run(inside(0, [packet_beat(READ_REG, 1)] * 3) + inside(1, [packet_beat(READ_BANK, 1)] * 3)
              + [packet_beat(READ_REG, 7)] + inside(2, [packet_beat(READ_REG, 7)] * 7)
              + [packet_beat(READ_REG, 7)])
    assert [beat[2] for beat in replies(model)][-4:] == [1, 1, 1, 6] and len(replies(model)) == 9

    # between blocks nothing is dropped, settings are never counted
    model = Cardigan()
    model.run(inside(0, [packet_beat(SET_STEP, 0x400)] * 6) + [packet_beat(READ_REG, 7)] * 7
              + inside(1, [packet_beat(CLEAR, 1), packet_beat(SET_STEP, 0x500), packet_beat(READ_REG, 1)]))
    assert len(replies(model)) == 7 and model.drops == 2 and not any(model.clear_pending)
    assert model.step == 0x500

    # a discarded block opens a window, and DROPS stops at 15
    model = Cardigan()
    model.run(inside(0, [packet_beat(READ_REG, 0)] * 5, length=10, last_at=10)
              + inside(1, [packet_beat(READ_REG, 0)] * 20) + [packet_beat(READ_REG, 7)])
    assert (model.discards, len(replies(model)), model.output[-1][2]) == (1, 6, DROPS_MAX)

    # the first block after reset counts only its own packets, in both windows
    model = Cardigan()
    model.run([packet_beat(READ_REG, 1)] * 5 + [packet_beat(CLEAR, 1), packet_beat(READ_BANK, 1)]
              + inside(0, [packet_beat(READ_REG, 7)]) + inside(1, [packet_beat(READ_REG, 2)] * 4)
              + [packet_beat(READ_REG, 7)])
    assert len(replies(model)) == 12 and model.drops == 0
    model = Cardigan()
    model.run(inside(0, [packet_beat(READ_REG, 1)] * 5 + [packet_beat(READ_REG, 2)]) + [packet_beat(READ_REG, 7)])
    assert [beat[1] & 0xFF for beat in replies(model)] == [1] * 5 + [7] and model.output[-1][2] == 1


CHECKS = [check_tables, check_package, check_arithmetic, check_transform, check_selection,
          check_nlms_step, check_framing, check_registers, check_clear_readback, check_drops]


def self_test():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass  {check.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {check.__name__}: {type(error).__name__} {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return failed == 0


def corrupt_tables():
    TWS[5] = -TWS[5]
    FACTOR[7] += 1
    RECIP[41] += 1


def print_trace(block, number, h, internals, outputs):
    fields = " ".join(f"{key}={internals[key]}" for key in ("y", "e", "mu_m", "s", "g"))
    print(f"block {block} stream {number:3d} h={h} {fields} out={outputs}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the internal checks")
    parser.add_argument("--corrupt-tables", action="store_true",
                        help="damage one twiddle, factor and reciprocal entry before the checks")
    parser.add_argument("--run", metavar="INPUT_HEX", help="print the output beats for an input file")
    parser.add_argument("--trace", action="store_true", help="print each slot's internals to stderr")
    args = parser.parse_args()
    if args.corrupt_tables:
        corrupt_tables()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if args.run:
        model = Cardigan(trace=print_trace if args.trace else None)
        for beat in model.run(read_input(args.run)):
            print(output_line(beat))
        return
    parser.print_usage()


if __name__ == "__main__":
    main()
