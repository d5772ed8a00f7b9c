import argparse
import sys
from pathlib import Path

import numpy as np

import kkr_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FORMAT_HELP = """\
Every scenario NAME gives four files, each starting with a // comment line that names the
generator and the scenario. All values are hexadecimal, one per line, for $readmemh.

  NAME.cfg.hex   32-bit words: SAMPLES_PER_TILE, FREEZE, LOOP_K, TARGET, BIAS, NCO_FREQ,
                 input lines, expected output lines, accumulator lines.
  NAME.in.hex    one line per clock cycle at the adc_data port, 1 + 16*S hex digits:
                 bit 64*S is adc_valid, bits 64*S-1..0 are adc_data (sample n at [8n +: 8]).
                 Samples on cycles with adc_valid low are random and must be ignored.
  NAME.out.hex   one line per output vector with fld_valid high, in order, 4 + 24*S hex digits:
                 bits 96*S+15..96*S are the input line u of the vector, bits 96*S-1..0 are fld_data
                 (output m: I at [24m +: 12], Q at [24m+12 +: 12]). Output vector u appears on
                 fld_data a fixed latency after input line u, so u also measures the latency.
  NAME.acc.hex   20-bit bias accumulator after each edge e = 0 .. lines + 4, where edge e is the
                 edge that loads input line e into x. acc[19:8] is the bias.

Before line 0: a core reset, the configuration loaded (with FREEZE set, BIAS written so that
acc = BIAS << 8, then CTRL written with the scenario's FREEZE and LOOP_K), the bias settled in
every tile, and no ADC vector accepted since the reset. adc_valid is low after the last line.
"""


def scenario_power_virus(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, freeze=True, bias=0x300,
                              nco_freq=0x0A3D71)
    cycles = 300
    samples = rng.integers(0, 256, size=(cycles, config.vector_samples))
    return config, samples, np.ones(cycles, dtype=bool)


def scenario_gaps(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, k=5, target=0x400, bias=0x200,
                              nco_freq=0xFD2F1B)
    cycles = 320
    samples = rng.integers(0, 256, size=(cycles, config.vector_samples))
    valid = np.ones(cycles, dtype=bool)
    starts = np.sort(rng.choice(np.arange(12, cycles - 12, 8), size=14, replace=False))
    for index, start in enumerate(starts):
        length = 1 if index % 2 == 0 else int(rng.integers(2, 6))
        valid[start:start + length] = False
    return config, samples, valid


def scenario_extremes(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, freeze=True, bias=0x800,
                              nco_freq=0xFFF000)
    vector_samples = config.vector_samples
    blocks = [
        np.zeros((40, vector_samples), dtype=np.int64),
        np.full((40, vector_samples), 255),
        np.tile(np.arange(vector_samples) % 2 * 255, (40, 1)),
        rng.integers(0, 128, size=(40, vector_samples)),
        rng.integers(120, 137, size=(40, vector_samples)),
        rng.choice([0, 255], size=(40, vector_samples)),
    ]
    samples = np.concatenate(blocks)
    return config, samples, np.ones(len(samples), dtype=bool)


def step_samples(rng, vector_samples, cycles, step_at, before, after, spread):
    mean = np.where(np.arange(cycles) < step_at, before, after)[:, None]
    noise = rng.integers(-spread, spread + 1, size=(cycles, vector_samples))
    return np.clip(mean + noise, 0, 255)


def scenario_loop_k4(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, k=4, target=0x400, bias=0x100,
                              nco_freq=0x001000)
    cycles = 300
    samples = step_samples(rng, config.vector_samples, cycles, 100, 80, 140, 20)
    return config, samples, np.ones(cycles, dtype=bool)


def scenario_loop_k11(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, k=11, target=0x400, bias=0x100,
                              nco_freq=0x001000)
    cycles = 400
    samples = step_samples(rng, config.vector_samples, cycles, 40, 80, 140, 20)
    return config, samples, np.ones(cycles, dtype=bool)


def scenario_target_min(rng, samples_per_tile):
    # Samples at 255 push the accumulator into its upper limit. With zeros afterwards every
    # intensity sits at the floor, one LSB under the target, so the bias only creeps down.
    config = model.LaneConfig(samples_per_tile=samples_per_tile, k=4, target=model.TARGET_MIN,
                              bias=0)
    vector_samples = config.vector_samples
    samples = np.concatenate([
        np.full((120, vector_samples), 255),
        rng.integers(0, 256, size=(80, vector_samples)),
        np.zeros((100, vector_samples), dtype=np.int64),
    ])
    return config, samples, np.ones(len(samples), dtype=bool)


def scenario_target_max(rng, samples_per_tile):
    config = model.LaneConfig(samples_per_tile=samples_per_tile, k=4, target=0xFFF, bias=0xC00)
    cycles = 200
    samples = rng.integers(0, 256, size=(cycles, config.vector_samples))
    return config, samples, np.ones(cycles, dtype=bool)


def scenario_impulse(rng, samples_per_tile):
    # One sample at full scale on a flat background, every sample position in turn, 4 vectors apart.
    config = model.LaneConfig(samples_per_tile=samples_per_tile, freeze=True, bias=0x400)
    vector_samples = config.vector_samples
    spacing = 4
    cycles = spacing * (vector_samples + 2)
    samples = np.full((cycles, vector_samples), 96)
    for position in range(vector_samples):
        samples[spacing * (position + 1), position] = 255
    return config, samples, np.ones(cycles, dtype=bool)


SCENARIOS = {
    "power_virus": scenario_power_virus,
    "gaps": scenario_gaps,
    "extremes": scenario_extremes,
    "loop_k4": scenario_loop_k4,
    "loop_k11": scenario_loop_k11,
    "target_min": scenario_target_min,
    "target_max": scenario_target_max,
    "impulse": scenario_impulse,
}


def hex_word(value, digits):
    return f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}"


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & ((1 << width) - 1)) << (width * index)
    return word


def render(name, samples_per_tile, seed):
    rng = np.random.default_rng(seed)
    config, samples, valid = SCENARIOS[name](rng, samples_per_tile)
    vector_samples = config.vector_samples

    # Cycles without a valid vector carry random samples to catch a register that loads anyway.
    idle = ~valid
    samples = samples.copy()
    samples[idle] = rng.integers(0, 256, size=(int(idle.sum()), vector_samples))

    result = model.run_lane(samples, valid, config)
    header = f"// Generated by model/gen_vectors.py, scenario {name}"
    data_digits = 2 * vector_samples
    field_digits = 6 * config.outputs

    lines_in = [header]
    for cycle in range(len(valid)):
        word = (int(valid[cycle]) << (8 * vector_samples)) | pack(samples[cycle], 8)
        lines_in.append(hex_word(word, data_digits + 1))

    lines_out = [header]
    for vector, out_i, out_q in result.valid_outputs():
        fields = [value for pair in zip(out_i, out_q) for value in pair]
        word = (int(vector) << (24 * config.outputs)) | pack(fields, 12)
        lines_out.append(hex_word(word, field_digits + 4))

    lines_acc = [header] + [hex_word(value, 5) for value in result.acc]

    loop_k = config.k - model.K_MIN
    freeze = bool(np.asarray(config.freeze).ravel()[0])
    words = [
        (samples_per_tile, "SAMPLES_PER_TILE"),
        (int(freeze), "FREEZE"),
        (loop_k, "LOOP_K"),
        (config.target, "TARGET"),
        (config.bias, "BIAS"),
        (config.nco_freq & 0xFFFFFF, "NCO_FREQ"),
        (len(lines_in) - 1, "input lines"),
        (len(lines_out) - 1, "output lines"),
        (len(lines_acc) - 1, "accumulator lines"),
    ]
    lines_cfg = [header] + [f"{hex_word(value, 8)} // {label}" for value, label in words]

    return {
        f"{name}.cfg.hex": "\n".join(lines_cfg) + "\n",
        f"{name}.in.hex": "\n".join(lines_in) + "\n",
        f"{name}.out.hex": "\n".join(lines_out) + "\n",
        f"{name}.acc.hex": "\n".join(lines_acc) + "\n",
    }


def render_all(samples_per_tile=4):
    files = {}
    for index, name in enumerate(SCENARIOS):
        files.update(render(name, samples_per_tile, seed=1000 + index))
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the lane's test vectors.", epilog=FORMAT_HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--samples-per-tile", type=int, default=4, choices=(3, 4))
    parser.add_argument("--check", action="store_true", help="fail if a file differs from a fresh generation")
    args = parser.parse_args()

    files = render_all(args.samples_per_tile)
    if args.check:
        stale = [name for name, text in files.items()
                 if not (args.output / name).exists() or (args.output / name).read_text() != text]
        for name in stale:
            print(f"{args.output / name} is stale, rerun model/gen_vectors.py", file=sys.stderr)
        return 1 if stale else 0

    args.output.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (args.output / name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
