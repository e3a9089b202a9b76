#!/usr/bin/env python3
# Bit error rate sweep of the reference model

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import demod_model as model  # noqa: E402

FREQUENCY = 0.001
SPREAD_NAMES = ("forward_spread", "backward_spread", "forward_candidates", "backward_candidates",
                "alpha_spread", "beta_spread", "decoder_candidates")
BOUNDS = {
    "forward_spread": model.METRIC_SPREAD_BOUND,
    "backward_spread": model.METRIC_SPREAD_BOUND,
    "forward_candidates": model.CANDIDATE_SPREAD_BOUND,
    "backward_candidates": model.CANDIDATE_SPREAD_BOUND,
    "alpha_spread": model.DECODER_SPREAD_BOUND,
    "beta_spread": model.DECODER_SPREAD_BOUND,
    "decoder_candidates": model.DECODER_CANDIDATE_BOUND,
}
LABELS = {
    "forward_spread": "Forward metrics A",
    "backward_spread": "Backward metrics B",
    "forward_candidates": "Forward candidates",
    "backward_candidates": "Backward candidates",
    "alpha_spread": "Decoder alpha",
    "beta_spread": "Decoder beta",
    "decoder_candidates": "Decoder candidates",
}


def run_batch(task):
    ebn0, iterations, seed, bursts, symbols = task
    rng = np.random.default_rng(seed)
    information, beats = model.transmit(rng, bursts, symbols, ebn0, None, FREQUENCY)
    words, figures = model.receive(beats, None, iterations)
    decided = model.unpack_decisions(words[:, 1:], symbols - 2)
    wrong = decided != information
    return ebn0, iterations, int(wrong.sum()), int(wrong.any(axis=1).sum()), figures


def format_rate(errors, bits):
    if errors == 0:
        return f"< {1.0 / bits:.1e}"
    return f"{errors / bits:.2e}"


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Decoded bit error rate of the reference model over Eb/N0.")
    parser.add_argument("--start", type=float, default=4.0, help="first Eb/N0 in dB (default 4)")
    parser.add_argument("--stop", type=float, default=12.0, help="last Eb/N0 in dB (default 12)")
    parser.add_argument("--step", type=float, default=2.0, help="Eb/N0 step in dB (default 2)")
    parser.add_argument("--iterations", type=int, nargs="+", default=[1, 4],
                        help="iteration counts to compare (default 1 4)")
    parser.add_argument("--bursts", type=int, default=256, help="bursts a point (default 256)")
    parser.add_argument("--batch", type=int, default=16, help="bursts a task (default 16)")
    parser.add_argument("--symbols", type=int, default=1024, help="burst length N (default 1024)")
    parser.add_argument("--jobs", type=int, default=8, help="worker processes (default 8)")
    parser.add_argument("--seed", type=int, default=2000, help="first seed (default 2000)")
    parser.add_argument("--out", default=os.path.join(model.ROOT, "runs", "model_ber.rst"),
                        help="results file (default runs/model_ber.rst)")
    arguments = parser.parse_args()

    points = list(np.arange(arguments.start, arguments.stop + arguments.step / 2, arguments.step))
    batches = -(-arguments.bursts // arguments.batch)
    tasks = []
    for p, ebn0 in enumerate(points):
        for iterations in arguments.iterations:
            for b in range(batches):
                # Share the bursts between iteration counts so that they see the same noise
                seed = arguments.seed + 1000 * p + b
                tasks.append((float(ebn0), iterations, seed, arguments.batch, arguments.symbols))

    print(f"sweeping {len(points)} points, iterations {arguments.iterations},"
          f" {batches * arguments.batch} bursts of {arguments.symbols} symbols a point,"
          f" {arguments.jobs} jobs")
    started = time.time()
    errors = {}
    failed_bursts = {}
    largest = dict.fromkeys(SPREAD_NAMES, 0)
    with multiprocessing.Pool(arguments.jobs) as pool:
        for done, result in enumerate(pool.imap_unordered(run_batch, tasks), 1):
            ebn0, iterations, bit_errors, burst_errors, figures = result
            key = (ebn0, iterations)
            errors[key] = errors.get(key, 0) + bit_errors
            failed_bursts[key] = failed_bursts.get(key, 0) + burst_errors
            for name in SPREAD_NAMES:
                largest[name] = max(largest[name], figures[name])
            if done % arguments.jobs == 0 or done == len(tasks):
                print(f"  {done} of {len(tasks)} batches, {time.time() - started:.0f} s", flush=True)
    elapsed = time.time() - started

    bursts = batches * arguments.batch
    bits = bursts * (arguments.symbols - 2)
    header = ["Eb/N0 (dB)"]
    for iterations in arguments.iterations:
        header += [f"BER, I = {iterations}", f"Burst errors, I = {iterations}"]
    rows = []
    for ebn0 in points:
        row = [f"{ebn0:g}"]
        for iterations in arguments.iterations:
            key = (float(ebn0), iterations)
            row += [format_rate(errors[key], bits), f"{failed_bursts[key]} of {bursts}"]
        rows.append(row)
        print("  " + ", ".join(row))
    spread_rows = [[LABELS[name], f"{largest[name]:,}", f"{BOUNDS[name]:,}"] for name in SPREAD_NAMES]
    for label, value, bound in spread_rows:
        print(f"  largest spread, {label}: {value} (bound {bound})")

    command = "python3 model/ber_sweep.py " + " ".join(sys.argv[1:])
    lines = [
        "Reference model bit error rate",
        "==============================",
        "",
        "This table was made by the command below, in "
        f"{elapsed / 60:.1f} minutes on {arguments.jobs} processes.",
        "",
        "::",
        "",
        f"    {command.strip()}",
        "",
        f"Each point decodes {bursts:,} bursts of {arguments.symbols:,} symbols"
        f" ({bits:,} information bits) with the reset waveform table, a random carrier phase"
        f" and a frequency error of {FREQUENCY} cycles a symbol. Eb/N0 takes the energy of the two"
        " samples of a symbol at amplitude 64 as Es, spreads it over the N - 2 information bits of"
        " the burst, and takes N0 as the noise variance of one complex sample. The same bursts are"
        " decoded at each iteration count. A rate shown as an upper limit had no bit error.",
        "",
    ]
    lines += rst_table(header, rows)
    lines += [
        "",
        "The largest metric spreads over all bursts, against the bounds that the model asserts, are:",
        "",
    ]
    lines += rst_table(["Metric", "Largest spread", "Bound"], spread_rows)
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.out} in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
