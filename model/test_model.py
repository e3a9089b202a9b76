#!/usr/bin/env python3
# Reference model self-tests

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import demod_model as model  # noqa: E402

RESET_TABLE = (
    0xE78383E7, 0x8316B768, 0x147D426C, 0x7EEF7EEF,
    0xB79883EA, 0x9647B96A, 0x446B446B, 0x6CBE7DEC,
    0x94BE83EC, 0xBC6BBC6B, 0x6A47476A, 0x49987DEA,
    0x82EF82EF, 0xEC7DBE6C, 0x7D164968, 0x19837DE7,
)


def counter_walk(symbols, backwards=False):
    total = 2 * symbols
    rows = -(-total // 32)
    order = []
    skips = []
    columns = range(31, -1, -1) if backwards else range(32)
    for m in columns:
        column = model.bit_reverse5(m)
        skipped = 0
        row_order = range(rows - 1, -1, -1) if backwards else range(rows)
        for r in row_order:
            position = 32 * r + column
            if position >= total:
                skipped += 1
                continue
            order.append(position)
        skips.append(skipped)
    return np.array(order), max(skips)


def test_interleaver():
    for symbols in range(model.MIN_SYMBOLS, model.MAX_SYMBOLS + 1):
        ilv = model.interleaver(symbols)
        assert np.array_equal(np.sort(ilv), np.arange(2 * symbols)), f"N {symbols}: not a permutation"
        forward, forward_skips = counter_walk(symbols)
        backward, backward_skips = counter_walk(symbols, backwards=True)
        assert np.array_equal(forward, ilv), f"N {symbols}: counter order differs"
        assert np.array_equal(backward, ilv[::-1]), f"N {symbols}: backward counter order differs"
        assert forward_skips <= 1 and backward_skips <= 1, f"N {symbols}: more than one skip a column"


def test_encoder():
    rng = np.random.default_rng(1)
    for symbols in (16, 17, 200, 1024):
        information = (rng.random((8, symbols - 2)) < 0.5).astype(np.int64)
        coded = model.encode(information)
        for burst in range(8):
            state = 0
            for i in range(symbols):
                u = int(information[burst, i]) if i < symbols - 2 else 0
                c1 = model.CODED_1[state, u]
                c2 = model.CODED_2[state, u]
                assert coded[burst, 2 * i] == c1 and coded[burst, 2 * i + 1] == c2, "coded bit differs"
                state = model.DECODER_NEXT[state, u]
            assert state == 0, f"N {symbols}: encoder ends in state {state}"


def test_reset_table():
    table = model.waveform_table()
    assert tuple(int(v) for v in table) == RESET_TABLE, "nominal table differs from the reset values"


def test_modulo_arithmetic():
    assert model.wrap(-1, 14) == 16383
    assert model.sext(8191, 14) == 8191 and model.sext(8192, 14) == -8192
    assert model.at_least(5, 16383, 14) and not model.at_least(16383, 5, 14)
    candidates = np.array([[10, 30, 30, 2], [16380, 5, 5, 16383]])
    value, winner, _, widest = model.max_star4(candidates, 14)
    assert list(winner) == [1, 1], "ties must take the lowest index, across the wrap"
    assert list(value) == [35, 10], "max* correction"
    assert list(widest) == [28, 9]
    assert list(model.CORRECTION[np.minimum(np.array([0, 3, 4, 27, 28, 400]) >> 2, 7)]) == [5, 5, 3, 0, 0, 0]


def test_output_words():
    header = model.header_word(1024, 4)
    assert header & 0x7FF == 1024 and (header >> 11) & 0x7FF == 1022 and (header >> 22) & 0xF == 4
    assert header >> 26 == 0
    bits = np.zeros((1, 33), dtype=np.int64)
    bits[0, 0] = 1
    bits[0, 32] = 1
    words = model.pack_decisions(bits)
    assert list(words[0]) == [1, 1]


def test_noiseless_bursts():
    rng = np.random.default_rng(2)
    for symbols in (16, 17, 48, 49, 96, 97, 200, 1024):
        information, beats = model.transmit(rng, 2, symbols, None, None, 0.002)
        words, _ = model.receive(beats, None, 4)
        decided = model.unpack_decisions(words[:, 1:], symbols - 2)
        errors = int((decided != information).sum())
        assert errors == 0, f"N {symbols}: {errors} bit errors without noise"
        print(f"    N {symbols}: no bit error", flush=True)


def test_programmed_table():
    rng = np.random.default_rng(3)
    symbol_map = (1, 3, 0, 2)
    table = model.waveform_table(100, symbol_map)
    information, beats = model.transmit(rng, 2, 120, None, 0.5, 0.001, symbol_map)
    words, _ = model.receive(beats, table, 2)
    assert (model.unpack_decisions(words[:, 1:], 118) == information).all(), "programmed table fails"
    words, _ = model.receive(beats, None, 2)
    errors = int((model.unpack_decisions(words[:, 1:], 118) != information).sum())
    assert errors > 20, "the reset table must not decode samples made for the programmed table"


def test_spread_check_fires():
    rng = np.random.default_rng(4)
    information, beats = model.transmit(rng, 1, 64, None, None, 0.0)
    saved = model.METRIC_SPREAD_BOUND
    model.METRIC_SPREAD_BOUND = 100
    try:
        model.receive(beats, None, 1)
    except AssertionError as error:
        print(f"    fired as expected: {error}")
    else:
        raise AssertionError("a spread above a lowered bound went unnoticed")
    finally:
        model.METRIC_SPREAD_BOUND = saved


# Scalar receiver, written apart from the vectorized one

def scalar_wrap(x, bits):
    return x % (1 << bits)


def scalar_sext(x, bits):
    x %= 1 << bits
    return x - (1 << bits) if x >= 1 << (bits - 1) else x


def scalar_at_least(x, y, bits):
    return scalar_wrap(x - y, bits) < 1 << (bits - 1)


def scalar_correction(difference):
    return (5, 3, 2, 1, 1, 0, 0, 0)[min(difference // 4, 7)]


def scalar_max_star4(candidates):
    winner = 0
    for i in range(1, 4):
        if not scalar_at_least(candidates[winner], candidates[i], 14):
            winner = i
    others = [candidates[j] for j in range(4) if j != winner]
    runner = others[0]
    for other in others[1:]:
        if not scalar_at_least(runner, other, 14):
            runner = other
    best = candidates[winner]
    return scalar_wrap(best + scalar_correction(scalar_wrap(best - runner, 14)), 14), winner


def scalar_max_star2(first, second):
    if scalar_at_least(first, second, 12):
        return scalar_wrap(first + scalar_correction(scalar_wrap(first - second, 12)), 12)
    return scalar_wrap(second + scalar_correction(scalar_wrap(second - first, 12)), 12)


def scalar_byte(word, k):
    value = (word >> (8 * k)) & 255
    return value - 256 if value >= 128 else value


def scalar_interleaver(symbols):
    total = 2 * symbols
    order = []
    for m in range(32):
        column = int(format(m, "05b")[::-1], 2)
        order.extend(p for p in range(column, 32 * ((total + 31) // 32), 32) if p < total)
    return order


def scalar_rotate(reference, x):
    s = reference[0] + reference[1]
    d = reference[0] - reference[1]
    big_s = (17 * s) // 32
    big_d = (17 * d) // 32
    return [(-big_d, -big_s), (big_s, -big_d), (big_d, big_s), (-big_s, big_d)][x]


def scalar_receive(beats, table_words, iterations):
    symbols = len(beats)
    samples = [[scalar_byte(int(b), k) for k in range(4)] for b in beats]
    table = [[scalar_byte(int(w), k) for k in range(4)] for w in table_words]
    zr = [[0] * 16 for _ in range(symbols)]
    zi = [[0] * 16 for _ in range(symbols)]
    for n, (i0, q0, i1, q1) in enumerate(samples):
        for entry, (wi0, wq0, wi1, wq1) in enumerate(table):
            zr[n][entry] = (i0 * wi0 + q0 * wq0 + i1 * wi1 + q1 * wq1) // 512
            zi[n][entry] = (q0 * wi0 - i0 * wq0 + q1 * wi1 - i1 * wq1) // 512
    ilv = scalar_interleaver(symbols)
    gray = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}
    llr = [0] * (2 * symbols)
    windows = (symbols + 47) // 48
    boundary = [[0] * 16 for _ in range(windows)]
    decoder_windows = (symbols + 63) // 64
    decoder_boundary = [[0] * 4 for _ in range(decoder_windows)]
    snapshots = []
    decisions = [0] * (symbols - 2)

    def branch(n, a, predecessor, reference, prior):
        b, x = predecessor >> 2, predecessor & 3
        qr, qi = scalar_rotate(reference, x)
        ap = gray[a][0] * prior[0] + gray[a][1] * prior[1]
        return (zr[n][4 * a + b] * qr + zi[n][4 * a + b] * qi) // 64 + ap

    for iteration in range(1, iterations + 1):
        first = iteration == 1
        last = iteration == iterations
        ring = [None] * 49
        ring[0] = ([0] * 16, [(0, 0)] * 16)
        for w in range(windows):
            start, stop = 48 * w, min(48 * w + 48, symbols)
            metric, reference = ring[start % 49]
            for n in range(start, stop):
                prior = (0, 0) if first else (llr[ilv[2 * n]], llr[ilv[2 * n + 1]])
                new_metric, new_reference = [0] * 16, [(0, 0)] * 16
                for a in range(4):
                    for b in range(4):
                        candidates = [scalar_wrap(metric[4 * b + x] + branch(n, a, 4 * b + x, reference[4 * b + x], prior), 14)
                                      for x in range(4)]
                        value, winner = scalar_max_star4(candidates)
                        qr, qi = scalar_rotate(reference[4 * b + winner], winner)
                        new_metric[4 * a + b] = value
                        new_reference[4 * a + b] = (max(-256, min(255, qr + zr[n][4 * a + b])),
                                                    max(-256, min(255, qi + zi[n][4 * a + b])))
                metric, reference = new_metric, new_reference
                ring[(n + 1) % 49] = (metric, reference)
            backward = [0] * 16 if first or w == windows - 1 else [scalar_wrap(v, 14) for v in boundary[w]]
            for n in range(stop - 1, start - 1, -1):
                start_metric, start_reference = ring[n % 49]
                prior = (0, 0) if first else (llr[ilv[2 * n]], llr[ilv[2 * n + 1]])
                updated = [0] * 16
                best = [None] * 4
                for predecessor in range(16):
                    b = predecessor >> 2
                    extended = [scalar_wrap(backward[4 * a + b] + branch(n, a, predecessor, start_reference[predecessor], prior), 14)
                                for a in range(4)]
                    updated[predecessor] = scalar_max_star4(extended)[0]
                    for a in range(4):
                        total = (scalar_sext(start_metric[predecessor] - start_metric[0], 14)
                                 + scalar_sext(extended[a] - backward[0], 14))
                        best[a] = total if best[a] is None else max(best[a], total)
                high = max(best[2], best[3]) - max(best[0], best[1])
                low = max(best[1], best[2]) - max(best[0], best[3])
                llr[ilv[2 * n]] = max(-127, min(127, high - prior[0]))
                llr[ilv[2 * n + 1]] = max(-127, min(127, low - prior[1]))
                backward = updated
            if w > 0:
                boundary[w - 1] = [scalar_sext(v, 14) for v in backward]
        snapshots.append(list(llr))

        # Decoder
        channel = [(llr[2 * i], llr[2 * i + 1]) for i in range(symbols)]

        def gd(i, state, u):
            u1, u2 = state >> 1, state & 1
            return (u ^ u1 ^ u2) * channel[i][0] + (u ^ u2) * channel[i][1]

        alpha = [[0, 3584, 3584, 3584]]
        for i in range(symbols):
            row = []
            for target in range(4):
                u, u1 = target >> 1, target & 1
                pair = [scalar_wrap(alpha[i][2 * u1 + u2] + gd(i, 2 * u1 + u2, u), 12) for u2 in (0, 1)]
                row.append(scalar_max_star2(pair[0], pair[1]))
            alpha.append(row)
        for v in range(decoder_windows):
            start, stop = 64 * v, min(64 * v + 64, symbols)
            if v == decoder_windows - 1:
                beta = [0, 3584, 3584, 3584]
            elif first:
                beta = [0, 0, 0, 0]
            else:
                beta = [scalar_wrap(x, 12) for x in decoder_boundary[v]]
            for i in range(stop - 1, start - 1, -1):
                totals = {}
                updated = []
                for state in range(4):
                    pair = []
                    for u in (0, 1):
                        following = 2 * u + (state >> 1)
                        pair.append(scalar_wrap(beta[following] + gd(i, state, u), 12))
                        totals[state, u] = (scalar_sext(alpha[i][state] - alpha[i][0], 12) + gd(i, state, u)
                                            + scalar_sext(beta[following] - beta[0], 12))
                    updated.append(scalar_max_star2(pair[0], pair[1]))
                posterior = []
                for coded in (lambda s, u: u ^ (s >> 1) ^ (s & 1), lambda s, u: u ^ (s & 1)):
                    ones = max(t for (s, u), t in totals.items() if coded(s, u))
                    zeros = max(t for (s, u), t in totals.items() if not coded(s, u))
                    posterior.append(ones - zeros)
                if last:
                    if i < symbols - 2:
                        ones = max(t for (s, u), t in totals.items() if u)
                        zeros = max(t for (s, u), t in totals.items() if not u)
                        decisions[i] = int(ones > zeros)
                else:
                    llr[2 * i] = max(-127, min(127, posterior[0] - channel[i][0]))
                    llr[2 * i + 1] = max(-127, min(127, posterior[1] - channel[i][1]))
                beta = updated
            if v > 0:
                decoder_boundary[v - 1] = [scalar_sext(x, 12) for x in beta]
        snapshots.append(list(llr))

    words = [symbols | ((symbols - 2) << 11) | (iterations << 22)]
    for k in range(0, symbols - 2, 32):
        words.append(sum(bit << j for j, bit in enumerate(decisions[k:k + 32])))
    return words, snapshots


def vector_snapshots(beats, table_words, iterations):
    receiver = model.Receiver(beats, table_words, iterations)
    snapshots = []
    for iteration in range(1, iterations + 1):
        receiver.demodulator_pass(iteration)
        snapshots.append(list(receiver.llr[0]))
        receiver.decoder_pass(iteration)
        snapshots.append(list(receiver.llr[0]))
    return snapshots


def test_scalar_receiver():
    folder = os.path.join(model.ROOT, "tests", "cases")
    for name in ("len16", "len17", "len49", "len97", "iter1", "iter8", "table", "noise_only", "lanes2"):
        case = model.read_case(os.path.join(folder, name + ".hex"))
        words, snapshots = scalar_receive(case["beats"], case["table"], case["iterations"])
        assert words == [int(v) for v in case["expected"]], f"{name}: scalar words differ from the case"
        expected = vector_snapshots(case["beats"], case["table"], case["iterations"])
        for index, (scalar, vector) in enumerate(zip(snapshots, expected)):
            assert scalar == vector, f"{name}: LLR banks differ after pass {index + 1}"
        print(f"    {name}: words and LLR banks after every pass agree", flush=True)


TESTS = [
    test_interleaver,
    test_encoder,
    test_reset_table,
    test_modulo_arithmetic,
    test_output_words,
    test_noiseless_bursts,
    test_programmed_table,
    test_spread_check_fires,
    test_scalar_receiver,
]


def main():
    failures = 0
    for test in TESTS:
        print(f"{test.__name__} ...", flush=True)
        started = time.time()
        try:
            test()
        except (AssertionError, OSError, ValueError) as error:
            failures += 1
            print(f"  FAIL: {error}")
            continue
        print(f"  pass ({time.time() - started:.1f} s)")
    if failures:
        print(f"FAIL: {failures} of {len(TESTS)} tests")
        return 1
    print(f"PASS: all {len(TESTS)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
