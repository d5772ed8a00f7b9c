import argparse

import numpy as np

import kkr_model as model

LOOP_DELAY = model.BIAS_EDGE
SETTLE_BAND = 0.02

# STEP SCENARIO
# Every sample steps from 60 to 160 counts with the target at 32.0 counts, so the bias moves
# from 28.0 to 128.0 counts and no intensity reaches the clamp floor on the way.
STEP_BEFORE = 60
STEP_AFTER = 160
STEP_TARGET = 32 * 16


def characteristic_roots(k):
    coefficients = np.zeros(LOOP_DELAY + 1)
    coefficients[0] = 1.0
    coefficients[1] = -1.0
    coefficients[-1] = 2.0 ** -k
    return np.roots(coefficients)


def step_response(k, cycles):
    start = 16 * STEP_BEFORE - STEP_TARGET
    final = 16 * STEP_AFTER - STEP_TARGET
    config = model.LaneConfig(k=k, target=STEP_TARGET, bias=start)
    samples = np.full((cycles, config.vector_samples), STEP_AFTER)
    _, bias, _, _ = model.bias_loop(samples, np.ones(cycles, dtype=bool), config)
    return bias, start, final


def linear_response(k, vectors):
    """Float loop for a unit step, bias[v] = accumulator after vector v - 8."""
    gain = 2.0 ** -k
    acc = np.zeros(vectors)
    bias = np.zeros(vectors)
    for vector in range(vectors):
        bias[vector] = acc[vector - LOOP_DELAY] if vector >= LOOP_DELAY else 0.0
        acc[vector] = (acc[vector - 1] if vector else 0.0) + gain * (1.0 - bias[vector])
    return bias


def settle(bias, start, final):
    step = final - start
    overshoot = max(0.0, (bias.max() - final) / step)
    outside = np.flatnonzero(np.abs(bias - final) > SETTLE_BAND * abs(step))
    settled = int(outside[-1]) + 1 if len(outside) else 0
    return overshoot, settled, int(bias[-1]) - final


def main():
    parser = argparse.ArgumentParser(description="Bias loop roots and step response.")
    parser.add_argument("--cycles", type=int, default=12000)
    args = parser.parse_args()

    print("roots of z^8 - z^7 + 2^-k and the float step response")
    print(f"{'k':>3s} {'largest |z|':>12s} {'overshoot':>10s}")
    for k in range(2, 6):
        largest = np.abs(characteristic_roots(k)).max()
        bias = linear_response(k, 400)
        overshoot = "grows" if largest > 1.0 else f"{max(0.0, bias.max() - 1.0):.1%}"
        print(f"{k:3d} {largest:12.4f} {overshoot:>10s}")

    print()
    print(f"bit-exact step response, samples {STEP_BEFORE} -> {STEP_AFTER}, target {STEP_TARGET / 16:.1f} counts")
    print(f"{'k':>3s} {'overshoot':>10s} {'settled':>8s} {'final error':>12s}")
    for k in range(model.K_MIN, model.K_MAX + 1):
        bias, start, final = step_response(k, args.cycles)
        overshoot, settled, residual = settle(bias, start, final)
        print(f"{k:3d} {overshoot:10.1%} {settled:8d} {residual:12d}")
    print(f"settled: vectors until the bias stays within {SETTLE_BAND:.0%} of the step; "
          "final error in 1/16 count")


if __name__ == "__main__":
    main()
