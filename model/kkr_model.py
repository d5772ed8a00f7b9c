import math
from dataclasses import dataclass, field

import numpy as np

import kkr_arith as arith

TILES = 8
BIAS_W = 12
ACC_W = 20
ACC_MAX = (1 << ACC_W) - 1
ACC_FRAC_SHIFT = ACC_W - BIAS_W
TARGET_MIN = 17
K_MIN = 4
K_MAX = 11

# Bias loop edges, counted from the edge that loads x
ACC_EDGE = 5
BIAS_EDGE = 8
BIAS_RELAY_EDGES = BIAS_EDGE - ACC_EDGE

# Cycles from the port cycle of input vector u to the port cycle that shows output vector u.
# The RTL fixes it, so the model keeps it open.
LATENCY_CYCLES = None


@dataclass
class LaneConfig:
    samples_per_tile: int = 4
    k: int = 4                 # loop gain 2^-k, k = 4 + LOOP_K
    target: int = 0x400        # U8.4, stored value (at least TARGET_MIN)
    bias: int = 0              # U8.4, loop start value
    freeze: object = False     # bool, or one value per port cycle
    nco_freq: object = 0       # S0.24, or one value per port cycle
    bias_writes: dict = field(default_factory=dict)   # edge -> BIAS value written while frozen

    @property
    def vector_samples(self):
        return TILES * self.samples_per_tile

    @property
    def outputs(self):
        return self.vector_samples // 2


@dataclass
class LaneResult:
    config: LaneConfig
    adc_valid: np.ndarray          # per port cycle
    intensity: np.ndarray          # per vector and sample
    bias_used: np.ndarray          # bias applied at edge 1 to the vector of each port cycle
    acc: np.ndarray                # accumulator after each edge, edge c loads x with vector c
    rail: np.ndarray               # the accumulator update at each edge was clamped
    nco_base: np.ndarray           # P(c), the phase of sample 0
    log_value: np.ndarray
    amplitude: np.ndarray
    phi: np.ndarray
    theta: np.ndarray
    field_i: np.ndarray            # per vector and sample, before the decimator
    field_q: np.ndarray
    tile_valid: np.ndarray         # tile fld_valid per vector and tile
    fld_valid: np.ndarray          # per output vector
    out_i: np.ndarray              # per output vector and output m
    out_q: np.ndarray
    extra: dict = field(default_factory=dict)

    def valid_outputs(self):
        """(vector index, I, Q) of every valid output vector, in order."""
        return [(u, self.out_i[u], self.out_q[u]) for u in np.flatnonzero(self.fld_valid)]

    def output_stream(self, latency=None, cycles=None):
        """Per-cycle (fld_valid, I, Q) at the port, with output vector u on cycle u + latency."""
        latency = LATENCY_CYCLES if latency is None else latency
        if latency is None:
            raise ValueError("the lane latency is set by the RTL, pass it explicitly")
        total = len(self.fld_valid) + latency if cycles is None else cycles
        valid = np.zeros(total, dtype=bool)
        out_i = np.zeros((total, self.config.outputs), dtype=np.int64)
        out_q = np.zeros((total, self.config.outputs), dtype=np.int64)
        for u in range(len(self.fld_valid)):
            cycle = u + latency
            if cycle < total:
                valid[cycle] = self.fld_valid[u]
                out_i[cycle] = self.out_i[u]
                out_q[cycle] = self.out_q[u]
        return valid, out_i, out_q


def per_cycle(value, cycles):
    array = np.asarray(value)
    if array.ndim == 0:
        return np.full(cycles, array.item())
    if len(array) < cycles:
        array = np.concatenate([array, np.full(cycles - len(array), array[-1])])
    return array[:cycles]


def stored_target(written):
    """TARGET register value after a write, raised to TARGET_MIN."""
    return max(written & ((1 << BIAS_W) - 1), TARGET_MIN)


def check_config(config):
    if config.samples_per_tile not in (3, 4):
        raise ValueError("SAMPLES_PER_TILE must be 3 or 4")
    if not K_MIN <= config.k <= K_MAX:
        raise ValueError("k must be in 4..11")
    if not TARGET_MIN <= config.target < (1 << BIAS_W):
        raise ValueError("target must be in 17..4095")
    if not 0 <= config.bias < (1 << BIAS_W):
        raise ValueError("bias must be a 12-bit value")


def tile_neighbours(samples_per_tile):
    """Vector offsets (-1, +1) that each tile's FIR window reaches."""
    vector_samples = TILES * samples_per_tile
    reach = []
    for tile in range(TILES):
        first = samples_per_tile * tile - arith.FIR_HALF
        last = samples_per_tile * tile + samples_per_tile - 1 + arith.FIR_HALF
        reach.append((first < 0, last >= vector_samples))
    return reach


# BIAS LOOP

def bias_loop(samples, adc_valid, config):
    """Intensities, applied bias, accumulator and clamp events, edge by edge."""
    check_config(config)
    samples = np.asarray(samples, dtype=np.int64)
    adc_valid = np.asarray(adc_valid, dtype=bool)
    cycles = len(adc_valid)
    vector_samples = config.vector_samples
    freeze = per_cycle(config.freeze, cycles + ACC_EDGE).astype(bool)
    shift = config.k - 3

    start = config.bias << ACC_FRAC_SHIFT
    edges = cycles + ACC_EDGE
    acc = np.zeros(edges, dtype=np.int64)
    rail = np.zeros(edges, dtype=bool)
    bias_used = np.zeros(cycles, dtype=np.int64)
    intensity = np.zeros((cycles, vector_samples), dtype=np.int64)
    error = np.zeros(cycles, dtype=np.int64)

    def acc_after(edge):
        return start if edge < 0 else int(acc[edge])

    for edge in range(edges):
        # INTENSITY OF THE VECTOR LOADED AT THIS EDGE
        # Its I register loads at edge + 1 from the tile bias register, which holds the
        # accumulator of edge - 3 after the relay, broadcast and tile edges.
        if edge < cycles:
            bias = acc_after(edge - BIAS_RELAY_EDGES) >> ACC_FRAC_SHIFT
            bias_used[edge] = bias
            if adc_valid[edge]:
                intensity[edge] = arith.clamp_intensity(samples[edge], bias)
                error[edge] = int(intensity[edge].sum()) - vector_samples * config.target

        # ACCUMULATOR
        value = acc_after(edge - 1)
        source = edge - ACC_EDGE
        if freeze[edge]:
            if edge in config.bias_writes:
                value = config.bias_writes[edge] << ACC_FRAC_SHIFT
        elif source >= 0 and adc_valid[source]:
            total = value + (int(error[source]) >> shift)
            value = min(max(total, 0), ACC_MAX)
            rail[edge] = value != total
        acc[edge] = value
    return intensity, bias_used, acc, rail


# NCO

def nco_phases(adc_valid, config):
    """Base phase P(c) of every port cycle and the 24-bit phase of every sample."""
    adc_valid = np.asarray(adc_valid, dtype=bool)
    cycles = len(adc_valid)
    vector_samples = config.vector_samples
    freq = per_cycle(config.nco_freq, cycles).astype(np.int64) & arith.NCO_MASK
    base = np.zeros(cycles, dtype=np.int64)
    started = np.flatnonzero(adc_valid)
    if len(started):
        first = started[0]
        for cycle in range(first + 1, cycles):
            base[cycle] = (base[cycle - 1] + vector_samples * freq[cycle - 1]) & arith.NCO_MASK
    index = np.arange(vector_samples, dtype=np.int64)
    sample_phase = (base[:, None] + index[None, :] * freq[:, None]) & arith.NCO_MASK
    return base, sample_phase


# LANE

def run_lane(samples, adc_valid, config):
    """Bit-exact lane: samples[c, n] and adc_valid[c] per port cycle, output per vector."""
    check_config(config)
    samples = np.asarray(samples, dtype=np.int64)
    adc_valid = np.asarray(adc_valid, dtype=bool)
    cycles = len(adc_valid)
    samples_per_tile = config.samples_per_tile
    vector_samples = config.vector_samples
    if samples.shape != (cycles, vector_samples):
        raise ValueError(f"samples must be {cycles} x {vector_samples}")
    if samples.min(initial=0) < 0 or samples.max(initial=0) > 255:
        raise ValueError("samples are 8-bit unsigned")

    intensity, bias_used, acc, rail = bias_loop(samples, adc_valid, config)
    nco_base, nco_sample = nco_phases(adc_valid, config)

    # LOG AND SQRT
    log_value = arith.log_eval(intensity)
    amplitude = arith.sqrt_eval(intensity)

    # WINDOWS ACROSS VECTORS
    half = arith.FIR_HALF
    padded = np.zeros((cycles + 2, vector_samples), dtype=np.int64)
    padded[1:-1] = log_value
    strip = np.concatenate([padded[:-2], padded[1:-1], padded[2:]], axis=1)
    offsets = np.arange(vector_samples)[:, None] + vector_samples + np.arange(-half, half + 1)[None, :]
    windows = strip[:, offsets]

    # FIELD
    phi = arith.fir_eval(windows)
    theta = arith.theta_eval(phi, nco_sample)
    cos_value, sin_value = arith.sincos_eval(theta)
    field_i, field_q = arith.field_eval(amplitude, cos_value, sin_value)

    # TILE VALID
    valid_padded = np.zeros(cycles + 2, dtype=bool)
    valid_padded[1:-1] = adc_valid
    tile_valid = np.zeros((cycles, TILES), dtype=bool)
    for tile, (previous, following) in enumerate(tile_neighbours(samples_per_tile)):
        tile_ok = adc_valid.copy()
        if previous:
            tile_ok &= valid_padded[:-2]
        if following:
            tile_ok &= valid_padded[2:]
        tile_valid[:, tile] = tile_ok

    # DECIMATOR
    all_tiles = tile_valid.all(axis=1)
    previous_tiles = np.concatenate([[False], all_tiles[:-1]])
    fld_valid = all_tiles & previous_tiles

    reach = arith.HB_TAPS // 2
    centres = 2 * np.arange(config.outputs) - 4
    taps = centres[:, None] + vector_samples + np.arange(-reach, reach + 1)[None, :]
    out = []
    for component in (field_i, field_q):
        history = np.concatenate([np.zeros((1, vector_samples), dtype=np.int64), component[:-1]])
        pair = np.concatenate([history, component], axis=1)
        out.append(arith.hb_eval(pair[:, taps]))

    return LaneResult(config=config, adc_valid=adc_valid, intensity=intensity, bias_used=bias_used,
                      acc=acc, rail=rail, nco_base=nco_base, log_value=log_value, amplitude=amplitude,
                      phi=phi, theta=theta, field_i=field_i, field_q=field_q, tile_valid=tile_valid,
                      fld_valid=fld_valid, out_i=out[0], out_q=out[1],
                      extra=dict(nco_sample=nco_sample, windows=windows))


# FLOATING-POINT LANE

def run_lane_float(result):
    """Float lane on the bit-exact intensities and the unrounded NCO phase."""
    config = result.config
    vector_samples = config.vector_samples
    intensity = result.intensity.astype(float)
    cycles = len(intensity)
    safe = np.maximum(intensity, 1.0)
    log_value = arith.log_ref(safe)
    amplitude = np.sqrt(safe)

    padded = np.zeros((cycles + 2, vector_samples))
    padded[1:-1] = log_value
    strip = np.concatenate([padded[:-2], padded[1:-1], padded[2:]], axis=1)
    half = arith.FIR_HALF
    offsets = np.arange(vector_samples)[:, None] + vector_samples + np.arange(-half, half + 1)[None, :]
    phi_turns = arith.fir_ref(strip[:, offsets]) / (1 << arith.PHASE_W)
    nco_turns = result.extra["nco_sample"] / float(1 << arith.NCO_W)
    angle = 2.0 * math.pi * (phi_turns - nco_turns)
    field = amplitude * np.exp(1j * angle) * (1 << 5)

    reach = arith.HB_TAPS // 2
    centres = 2 * np.arange(config.outputs) - 4
    taps = centres[:, None] + vector_samples + np.arange(-reach, reach + 1)[None, :]
    history = np.concatenate([np.zeros((1, vector_samples), dtype=complex), field[:-1]])
    pair = np.concatenate([history, field], axis=1)
    out = arith.hb_ref(pair[:, taps].real) + 1j * arith.hb_ref(pair[:, taps].imag)
    return field, out
