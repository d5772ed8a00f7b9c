import argparse

import numpy as np

import kkr_arith as arith
import kkr_model as model

SEED = 20240611


def figures(error):
    error = np.asarray(error, dtype=float).ravel()
    return float(np.abs(error).max()), float(np.sqrt(np.mean(error ** 2))), float(np.mean(error))


def wrap_phase(error):
    span = 1 << arith.PHASE_W
    return (error + span / 2) % span - span / 2


def sweep_log_sqrt():
    intensity = np.arange(arith.INTENSITY_FLOOR, arith.INTENSITY_MAX + 1)
    log_error = arith.log_eval(intensity) - arith.log_ref(intensity)
    sqrt_error = arith.sqrt_eval(intensity) - arith.sqrt_ref(intensity)
    return [("L", "every I code, 16..4095", "2^-8", figures(log_error)),
            ("A", "every I code, 16..4095", "2^-6", figures(sqrt_error))]


def sweep_sincos():
    theta = np.arange(1 << arith.PHASE_W)
    cos_value, sin_value = arith.sincos_eval(theta)
    cos_ref, sin_ref = arith.sincos_ref(theta)
    return [("cos", "every theta code", "2^-11", figures(cos_value - cos_ref)),
            ("sin", "every theta code", "2^-11", figures(sin_value - sin_ref))]


def sweep_field():
    intensity = np.arange(arith.INTENSITY_FLOOR, arith.INTENSITY_MAX + 1)
    theta = np.arange(0, 1 << arith.PHASE_W, 251)
    amplitude = arith.sqrt_eval(intensity)[:, None]
    cos_value, sin_value = arith.sincos_eval(theta)
    field_i, field_q = arith.field_eval(amplitude, cos_value[None, :], sin_value[None, :])
    unit_i, unit_q = arith.field_ref(amplitude, cos_value[None, :], sin_value[None, :])
    unit = np.concatenate([(field_i - unit_i).ravel(), (field_q - unit_q).ravel()])

    angle = 2 * np.pi * theta / (1 << arith.PHASE_W)
    exact = 32.0 * np.sqrt(intensity)[:, None] * np.exp(1j * angle)[None, :]
    chain = np.concatenate([(field_i - exact.real).ravel(), (field_q - exact.imag).ravel()])
    span = f"every I code x {theta.size} theta codes"
    return [("field, multiply alone", span, "2^-5", figures(unit)),
            ("field from I and theta", span, "2^-5", figures(chain))]


def sweep_fir(count):
    rng = np.random.default_rng(SEED)
    low = arith.log_eval(arith.INTENSITY_FLOOR)
    high = arith.log_eval(arith.INTENSITY_MAX)
    windows = rng.integers(low, high + 1, size=(count, arith.FIR_TAPS))

    # Worst case for the tap rounding: every difference at full swing with the sign of its tap error.
    tap_error = arith.FIR_TAP / (1 << arith.FIR_SH) - arith.FIR_GAIN
    worst = np.full(arith.FIR_TAPS, (low + high) // 2)
    for index, error in enumerate(tap_error):
        lag = 2 * index + 1
        sign = 1 if error > 0 else -1
        worst[arith.FIR_HALF - lag] = high if sign > 0 else low
        worst[arith.FIR_HALF + lag] = low if sign > 0 else high
    windows = np.vstack([windows, worst, low + high - worst])

    error = wrap_phase(arith.fir_eval(windows) - arith.fir_ref(windows))
    return [("phi", f"{count} random windows and the two worst-case windows", "2^-16 turn",
             figures(error))]


def sweep_decimator(count):
    rng = np.random.default_rng(SEED + 1)
    windows = rng.integers(arith.FIELD_MIN, arith.FIELD_MAX + 1, size=(count, arith.HB_TAPS))
    reference = arith.hb_ref(windows)
    inside = (reference >= arith.FIELD_MIN - 0.5) & (reference < arith.FIELD_MAX + 0.5)
    error = arith.hb_eval(windows)[inside] - reference[inside]
    share = 1.0 - inside.mean()
    return [("decimator", f"{count} random full-range windows ({share:.1%} saturate, excluded)",
             "2^-5", figures(error))]


def sweep_lane(cycles):
    rng = np.random.default_rng(SEED + 2)
    config = model.LaneConfig(freeze=True, bias=0x200, nco_freq=0x02A3D7)
    samples = rng.integers(0, 256, size=(cycles, config.vector_samples))
    result = model.run_lane(samples, np.ones(cycles, dtype=bool), config)
    field, out = model.run_lane_float(result)
    valid = result.fld_valid
    field_error = np.concatenate([(result.field_i - field.real)[valid].ravel(),
                                  (result.field_q - field.imag)[valid].ravel()])
    out_error = np.concatenate([(result.out_i - out.real)[valid].ravel(),
                                (result.out_q - out.imag)[valid].ravel()])
    span = f"{cycles} random vectors, bias 32.0, f = 0x02A3D7"
    return [("lane field before decimation", span, "2^-5", figures(field_error)),
            ("lane output", span, "2^-5", figures(out_error))]


def main():
    parser = argparse.ArgumentParser(description="Error of every arithmetic unit against its float reference.")
    parser.add_argument("--windows", type=int, default=1 << 20, help="random FIR and decimator windows")
    parser.add_argument("--cycles", type=int, default=2000, help="vectors in the lane run")
    args = parser.parse_args()

    rows = []
    rows += sweep_log_sqrt()
    rows += sweep_sincos()
    rows += sweep_field()
    rows += sweep_fir(args.windows)
    rows += sweep_decimator(args.windows)
    rows += sweep_lane(args.cycles)

    print(f"{'quantity':30s} {'LSB':>11s} {'max':>7s} {'rms':>7s} {'mean':>8s}  inputs")
    for name, span, lsb, (largest, rms, mean) in rows:
        print(f"{name:30s} {lsb:>11s} {largest:7.3f} {rms:7.3f} {mean:8.3f}  {span}")


if __name__ == "__main__":
    main()
