import math

import numpy as np

import gen_tables

TABLES = gen_tables.build_all()

# NUMBER FORMATS
SAMPLE_W = gen_tables.SAMPLE_W
INTENSITY_W = gen_tables.INTENSITY_W
INTENSITY_FLOOR = gen_tables.INTENSITY_FLOOR
INTENSITY_MAX = (1 << INTENSITY_W) - 1
LOG_W = gen_tables.LOG_W
LOG_MAX = (1 << LOG_W) - 1
AMPLITUDE_W = gen_tables.AMPLITUDE_W
AMPLITUDE_MAX = (1 << AMPLITUDE_W) - 1
PHASE_W = gen_tables.PHASE_W
PHASE_MASK = (1 << PHASE_W) - 1
NCO_W = gen_tables.NCO_W
NCO_MASK = (1 << NCO_W) - 1
TRIG_W = gen_tables.TRIG_W
FIELD_W = gen_tables.FIELD_W
FIELD_MIN = -(1 << (FIELD_W - 1))
FIELD_MAX = (1 << (FIELD_W - 1)) - 1

# PACKAGE NAMES
# Every localparam and ROM of kkr_tables_pkg is bound here under the same name.
for _name in gen_tables.QUADRATIC_SETTINGS:
    _table = TABLES[_name]
    for _key, _value in _table.items():
        if not isinstance(_value, list):
            globals()[f"{_name}_{_key}"] = _value
    for _coefficient in ("C0", "C1", "C2"):
        globals()[f"{_name}_{_coefficient}"] = np.array(_table[_coefficient], dtype=np.int64)

AMPLITUDE_SH = gen_tables.AMPLITUDE_SH
AMPLITUDE_RND = gen_tables.AMPLITUDE_RND

FIR_TAPS = gen_tables.FIR_TAPS
FIR_NONZERO = len(TABLES["FIR"]["TAPS"])
FIR_IN_W = TABLES["FIR"]["IN_W"]
FIR_TAP_W = TABLES["FIR"]["TAP_W"]
FIR_SH = TABLES["FIR"]["SH"]
FIR_RND = TABLES["FIR"]["RND"]
FIR_ACC_W = TABLES["FIR"]["ACC_W"]
FIR_TAP = np.array(TABLES["FIR"]["TAPS"], dtype=np.int64)
FIR_GAIN = np.array(TABLES["FIR"]["GAINS"], dtype=float)
FIR_HALF = gen_tables.FIR_HALF

FIELD_SH = gen_tables.FIELD_SH
FIELD_RND = gen_tables.FIELD_RND

HB_TAPS = gen_tables.HB_TAPS
HB_D0 = TABLES["HB"]["D0"]
HB_CENTRE_W = TABLES["HB"]["CENTRE_W"]
HB_TAP_W = TABLES["HB"]["TAP_W"]
HB_SH = TABLES["HB"]["SH"]
HB_RND = TABLES["HB"]["RND"]
HB_ACC_W = TABLES["HB"]["ACC_W"]
HB_TAP = np.array(TABLES["HB"]["TAPS"], dtype=np.int64)


def _rom(values):
    def read(segment):
        return values[segment]
    return read


log_c0 = _rom(LOG_C0)
log_c1 = _rom(LOG_C1)
log_c2 = _rom(LOG_C2)
sqrt_c0 = _rom(SQRT_C0)
sqrt_c1 = _rom(SQRT_C1)
sqrt_c2 = _rom(SQRT_C2)
sin_c0 = _rom(SIN_C0)
sin_c1 = _rom(SIN_C1)
sin_c2 = _rom(SIN_C2)
cos_c0 = _rom(COS_C0)
cos_c1 = _rom(COS_C1)
cos_c2 = _rom(COS_C2)
fir_tap = _rom(FIR_TAP)
hb_tap = _rom(HB_TAP)


def _int(value):
    return np.asarray(value, dtype=np.int64)


def _quadratic(name, segment, dx):
    table = TABLES[name]
    c0 = globals()[f"{name}_C0"][segment]
    c1 = globals()[f"{name}_C1"][segment]
    c2 = globals()[f"{name}_C2"][segment]
    return gen_tables.quadratic(c0, c1, c2, table["SH2"], table["SH1"], table["SH0"], table["RND"], dx)


# BIT-EXACT ROUTINES

def clamp_intensity(sample, bias):
    """I = max(16*x - bias, I_FLOOR), U8.4."""
    return np.maximum((_int(sample) << 4) - _int(bias), INTENSITY_FLOOR)


def normalize(intensity):
    """Leading-one position p (4..11) and mantissa m = I << (11 - p) with m[11] = 1."""
    intensity = _int(intensity)
    position = np.zeros_like(intensity)
    for bit in range(1, INTENSITY_W):
        position = np.where(intensity >> bit != 0, bit, position)
    mantissa = intensity << (INTENSITY_W - 1 - position)
    return position, mantissa


def log_eval(intensity):
    """L = log2(I) in U4.8."""
    position, mantissa = normalize(intensity)
    segment = (mantissa >> 8) & 7
    dx = mantissa & 0xFF
    y = _quadratic("LOG", segment, dx)
    return np.minimum((position << 8) + y, LOG_MAX)


def sqrt_eval(intensity):
    """A = sqrt(I) in U6.6."""
    position, mantissa = normalize(intensity)
    segment = ((position & 1) << 3) | ((mantissa >> 8) & 7)
    dx = mantissa & 0xFF
    root = _quadratic("SQRT", segment, dx)
    scaled = (root << (position >> 1)) + AMPLITUDE_RND
    return np.minimum(scaled >> AMPLITUDE_SH, AMPLITUDE_MAX)


def theta_eval(phi, nco_phase):
    """theta = phi - nco[23:8] modulo one turn."""
    return (_int(phi) - (_int(nco_phase) >> (NCO_W - PHASE_W))) & PHASE_MASK


def sincos_eval(theta):
    """(cos, sin) of theta (U0.16 turns) in S2.11."""
    theta = _int(theta)
    octant = theta >> 13
    rest = theta & 0x1FFF

    # FOLD
    mirror = octant & 1
    folded = np.where(mirror == 1, rest ^ 0x1FFF, rest)
    segment = folded >> 10
    dx = (folded >> 2) & 0xFF

    # EVALUATE
    cos_folded = _quadratic("COS", segment, dx)
    sin_folded = _quadratic("SIN", segment, dx)

    # UNFOLD
    swap = (octant ^ (octant >> 1)) & 1
    cos_value = np.where(swap == 1, sin_folded, cos_folded)
    sin_value = np.where(swap == 1, cos_folded, sin_folded)
    negate_cos = ((octant >> 2) ^ (octant >> 1)) & 1
    negate_sin = (octant >> 2) & 1
    cos_value = np.where(negate_cos == 1, -cos_value, cos_value)
    sin_value = np.where(negate_sin == 1, -sin_value, sin_value)
    return cos_value, sin_value


def fir_eval(window):
    """phi (U0.16 turns) from 31 log values, window[..., 0] = L[n-15], window[..., 30] = L[n+15]."""
    window = _int(window)
    total = np.full(window.shape[:-1], FIR_RND, dtype=np.int64)
    for index in range(FIR_NONZERO):
        lag = 2 * index + 1
        difference = window[..., FIR_HALF - lag] - window[..., FIR_HALF + lag]
        total = total + FIR_TAP[index] * difference
    return (total >> FIR_SH) & PHASE_MASK


def field_eval(amplitude, cos_value, sin_value):
    """(E_I, E_Q) in S7.5."""
    amplitude = _int(amplitude)
    field_i = (amplitude * _int(cos_value) + FIELD_RND) >> FIELD_SH
    field_q = (amplitude * _int(sin_value) + FIELD_RND) >> FIELD_SH
    return np.clip(field_i, FIELD_MIN, FIELD_MAX), np.clip(field_q, FIELD_MIN, FIELD_MAX)


def hb_eval(window):
    """Decimator output from 11 field values, window[..., 0] = e[n_c-5], window[..., 10] = e[n_c+5]."""
    window = _int(window)
    centre = HB_TAPS // 2
    total = HB_D0 * window[..., centre] + HB_RND
    for index in range(len(HB_TAP)):
        lag = 2 * index + 1
        total = total + HB_TAP[index] * (window[..., centre - lag] + window[..., centre + lag])
    return np.clip(total >> HB_SH, FIELD_MIN, FIELD_MAX)


# FLOATING-POINT REFERENCES

def log_ref(intensity):
    return 256.0 * np.log2(np.asarray(intensity, dtype=float))


def sqrt_ref(intensity):
    return 64.0 * np.sqrt(np.asarray(intensity, dtype=float))


def sincos_ref(theta):
    angle = 2.0 * math.pi * np.asarray(theta, dtype=float) / (1 << PHASE_W)
    return 2048.0 * np.cos(angle), 2048.0 * np.sin(angle)


def fir_ref(window):
    """Float FIR in phi LSBs, not wrapped."""
    window = np.asarray(window, dtype=float)
    total = np.zeros(window.shape[:-1])
    for index in range(FIR_NONZERO):
        lag = 2 * index + 1
        total = total + FIR_GAIN[index] * (window[..., FIR_HALF - lag] - window[..., FIR_HALF + lag])
    return total


def field_ref(amplitude, cos_value, sin_value):
    amplitude = np.asarray(amplitude, dtype=float)
    scale = float(1 << FIELD_SH)
    return amplitude * np.asarray(cos_value) / scale, amplitude * np.asarray(sin_value) / scale


def hb_ref(window):
    window = np.asarray(window, dtype=float)
    centre = HB_TAPS // 2
    total = HB_D0 * window[..., centre]
    for index in range(len(HB_TAP)):
        lag = 2 * index + 1
        total = total + HB_TAP[index] * (window[..., centre - lag] + window[..., centre + lag])
    return total / (1 << HB_SH)
