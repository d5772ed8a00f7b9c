import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_PATH = ROOT / "rtl" / "kkr_tables_pkg.sv"

# NUMBER FORMATS
SAMPLE_W = 8
INTENSITY_W = 12
INTENSITY_FLOOR = 16
LOG_W = 12
LOG_FRAC = 8
AMPLITUDE_W = 12
AMPLITUDE_FRAC = 6
PHASE_W = 16
NCO_W = 24
TRIG_W = 13
TRIG_FRAC = 11
FIELD_W = 12
FIELD_FRAC = 5

# QUADRATIC SETTINGS
# Every function keeps dx at 8 bits and C2 short, so both multipliers stay near 8 x 8.
QUADRATIC_SETTINGS = {
    "LOG": dict(segments=8, dx_w=8, sh2=8, sh1=7, sh0=4, y_min=0, y_max=256),
    "SQRT": dict(segments=16, dx_w=8, sh2=7, sh1=7, sh0=0, y_min=32768, y_max=65527),
    "SIN": dict(segments=8, dx_w=8, sh2=7, sh1=7, sh0=4, y_min=0, y_max=2048),
    "COS": dict(segments=8, dx_w=8, sh2=7, sh1=7, sh0=4, y_min=0, y_max=2048),
}
QUADRATIC_STAGES = ("P2", "T1", "M1", "P1", "T2", "SUM", "Y")

# FIR SETTINGS
FIR_TAPS = 31
FIR_HALF = 15
FIR_SH = 10
FIR_IN_W = LOG_W + 1

# HALF-BAND SETTINGS
HB_TAPS = 11
HB_SH = 10
HB_PASS_EDGE = 0.15   # cycles per input sample
HB_GRID = 2001

# FIELD MULTIPLY
FIELD_SH = AMPLITUDE_FRAC + TRIG_FRAC - FIELD_FRAC
FIELD_RND = 1 << (FIELD_SH - 1)

# AMPLITUDE SCALING
# The square root leaves the quadratic unrounded (U1.15), so A = sqrt(u) * 2^(p>>1) is rounded once.
SQRT_FRAC = 15
AMPLITUDE_SH = SQRT_FRAC - AMPLITUDE_FRAC
AMPLITUDE_RND = 1 << (AMPLITUDE_SH - 1)


def signed_width(low, high):
    """Two's complement bits that hold every value in [low, high]."""
    width = 1
    while low < -(1 << (width - 1)) or high > (1 << (width - 1)) - 1:
        width += 1
    return width


def quadratic_steps(c0, c1, c2, sh2, sh1, sh0, rnd, dx):
    p2 = c2 * dx
    t1 = p2 >> sh2
    m1 = c1 + t1
    p1 = m1 * dx
    t2 = p1 >> sh1
    total = c0 + t2 + rnd
    y = total >> sh0
    return dict(P2=p2, T1=t1, M1=m1, P1=p1, T2=t2, SUM=total, Y=y)


def quadratic(c0, c1, c2, sh2, sh1, sh0, rnd, dx):
    t1 = (c2 * dx) >> sh2
    t2 = ((c1 + t1) * dx) >> sh1
    return (c0 + t2 + rnd) >> sh0


# TARGET FUNCTIONS
# Each returns the ideal output, in output LSBs, for every dx of one segment.

def log_target(segment, dx):
    mantissa = 2048 + 256 * segment + dx
    return 256.0 * np.log2(mantissa / 2048.0)


def sqrt_target(segment, dx):
    odd = segment >> 3
    mantissa = 2048 + 256 * (segment & 7) + dx
    return float(1 << SQRT_FRAC) * np.sqrt(mantissa / 2048.0 * (1 + odd))


def folded_angle(segment, dx):
    # The four codes that share dx have centres a + 0.5 for a = 4*dx .. 4*dx + 3.
    return 2.0 * np.pi * (1024 * segment + 4 * dx + 2) / 65536.0


def sin_target(segment, dx):
    return 2048.0 * np.sin(folded_angle(segment, dx))


def cos_target(segment, dx):
    return 2048.0 * np.cos(folded_angle(segment, dx))


TARGETS = {"LOG": log_target, "SQRT": sqrt_target, "SIN": sin_target, "COS": cos_target}


def fit_segment(target, setting):
    sh2 = setting["sh2"]
    sh1 = setting["sh1"]
    sh0 = setting["sh0"]
    rnd = (1 << sh0) >> 1
    dx = np.arange(1 << setting["dx_w"], dtype=np.int64)
    clipped = np.clip(target, setting["y_min"], setting["y_max"])
    goal = clipped * (1 << sh0)

    c2_float, _, _ = np.polyfit(dx, goal, 2)
    c2_centre = int(round(c2_float * (1 << (sh1 + sh2))))
    best = None
    for c2 in range(c2_centre - 2, c2_centre + 3):
        t1 = (c2 * dx) >> sh2
        rest = goal - t1 * dx / (1 << sh1)
        c1_float, _ = np.polyfit(dx, rest, 1)
        c1_centre = int(round(c1_float * (1 << sh1)))
        for c1 in range(c1_centre - 2, c1_centre + 3):
            t2 = ((c1 + t1) * dx) >> sh1
            spread = goal - t2
            c0_centre = int(round((spread.max() + spread.min()) / 2))
            for c0 in range(c0_centre - 4, c0_centre + 3):
                y = (c0 + t2 + rnd) >> sh0
                if y.min() < setting["y_min"] or y.max() > setting["y_max"]:
                    continue
                final_error = np.abs(y - target).max()
                raw_error = np.abs((c0 + t2) / (1 << sh0) - clipped).max()
                rms_error = math.sqrt(np.mean((y - target) ** 2))
                key = (round(final_error, 6), round(raw_error, 6), rms_error)
                if best is None or key < best[0]:
                    best = (key, c0, c1, c2)
    if best is None:
        raise ValueError("no coefficient set keeps the output in range")
    return best[1], best[2], best[3]


def build_quadratic(name):
    setting = QUADRATIC_SETTINGS[name]
    segments = setting["segments"]
    dx = np.arange(1 << setting["dx_w"], dtype=np.int64)
    c0 = []
    c1 = []
    c2 = []
    for segment in range(segments):
        coefficients = fit_segment(TARGETS[name](segment, dx), setting)
        c0.append(coefficients[0])
        c1.append(coefficients[1])
        c2.append(coefficients[2])

    table = dict(
        SEGMENTS=segments,
        SEG_W=int(math.log2(segments)),
        DX_W=setting["dx_w"],
        SH2=setting["sh2"],
        SH1=setting["sh1"],
        SH0=setting["sh0"],
        RND=(1 << setting["sh0"]) >> 1,
        C0=c0,
        C1=c1,
        C2=c2,
        C0_W=signed_width(min(c0), max(c0)),
        C1_W=signed_width(min(c1), max(c1)),
        C2_W=signed_width(min(c2), max(c2)),
    )

    # INTERMEDIATE WIDTHS
    # Every segment and every dx is evaluated, so no intermediate can exceed these widths.
    all_segments = np.repeat(np.arange(segments, dtype=np.int64), dx.size)
    all_dx = np.tile(dx, segments)
    steps = quadratic_steps(
        np.array(c0, dtype=np.int64)[all_segments],
        np.array(c1, dtype=np.int64)[all_segments],
        np.array(c2, dtype=np.int64)[all_segments],
        table["SH2"], table["SH1"], table["SH0"], table["RND"], all_dx)
    for stage in QUADRATIC_STAGES:
        table[f"{stage}_W"] = signed_width(int(steps[stage].min()), int(steps[stage].max()))
    table["Y_MIN"] = int(steps["Y"].min())
    table["Y_MAX"] = int(steps["Y"].max())
    if table["Y_MIN"] < setting["y_min"] or table["Y_MAX"] > setting["y_max"]:
        raise ValueError(f"{name} output leaves its range")
    return table


def fir_gains():
    """Float taps in phi LSBs (2^-16 turn) per LSB of d_k = L[n-k] - L[n+k]."""
    k = np.arange(1, FIR_HALF + 1, 2)
    window = 0.54 + 0.46 * np.cos(np.pi * k / FIR_HALF)
    hilbert = 2.0 / (np.pi * k)
    log_to_amplitude = math.log(2.0) / 2.0 / (1 << LOG_FRAC)
    radians_to_phase = (1 << PHASE_W) / (2.0 * math.pi)
    return hilbert * window * log_to_amplitude * radians_to_phase, window


def build_fir(log_table):
    gains, window = fir_gains()
    taps = [int(round(gain * (1 << FIR_SH))) for gain in gains]
    tap_w = signed_width(min(taps), max(taps))

    # ACCUMULATOR RANGE
    # d_k spans the log values that the LOG table can produce, p from 4 to 11.
    log_low = (4 << LOG_FRAC) + log_table["Y_MIN"]
    log_high = (11 << LOG_FRAC) + log_table["Y_MAX"]
    reach = sum(abs(tap) for tap in taps) * (log_high - log_low)
    rnd = 1 << (FIR_SH - 1)
    acc_w = signed_width(-reach + rnd, reach + rnd)
    return dict(TAPS=taps, TAP_W=tap_w, SH=FIR_SH, RND=rnd, ACC_W=acc_w, IN_W=FIR_IN_W,
                GAINS=list(gains), WINDOW=list(window))


def halfband_response(taps, shift, freq):
    centre, d1, d3, d5 = (np.asarray(tap, dtype=float) / (1 << shift) for tap in taps)
    return (centre + 2.0 * (d1 * np.cos(2 * np.pi * freq) + d3 * np.cos(6 * np.pi * freq)
                            + d5 * np.cos(10 * np.pi * freq)))


def build_halfband():
    # Integer minimax search with the DC gain held at exactly 1 (D1 + D3 + D5 = 2^(SH-2)).
    centre = 1 << (HB_SH - 1)
    quarter = 1 << (HB_SH - 2)
    freq = np.linspace(0.5 - HB_PASS_EDGE, 0.5, HB_GRID)
    d3, d5 = np.meshgrid(np.arange(-quarter // 2, 1), np.arange(0, quarter // 4 + 1), indexing="ij")
    d3 = d3.ravel()
    d5 = d5.ravel()
    d1 = quarter - d3 - d5
    stop = np.abs(halfband_response((centre, d1[:, None], d3[:, None], d5[:, None]), HB_SH,
                                    freq[None, :])).max(axis=1)
    best = int(np.argmin(stop))
    taps = [int(d1[best]), int(d3[best]), int(d5[best])]

    grid = np.linspace(0.0, 0.5, HB_GRID)
    response = halfband_response((centre, *taps), HB_SH, grid)
    passband = grid <= HB_PASS_EDGE
    stopband = grid >= 0.5 - HB_PASS_EDGE
    ripple = float(np.abs(response[passband] - 1.0).max())
    attenuation = float(20 * np.log10(np.abs(response[stopband]).max()))

    field_low = -(1 << (FIELD_W - 1))
    field_high = (1 << (FIELD_W - 1)) - 1
    gain = centre + 2 * sum(abs(tap) for tap in taps)
    rnd = 1 << (HB_SH - 1)
    acc_w = signed_width(field_low * gain + rnd, field_high * gain + rnd)
    return dict(D0=centre, TAPS=taps, TAP_W=signed_width(min(taps), max(taps)),
                CENTRE_W=signed_width(centre, centre), SH=HB_SH, RND=rnd, ACC_W=acc_w,
                PASS_EDGE=HB_PASS_EDGE, RIPPLE=ripple, STOP_DB=attenuation)


def build_all():
    tables = {name: build_quadratic(name) for name in QUADRATIC_SETTINGS}
    tables["FIR"] = build_fir(tables["LOG"])
    tables["HB"] = build_halfband()
    return tables


# SYSTEMVERILOG OUTPUT

def sv_literal(value, width):
    if value < 0:
        return f"-{width}'sd{-value}"
    return f"{width}'sd{value}"


def sv_rom(lines, name, width_name, width, values, argument):
    lines.append(f"  function automatic logic signed [{width_name}-1:0] {name}(input int {argument});")
    lines.append(f"    case ({argument})")
    for index, value in enumerate(values):
        lines.append(f"      {index}: {name} = {sv_literal(value, width)};")
    lines.append(f"      default: {name} = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def render_package(tables):
    lines = [
        "// Generated by model/gen_tables.py. Do not edit, rerun the generator instead.",
        "package kkr_tables_pkg;",
        "",
    ]

    for name in QUADRATIC_SETTINGS:
        table = tables[name]
        prefix = name.lower()
        lines.append(f"  // {name}")
        for key in ("SEGMENTS", "SEG_W", "DX_W", "C0_W", "C1_W", "C2_W", "SH2", "SH1", "SH0", "RND"):
            lines.append(f"  localparam int {name}_{key} = {table[key]};")
        notes = dict(P2="c2 * dx", T1="t1", M1="c1 + t1", P1="(c1 + t1) * dx", T2="t2",
                     SUM="c0 + t2 + rnd", Y="y")
        for stage in QUADRATIC_STAGES:
            declaration = f"  localparam int {name}_{stage}_W = {table[stage + '_W']};"
            lines.append(f"{declaration:<40}// {notes[stage]}")
        lines.append(f"  localparam int {name}_Y_MIN = {table['Y_MIN']};")
        lines.append(f"  localparam int {name}_Y_MAX = {table['Y_MAX']};")
        lines.append("")
        for coefficient in ("C0", "C1", "C2"):
            sv_rom(lines, f"{prefix}_{coefficient.lower()}", f"{name}_{coefficient}_W",
                   table[f"{coefficient}_W"], table[coefficient], "segment")

    lines.append("  // AMPLITUDE SCALING")
    lines.append(f"  localparam int AMPLITUDE_SH = {AMPLITUDE_SH};")
    lines.append(f"  localparam int AMPLITUDE_RND = {AMPLITUDE_RND};")
    lines.append("")

    fir = tables["FIR"]
    lines.append("  // HILBERT FIR")
    lines.append(f"  localparam int FIR_TAPS = {FIR_TAPS};")
    declaration = f"  localparam int FIR_NONZERO = {len(fir['TAPS'])};"
    lines.append(f"{declaration:<40}// k = 1, 3, ..., 15")
    lines.append(f"  localparam int FIR_IN_W = {fir['IN_W']};")
    lines.append(f"  localparam int FIR_TAP_W = {fir['TAP_W']};")
    lines.append(f"  localparam int FIR_SH = {fir['SH']};")
    lines.append(f"  localparam int FIR_RND = {fir['RND']};")
    lines.append(f"  localparam int FIR_ACC_W = {fir['ACC_W']};")
    lines.append("")
    sv_rom(lines, "fir_tap", "FIR_TAP_W", fir["TAP_W"], fir["TAPS"], "index")

    lines.append("  // FIELD MULTIPLY")
    lines.append(f"  localparam int FIELD_SH = {FIELD_SH};")
    lines.append(f"  localparam int FIELD_RND = {FIELD_RND};")
    lines.append("")

    hb = tables["HB"]
    lines.append("  // HALF-BAND DECIMATOR")
    lines.append(f"  localparam int HB_TAPS = {HB_TAPS};")
    lines.append(f"  localparam int HB_D0 = {hb['D0']};")
    lines.append(f"  localparam int HB_CENTRE_W = {hb['CENTRE_W']};")
    lines.append(f"  localparam int HB_TAP_W = {hb['TAP_W']};")
    lines.append(f"  localparam int HB_SH = {hb['SH']};")
    lines.append(f"  localparam int HB_RND = {hb['RND']};")
    lines.append(f"  localparam int HB_ACC_W = {hb['ACC_W']};")
    lines.append("")
    sv_rom(lines, "hb_tap", "HB_TAP_W", hb["TAP_W"], hb["TAPS"], "index")

    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def render_rst_tables(tables):
    """Coefficient tables in reStructuredText, for the arithmetic specification."""
    lines = []
    for name in QUADRATIC_SETTINGS:
        table = tables[name]
        rows = [("segment", "C0", "C1", "C2")]
        rows += [(str(segment), str(table["C0"][segment]), str(table["C1"][segment]), str(table["C2"][segment]))
                 for segment in range(table["SEGMENTS"])]
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        rule = "   " + "  ".join("=" * width for width in widths)
        lines += [f".. table:: {name} coefficients", "", rule]
        for index, row in enumerate(rows):
            lines.append("   " + "  ".join(cell.rjust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                lines.append(rule)
        lines += [rule, ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compute the coefficient tables and write kkr_tables_pkg.")
    parser.add_argument("--output", type=Path, default=PACKAGE_PATH)
    parser.add_argument("--check", action="store_true",
                        help="fail if the package on disk differs from a fresh generation")
    parser.add_argument("--rst", action="store_true", help="print the coefficient tables as reStructuredText")
    args = parser.parse_args()

    tables = build_all()
    if args.rst:
        print(render_rst_tables(tables), end="")
        return 0
    text = render_package(tables)
    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"{args.output} is stale, rerun model/gen_tables.py", file=sys.stderr)
            return 1
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
