#!/usr/bin/env python3
# demod_slice reference model

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MIN_SYMBOLS = 16
MAX_SYMBOLS = 1024
MAX_ITERATIONS = 8
RESET_ITERATIONS = 4
DEMOD_WINDOW = 48
DECODER_WINDOW = 64
RING_SLOTS = DEMOD_WINDOW + 1
METRIC_BITS = 14
DECODER_BITS = 12
REFERENCE_BITS = 9
LLR_LIMIT = 127
CORRECTION = np.array([5, 3, 2, 1, 1, 0, 0, 0], dtype=np.int64)

# Spread bounds
CHANNEL_LIMIT = 1084
PRIOR_LIMIT = 254
METRIC_SPREAD_BOUND = 2 * (2 * CHANNEL_LIMIT + 2 * PRIOR_LIMIT + 5)
CANDIDATE_SPREAD_BOUND = METRIC_SPREAD_BOUND + 2 * CHANNEL_LIMIT + 2 * PRIOR_LIMIT
DECODER_SPREAD_BOUND = 2 * (2 * PRIOR_LIMIT + 5)
DECODER_CANDIDATE_BOUND = DECODER_SPREAD_BOUND + 2 * PRIOR_LIMIT

# Transmitter settings
AMPLITUDE = 64
TABLE_AMPLITUDE = 127
SAMPLE_OFFSETS = (0.25, 0.75)
GRAY_INDEX = np.array([0, 1, 3, 2])
HIGH_BIT = np.array([0, 0, 1, 1])
LOW_BIT = np.array([0, 1, 1, 0])
IDENTITY_MAP = (0, 1, 2, 3)

# Demodulator trellis
STATES = np.arange(16)
STATE_A = STATES >> 2
STATE_X = STATES & 3
PREDECESSOR = 4 * (STATES[:, None] & 3) + np.arange(4)[None, :]
SUCCESSOR = 4 * np.arange(4)[None, :] + (STATES[:, None] >> 2)
ROTATE_SIGN_R = np.array([-1, 1, 1, -1])[STATE_X]
ROTATE_SUM_R = np.array([False, True, False, True])[STATE_X]
ROTATE_SIGN_I = np.array([-1, -1, 1, 1])[STATE_X]
ROTATE_SUM_I = np.array([True, False, True, False])[STATE_X]

# Decoder trellis
DECODER_STATE = np.arange(4)
DECODER_U1 = DECODER_STATE >> 1
DECODER_U2 = DECODER_STATE & 1
INPUT = np.arange(2)
DECODER_NEXT = 2 * INPUT[None, :] + DECODER_U1[:, None]
CODED_1 = INPUT[None, :] ^ DECODER_U1[:, None] ^ DECODER_U2[:, None]
CODED_2 = INPUT[None, :] ^ DECODER_U2[:, None]
DECODER_PREDECESSOR = 2 * (DECODER_STATE[:, None] & 1) + INPUT[None, :]
DECODER_PREDECESSOR_INPUT = DECODER_STATE >> 1
DECODER_EDGE = np.array([0, -512, -512, -512], dtype=np.int64)


def wrap(x, bits):
    return np.bitwise_and(x, (1 << bits) - 1)


def sext(x, bits):
    pattern = wrap(x, bits)
    return pattern - (((pattern >> (bits - 1)) & 1) << bits)


def at_least(x, y, bits):
    return wrap(x - y, bits) < (1 << (bits - 1))


def saturate(x, bits):
    return np.minimum(np.maximum(x, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def sat127(x):
    return np.minimum(np.maximum(x, -LLR_LIMIT), LLR_LIMIT)


def correction(difference):
    return CORRECTION[np.minimum(difference >> 2, 7)]


def spread(metrics, bits):
    relative = sext(metrics - metrics[..., :1], bits)
    return relative.max(axis=-1) - relative.min(axis=-1)


def max_star4(candidates, bits):
    # Compare every pair once, then keep the lowest index among equals
    c = [candidates[..., k] for k in range(4)]
    ahead = {(i, j): at_least(c[i], c[j], bits) for i in range(4) for j in range(i + 1, 4)}
    wins = np.stack([
        ahead[0, 1] & ahead[0, 2] & ahead[0, 3],
        ~ahead[0, 1] & ahead[1, 2] & ahead[1, 3],
        ~ahead[0, 2] & ~ahead[1, 2] & ahead[2, 3],
        ~ahead[0, 3] & ~ahead[1, 3] & ~ahead[2, 3],
    ], axis=-1)
    if not np.all(wins.sum(axis=-1) == 1):
        raise AssertionError("modulo compare found no single winner")
    winner = np.argmax(wins, axis=-1)
    best = np.where(wins, candidates, 0).sum(axis=-1)

    # Find the gap to the runner-up
    gaps = wrap(best[..., None] - candidates, bits)
    widest = gaps.max(axis=-1)
    runner_gap = np.where(wins, 1 << bits, gaps).min(axis=-1)
    value = wrap(best + correction(runner_gap), bits)
    return value, winner, wins, widest


def max_star2(first, second, bits):
    ahead = at_least(first, second, bits)
    best = np.where(ahead, first, second)
    gap = np.where(ahead, wrap(first - second, bits), wrap(second - first, bits))
    return wrap(best + correction(gap), bits), gap


# Transmitter

def phase_pulse(t):
    t = np.asarray(t, dtype=np.float64)
    rising = t / 4.0 - np.sin(np.pi * t) / (4.0 * np.pi)
    return np.where(t <= 0.0, 0.0, np.where(t >= 2.0, 0.5, rising))


def excursion(current, previous, offset):
    levels_now = 2.0 * np.asarray(current) - 3.0
    levels_before = 2.0 * np.asarray(previous) - 3.0
    pulse_now = phase_pulse(offset)
    pulse_before = phase_pulse(offset + 1.0)
    return 0.5 * np.pi * (levels_now * pulse_now + levels_before * pulse_before)


def round_half_up(x):
    return np.floor(np.asarray(x) + 0.5).astype(np.int64)


def pack_bytes(fields):
    fields = np.asarray(fields, dtype=np.int64)
    word = np.zeros(fields.shape[:-1], dtype=np.int64)
    for k in range(4):
        word |= (fields[..., k] & 255) << (8 * k)
    return word.astype(np.uint32)


def unpack_bytes(words):
    words = np.asarray(words, dtype=np.uint32).astype(np.int64)
    fields = np.stack([(words >> (8 * k)) & 255 for k in range(4)], axis=-1)
    return fields - ((fields >> 7) << 8)


def waveform_table(amplitude=TABLE_AMPLITUDE, symbol_map=IDENTITY_MAP):
    mapping = np.asarray(symbol_map)
    entries = []
    for entry in range(16):
        current = mapping[entry >> 2]
        previous = mapping[entry & 3]
        fields = []
        for offset in SAMPLE_OFFSETS:
            value = amplitude * np.exp(1j * excursion(current, previous, offset))
            fields.append(int(round_half_up(value.real)))
            fields.append(int(round_half_up(value.imag)))
        entries.append(fields)
    return pack_bytes(entries)


def encode(information):
    information = np.asarray(information, dtype=np.int64)
    tail = np.zeros(information.shape[:-1] + (2,), dtype=np.int64)
    u = np.concatenate([information, tail], axis=-1)
    u1 = np.concatenate([tail[..., :1], u[..., :-1]], axis=-1)
    u2 = np.concatenate([tail, u[..., :-2]], axis=-1)
    coded = np.empty(u.shape[:-1] + (2 * u.shape[-1],), dtype=np.int64)
    coded[..., 0::2] = u ^ u1 ^ u2
    coded[..., 1::2] = u ^ u2
    return coded


def bit_reverse5(m):
    return int(f"{m:05b}"[::-1], 2)


def interleaver(symbols):
    total = 2 * symbols
    rows = -(-total // 32)
    last_row = total - 32 * (rows - 1)
    order = []
    for m in range(32):
        column = bit_reverse5(m)
        count = rows if column < last_row else rows - 1
        order.extend(32 * r + column for r in range(count))
    return np.array(order, dtype=np.int64)


def map_symbols(coded, ilv):
    interleaved = coded[..., ilv]
    return GRAY_INDEX[2 * interleaved[..., 0::2] + interleaved[..., 1::2]]


def gaussian(rng, shape):
    # Draw by Box-Muller from uniform doubles so that the stream stays fixed
    first = 1.0 - rng.random(shape)
    second = rng.random(shape)
    radius = np.sqrt(-2.0 * np.log(first))
    return radius * np.cos(2.0 * np.pi * second), radius * np.sin(2.0 * np.pi * second)


def noise_variance(ebn0_db, symbols, amplitude=AMPLITUDE):
    if ebn0_db is None:
        return 0.0
    symbol_energy = 2.0 * amplitude * amplitude
    bit_energy = symbol_energy * symbols / (symbols - 2)
    return bit_energy / 10.0 ** (ebn0_db / 10.0)


def modulate(indices, symbol_map=IDENTITY_MAP):
    indices = np.asarray(indices, dtype=np.int64)
    bursts, symbols = indices.shape
    start = np.zeros((bursts, 2), dtype=np.int64)
    padded_levels = 2 * np.concatenate([start, indices], axis=1) - 3
    carrier = 0.25 * np.pi * np.cumsum(padded_levels, axis=1)[:, :symbols]
    previous = np.concatenate([start[:, :1], indices[:, :-1]], axis=1)
    mapping = np.asarray(symbol_map)
    phases = np.empty((bursts, symbols, 2))
    for k, offset in enumerate(SAMPLE_OFFSETS):
        phases[:, :, k] = carrier + excursion(mapping[indices], mapping[previous], offset)
    return phases


def channel(rng, phases, ebn0_db=None, phase_offset=None, frequency=0.0, amplitude=AMPLITUDE):
    bursts, symbols, _ = phases.shape
    if phase_offset is None:
        offsets = 2.0 * np.pi * rng.random(bursts)
    else:
        offsets = np.full(bursts, float(phase_offset))
    times = np.arange(symbols)[:, None] + np.array(SAMPLE_OFFSETS)[None, :]
    total = phases + offsets[:, None, None] + 2.0 * np.pi * frequency * times[None]
    in_phase = amplitude * np.cos(total)
    quadrature = amplitude * np.sin(total)
    variance = noise_variance(ebn0_db, symbols, amplitude)
    if variance > 0.0:
        noise_i, noise_q = gaussian(rng, phases.shape)
        in_phase = in_phase + math.sqrt(variance / 2.0) * noise_i
        quadrature = quadrature + math.sqrt(variance / 2.0) * noise_q
    sample_i = np.clip(round_half_up(in_phase), -128, 127)
    sample_q = np.clip(round_half_up(quadrature), -128, 127)
    fields = np.stack([sample_i[..., 0], sample_q[..., 0], sample_i[..., 1], sample_q[..., 1]], axis=-1)
    return pack_bytes(fields)


def transmit(rng, bursts, symbols, ebn0_db=None, phase_offset=None, frequency=0.0,
             symbol_map=IDENTITY_MAP, amplitude=AMPLITUDE):
    check_length(symbols)
    information = (rng.random((bursts, symbols - 2)) < 0.5).astype(np.int64)
    indices = map_symbols(encode(information), interleaver(symbols))
    beats = channel(rng, modulate(indices, symbol_map), ebn0_db, phase_offset, frequency, amplitude)
    return information, beats


def random_beats(rng, bursts, symbols):
    check_length(symbols)
    return (rng.random((bursts, symbols)) * 2.0 ** 32).astype(np.uint64).astype(np.uint32)


def noise_beats(rng, bursts, symbols, deviation):
    check_length(symbols)
    noise_i, noise_q = gaussian(rng, (bursts, symbols, 2))
    fields = np.stack([noise_i[..., 0], noise_q[..., 0], noise_i[..., 1], noise_q[..., 1]], axis=-1)
    return pack_bytes(np.clip(round_half_up(deviation * fields), -128, 127))


def check_length(symbols):
    if not MIN_SYMBOLS <= symbols <= MAX_SYMBOLS:
        raise ValueError(f"burst length {symbols} is outside {MIN_SYMBOLS} to {MAX_SYMBOLS}")


# Output words

def header_word(symbols, iterations):
    return symbols | ((symbols - 2) << 11) | (iterations << 22)


def pack_decisions(decisions):
    decisions = np.asarray(decisions, dtype=np.int64)
    bursts, bits = decisions.shape
    count = -(-bits // 32)
    padded = np.zeros((bursts, 32 * count), dtype=np.int64)
    padded[:, :bits] = decisions
    weights = np.int64(1) << np.arange(32, dtype=np.int64)
    return (padded.reshape(bursts, count, 32) * weights).sum(axis=-1).astype(np.uint32)


def unpack_decisions(words, bits):
    words = np.asarray(words, dtype=np.int64)
    expanded = (words[..., :, None] >> np.arange(32)) & 1
    return expanded.reshape(words.shape[:-1] + (-1,))[..., :bits]


# Trace

class Trace:
    def __init__(self):
        self.files = {}

    def add(self, name, line):
        self.files.setdefault(name, []).append(line)

    def write(self, folder, headers):
        os.makedirs(folder, exist_ok=True)
        for name, lines in self.files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(headers[name])
                handle.write("\n".join(lines) + "\n")


TRACE_HEADERS = {
    "correlations.txt": "# symbol n, then zr and zi of entries 0 to 15\n",
    "forward.txt": "# iteration, time point, A(0) to A(15) as 14-bit hex patterns,"
                   " pr(0) to pr(15), pi(0) to pi(15); state 4a + b\n",
    "backward.txt": "# iteration, window, time point, B(0) to B(15) as 14-bit hex patterns;"
                    " the first line of each window is its start boundary\n",
    "llr.txt": "# iteration, symbol n, ilv(2n), ilv(2n+1), La(2n), La(2n+1),"
               " M(0) to M(3), Le(2n), Le(2n+1)\n",
    "decoder.txt": "# iteration, step i, alpha(i, 0 to 3) and beta(i+1, 0 to 3) as used,"
                   " beta(i, 0 to 3), all 12-bit hex, L1(i), L2(i), Le'(2i), Le'(2i+1),"
                   " decision (- outside the last iteration or at the tail)\n",
    "output.txt": "# dec_data words, header first\n",
}


def hex_list(values, digits):
    return " ".join(f"{int(v):0{digits}x}" for v in values)


def int_list(values):
    return " ".join(str(int(v)) for v in values)


# Receiver

class Receiver:
    def __init__(self, beats, table_words, iterations, trace=None):
        beats = np.atleast_2d(np.asarray(beats, dtype=np.uint32))
        self.bursts, self.symbols = beats.shape
        check_length(self.symbols)
        if not 1 <= iterations <= MAX_ITERATIONS:
            raise ValueError(f"iteration count {iterations} is outside 1 to {MAX_ITERATIONS}")
        self.iterations = iterations
        self.information_bits = self.symbols - 2
        self.samples = unpack_bytes(beats)
        self.table = unpack_bytes(np.asarray(table_words, dtype=np.uint32))
        self.ilv = interleaver(self.symbols)
        self.windows = -(-self.symbols // DEMOD_WINDOW)
        self.decoder_windows = -(-self.symbols // DECODER_WINDOW)
        self.trace = trace
        self.llr = np.zeros((self.bursts, 2 * self.symbols), dtype=np.int64)
        self.boundary = np.zeros((self.bursts, self.windows, 16), dtype=np.int64)
        self.decoder_boundary = np.zeros((self.bursts, self.decoder_windows, 4), dtype=np.int64)
        self.decisions = np.zeros((self.bursts, self.information_bits), dtype=np.int64)
        self.figures = {
            "forward_spread": 0,
            "backward_spread": 0,
            "forward_candidates": 0,
            "backward_candidates": 0,
            "alpha_spread": 0,
            "beta_spread": 0,
            "decoder_candidates": 0,
        }
        self.correlate()

    def note(self, name, value, bound):
        largest = int(np.max(value))
        if largest > bound:
            raise AssertionError(f"{name} {largest} exceeds its bound {bound}")
        self.figures[name] = max(self.figures[name], largest)

    def correlate(self):
        i0, q0, i1, q1 = (self.samples[..., k, None] for k in range(4))
        wi0, wq0, wi1, wq1 = (self.table[:, k] for k in range(4))
        real = i0 * wi0 + q0 * wq0 + i1 * wi1 + q1 * wq1
        imag = q0 * wi0 - i0 * wq0 + q1 * wi1 - i1 * wq1
        self.zr = real >> 9
        self.zi = imag >> 9
        if self.trace:
            for n in range(self.symbols):
                pairs = np.stack([self.zr[0, n], self.zi[0, n]], axis=-1).ravel()
                self.trace.add("correlations.txt", f"{n} {int_list(pairs)}")

    def run(self):
        for iteration in range(1, self.iterations + 1):
            self.demodulator_pass(iteration)
            self.decoder_pass(iteration)
        header = np.full((self.bursts, 1), header_word(self.symbols, self.iterations), dtype=np.uint32)
        words = np.concatenate([header, pack_decisions(self.decisions)], axis=1)
        if self.trace:
            for word in words[0]:
                self.trace.add("output.txt", f"{int(word):08x}")
        return words

    # Demodulator

    def a_priori(self, n, first):
        if first:
            return np.zeros((self.bursts, 2), dtype=np.int64)
        return self.llr[:, self.ilv[2 * n:2 * n + 2]]

    @staticmethod
    def rotate(reference_r, reference_i):
        s = reference_r + reference_i
        d = reference_r - reference_i
        big_s = (17 * s) >> 5
        big_d = (17 * d) >> 5
        rotated_r = ROTATE_SIGN_R * np.where(ROTATE_SUM_R, big_s, big_d)
        rotated_i = ROTATE_SIGN_I * np.where(ROTATE_SUM_I, big_s, big_d)
        return rotated_r, rotated_i

    def branch_metrics(self, n, rotated_r, rotated_i, prior):
        # Index by state (a, b) and predecessor column x
        ap = HIGH_BIT[None, :] * prior[:, :1] + LOW_BIT[None, :] * prior[:, 1:]
        zr = self.zr[:, n, :, None]
        zi = self.zi[:, n, :, None]
        channel_part = (zr * rotated_r[:, PREDECESSOR] + zi * rotated_i[:, PREDECESSOR]) >> 6
        return channel_part + ap[:, STATE_A][:, :, None]

    def demodulator_pass(self, iteration):
        first = iteration == 1
        ring = np.zeros((self.bursts, RING_SLOTS, 3, 16), dtype=np.int64)

        # Write the start values of time point 0
        if self.trace:
            self.trace_forward(iteration, 0, ring[0, 0])

        for w in range(self.windows):
            start = DEMOD_WINDOW * w
            stop = min(start + DEMOD_WINDOW, self.symbols)

            # Reload the start point from the ring
            metric = ring[:, start % RING_SLOTS, 0].copy()
            reference_r = ring[:, start % RING_SLOTS, 1].copy()
            reference_i = ring[:, start % RING_SLOTS, 2].copy()

            # Run the forward recursion
            for n in range(start, stop):
                prior = self.a_priori(n, first)
                rotated_r, rotated_i = self.rotate(reference_r, reference_i)
                branch = self.branch_metrics(n, rotated_r, rotated_i, prior)
                candidates = wrap(metric[:, PREDECESSOR] + branch, METRIC_BITS)
                metric, _, wins, widest = max_star4(candidates, METRIC_BITS)
                survivor_r = np.where(wins, rotated_r[:, PREDECESSOR], 0).sum(axis=-1)
                survivor_i = np.where(wins, rotated_i[:, PREDECESSOR], 0).sum(axis=-1)
                reference_r = saturate(survivor_r + self.zr[:, n], REFERENCE_BITS)
                reference_i = saturate(survivor_i + self.zi[:, n], REFERENCE_BITS)
                slot = (n + 1) % RING_SLOTS
                ring[:, slot, 0] = metric
                ring[:, slot, 1] = reference_r
                ring[:, slot, 2] = reference_i
                self.note("forward_candidates", widest, CANDIDATE_SPREAD_BOUND)
                self.note("forward_spread", spread(metric, METRIC_BITS), METRIC_SPREAD_BOUND)
                if self.trace:
                    self.trace_forward(iteration, n + 1, ring[0, slot])

            # Load the boundary metric
            if first or w == self.windows - 1:
                backward = np.zeros((self.bursts, 16), dtype=np.int64)
            else:
                backward = wrap(self.boundary[:, w], METRIC_BITS)
            if self.trace:
                self.trace.add("backward.txt", f"{iteration} {w} {stop} {hex_list(backward[0], 4)}")

            # Run the backward recursion and the LLR unit
            for n in range(stop - 1, start - 1, -1):
                slot = n % RING_SLOTS
                start_metric = ring[:, slot, 0]
                prior = self.a_priori(n, first)
                rotated_r, rotated_i = self.rotate(ring[:, slot, 1], ring[:, slot, 2])
                branch = self.branch_metrics(n, rotated_r, rotated_i, prior)
                successor_branch = branch[:, SUCCESSOR, STATE_X[:, None]]
                extended = wrap(backward[:, SUCCESSOR] + successor_branch, METRIC_BITS)
                updated, _, _, widest = max_star4(extended, METRIC_BITS)
                self.note("backward_candidates", widest, CANDIDATE_SPREAD_BOUND)
                self.llr_unit(iteration, n, start_metric, backward, extended, prior)
                backward = updated
                self.note("backward_spread", spread(backward, METRIC_BITS), METRIC_SPREAD_BOUND)
                if self.trace:
                    self.trace.add("backward.txt", f"{iteration} {w} {n} {hex_list(backward[0], 4)}")

            # Keep B(48w) for window w - 1 as a 16-bit field
            if w > 0:
                self.boundary[:, w - 1] = sext(backward, METRIC_BITS)

    def llr_unit(self, iteration, n, start_metric, backward, extended, prior):
        forward_part = sext(start_metric - start_metric[:, :1], METRIC_BITS)
        backward_part = sext(extended - backward[:, :1, None], METRIC_BITS)
        totals = forward_part[:, :, None] + backward_part
        best = totals.max(axis=1)
        high = np.maximum(best[:, 2], best[:, 3]) - np.maximum(best[:, 0], best[:, 1])
        low = np.maximum(best[:, 1], best[:, 2]) - np.maximum(best[:, 0], best[:, 3])
        extrinsic_high = sat127(high - prior[:, 0])
        extrinsic_low = sat127(low - prior[:, 1])
        self.llr[:, self.ilv[2 * n]] = extrinsic_high
        self.llr[:, self.ilv[2 * n + 1]] = extrinsic_low
        if self.trace:
            fields = [iteration, n, self.ilv[2 * n], self.ilv[2 * n + 1], prior[0, 0], prior[0, 1]]
            fields += list(best[0]) + [extrinsic_high[0], extrinsic_low[0]]
            self.trace.add("llr.txt", int_list(fields))

    def trace_forward(self, iteration, point, slot):
        line = f"{iteration} {point} {hex_list(slot[0], 4)} {int_list(slot[1])} {int_list(slot[2])}"
        self.trace.add("forward.txt", line)

    # Decoder

    def decoder_pass(self, iteration):
        first = iteration == 1
        last = iteration == self.iterations
        symbols = self.symbols
        channel_1 = self.llr[:, 0::2].copy()
        channel_2 = self.llr[:, 1::2].copy()
        branch = (CODED_1[None, None] * channel_1[:, :, None, None]
                  + CODED_2[None, None] * channel_2[:, :, None, None])

        # Run the forward recursion
        alpha = np.zeros((self.bursts, symbols + 1, 4), dtype=np.int64)
        alpha[:, 0] = wrap(DECODER_EDGE, DECODER_BITS)
        for i in range(symbols):
            candidates = wrap(alpha[:, i, DECODER_PREDECESSOR]
                              + branch[:, i, DECODER_PREDECESSOR, DECODER_PREDECESSOR_INPUT[:, None]],
                              DECODER_BITS)
            alpha[:, i + 1], gap = max_star2(candidates[..., 0], candidates[..., 1], DECODER_BITS)
            self.note("decoder_candidates", gap, DECODER_CANDIDATE_BOUND)
            self.note("alpha_spread", spread(alpha[:, i + 1], DECODER_BITS), DECODER_SPREAD_BOUND)

        lines = {}
        for v in range(self.decoder_windows):
            start = DECODER_WINDOW * v
            stop = min(start + DECODER_WINDOW, symbols)

            # Load the boundary metric
            if v == self.decoder_windows - 1:
                beta = np.broadcast_to(wrap(DECODER_EDGE, DECODER_BITS), (self.bursts, 4)).copy()
            elif first:
                beta = np.zeros((self.bursts, 4), dtype=np.int64)
            else:
                beta = wrap(self.decoder_boundary[:, v], DECODER_BITS)

            # Run the backward recursion with the outputs
            for i in range(stop - 1, start - 1, -1):
                extended = wrap(beta[:, DECODER_NEXT] + branch[:, i], DECODER_BITS)
                updated, gap = max_star2(extended[..., 0], extended[..., 1], DECODER_BITS)
                self.note("decoder_candidates", gap, DECODER_CANDIDATE_BOUND)
                totals = (sext(alpha[:, i] - alpha[:, i, :1], DECODER_BITS)[:, :, None]
                          + branch[:, i]
                          + sext(beta[:, DECODER_NEXT] - beta[:, :1, None], DECODER_BITS))
                extrinsic_1, extrinsic_2 = self.decoder_outputs(totals, channel_1[:, i], channel_2[:, i])
                decision = None
                if last and i < self.information_bits:
                    decision = (totals[:, :, 1].max(axis=1) > totals[:, :, 0].max(axis=1)).astype(np.int64)
                    self.decisions[:, i] = decision
                if not last:
                    self.llr[:, 2 * i] = extrinsic_1
                    self.llr[:, 2 * i + 1] = extrinsic_2
                if self.trace:
                    shown = "-" if decision is None else str(int(decision[0]))
                    lines[i] = (f"{iteration} {i} {hex_list(alpha[0, i], 3)} {hex_list(beta[0], 3)}"
                                f" {hex_list(updated[0], 3)} {channel_1[0, i]} {channel_2[0, i]}"
                                f" {extrinsic_1[0]} {extrinsic_2[0]} {shown}")
                beta = updated
                self.note("beta_spread", spread(beta, DECODER_BITS), DECODER_SPREAD_BOUND)

            # Keep beta(64v) for window v - 1 as a 16-bit field
            if v > 0:
                self.decoder_boundary[:, v - 1] = sext(beta, DECODER_BITS)

        if self.trace:
            for i in range(symbols):
                self.trace.add("decoder.txt", lines[i])

    @staticmethod
    def decoder_outputs(totals, channel_1, channel_2):
        flat = totals.reshape(totals.shape[0], 8)
        coded_1 = CODED_1.ravel().astype(bool)
        coded_2 = CODED_2.ravel().astype(bool)
        posterior_1 = flat[:, coded_1].max(axis=1) - flat[:, ~coded_1].max(axis=1)
        posterior_2 = flat[:, coded_2].max(axis=1) - flat[:, ~coded_2].max(axis=1)
        return sat127(posterior_1 - channel_1), sat127(posterior_2 - channel_2)


def receive(beats, table_words=None, iterations=RESET_ITERATIONS, trace_folder=None):
    if table_words is None:
        table_words = waveform_table()
    trace = Trace() if trace_folder else None
    receiver = Receiver(beats, table_words, iterations, trace)
    words = receiver.run()
    if trace:
        trace.write(trace_folder, TRACE_HEADERS)
    return words, receiver.figures


# Case files

def read_case(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            values.append(int(line, 16))
    symbols, count, iterations, flags = values[:4]
    table = np.array(values[4:20], dtype=np.uint32)
    beats = np.array(values[20:20 + symbols], dtype=np.uint32)
    expected = np.array(values[20 + symbols:20 + symbols + count], dtype=np.uint32)
    if len(values) != 20 + symbols + count:
        raise ValueError(f"{path}: {len(values)} words, expected {20 + symbols + count}")
    return {"symbols": symbols, "iterations": iterations, "flags": flags,
            "table": table, "beats": beats, "expected": expected}


def default_trace_folder(name):
    return os.path.join(ROOT, "build", "model", name)


def command_case(arguments):
    case = read_case(arguments.file)
    name = os.path.splitext(os.path.basename(arguments.file))[0]
    folder = arguments.trace or (default_trace_folder(name) if arguments.write_trace else None)
    print(f"decoding {arguments.file}: N {case['symbols']}, I {case['iterations']}")
    words, figures = receive(case["beats"], case["table"], case["iterations"], folder)
    mismatches = np.flatnonzero(words[0] != case["expected"])
    print_figures(figures)
    if folder:
        print(f"trace written to {folder}")
    if mismatches.size:
        print(f"FAIL: {mismatches.size} of {words.shape[1]} words differ, first at word {mismatches[0]}")
        return 1
    print(f"PASS: all {words.shape[1]} words match")
    return 0


def command_burst(arguments):
    rng = np.random.default_rng(arguments.seed)
    symbol_map = IDENTITY_MAP
    information, beats = transmit(rng, 1, arguments.symbols, arguments.ebn0, arguments.phase,
                                  arguments.frequency, symbol_map)
    folder = arguments.trace or (default_trace_folder(f"burst_{arguments.seed}") if arguments.write_trace else None)
    print(f"burst: N {arguments.symbols}, I {arguments.iterations}, Eb/N0 {arguments.ebn0} dB,"
          f" seed {arguments.seed}")
    words, figures = receive(beats, None, arguments.iterations, folder)
    decided = unpack_decisions(words[:, 1:], arguments.symbols - 2)
    errors = int((decided != information).sum())
    print(f"bit errors: {errors} of {information.size}")
    print_figures(figures)
    if folder:
        print(f"trace written to {folder}")
    return 0


def print_figures(figures):
    bounds = {
        "forward_spread": METRIC_SPREAD_BOUND,
        "backward_spread": METRIC_SPREAD_BOUND,
        "forward_candidates": CANDIDATE_SPREAD_BOUND,
        "backward_candidates": CANDIDATE_SPREAD_BOUND,
        "alpha_spread": DECODER_SPREAD_BOUND,
        "beta_spread": DECODER_SPREAD_BOUND,
        "decoder_candidates": DECODER_CANDIDATE_BOUND,
    }
    for name, value in figures.items():
        print(f"  largest {name.replace('_', ' ')}: {value} (bound {bounds[name]})")


def main():
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of demod_slice: transmitter, channel and receiver.")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="decode a golden case file and compare its expected words")
    case.add_argument("file", help="case file in tests/cases")
    case.add_argument("--trace", metavar="FOLDER", help="write a per-symbol trace to FOLDER")
    case.add_argument("--write-trace", action="store_true",
                      help="write the trace to build/model/NAME")
    case.set_defaults(handler=command_case)

    burst = commands.add_parser("burst", help="transmit one random burst, decode it and count bit errors")
    burst.add_argument("--symbols", type=int, default=1024, help="burst length N (default 1024)")
    burst.add_argument("--iterations", type=int, default=RESET_ITERATIONS, help="iterations (default 4)")
    burst.add_argument("--ebn0", type=float, default=None, help="Eb/N0 in dB (default: no noise)")
    burst.add_argument("--phase", type=float, default=None,
                       help="carrier phase offset in radians (default: random)")
    burst.add_argument("--frequency", type=float, default=0.0,
                       help="frequency error in cycles per symbol (default 0)")
    burst.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    burst.add_argument("--trace", metavar="FOLDER", help="write a per-symbol trace to FOLDER")
    burst.add_argument("--write-trace", action="store_true",
                       help="write the trace to build/model/burst_SEED")
    burst.set_defaults(handler=command_burst)

    arguments = parser.parse_args()
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
