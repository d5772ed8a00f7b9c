Arithmetic
==========

Every value in the lane is a fixed-point integer, and every operation on it is defined bit for bit
by the Python model in ``model/``. ``model/gen_tables.py`` computes every coefficient and writes
``rtl/kkr_tables_pkg.sv``. ``model/kkr_arith.py`` holds one integer routine per unit under the
package's names (``normalize``, ``clamp_intensity``, ``log_eval``, ``sqrt_eval``, ``sincos_eval``,
``fir_eval``, ``field_eval``, ``hb_eval``) and a floating-point reference for each.
``model/kkr_model.py`` runs the whole lane cycle by cycle. The RTL computes exactly what these
routines compute.

Number formats
--------------

U is unsigned and S is two's complement. Qi.f has i integer bits (the sign included) and f
fraction bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - format
     - meaning
   * - sample x
     - 8
     - U8.0
     - ADC counts
   * - bias, target
     - 12
     - U8.4
     - counts, 1/16 LSB
   * - intensity I
     - 12
     - U8.4
     - I = max(16x - bias, 16)
   * - log value L
     - 12
     - U4.8
     - log2 of I taken as an integer, 1024 to 3072
   * - amplitude A
     - 12
     - U6.6
     - square root of I taken as an integer, 4.0 to 64.0
   * - FIR phase phi
     - 16
     - U0.16
     - turns, modulo one turn
   * - NCO frequency f
     - 24
     - S0.24
     - turns per sample
   * - NCO phase
     - 24
     - U0.24
     - turns, modulo one turn
   * - theta
     - 16
     - U0.16
     - turns, theta = phi - phase[23:8] modulo one turn
   * - cos, sin
     - 13
     - S2.11
     - 2048 is 1.0 and is reached
   * - tile field E_I, E_Q
     - 12
     - S7.5
     - A times cos and sin
   * - bias partial sum
     - 12 + clog2(S)
     - U10.4 (S = 4)
     - sum of a tile's S intensities (``BSUM_W``)
   * - bias accumulator
     - 20
     - U8.12
     - bias = acc[19:8]
   * - lane field out I, Q
     - 12
     - S7.5
     - decimator output

Intensity and normalization
---------------------------

The intensity is the sample minus the bias, clamped to a floor of 16 (1.0 count):
I = max(16x - bias, 16). The difference is formed signed (16x - bias spans -4095 to 4080), so
a bias above the sample gives the floor and never wraps. The floor keeps log and square root
defined, and the same clamped value feeds the bias partial sum.

Log and square root start from the position p of the leading one of I (4 to 11, because I is at
least 16) and the mantissa m = I << (11 - p), a 12-bit value with m[11] = 1.

Piecewise quadratics
--------------------

Log, square root, sine and cosine each use one quadratic per segment s, evaluated on an unsigned
offset dx of 8 bits:

.. code-block:: text

   t1 = (C2[s] * dx) >>> SH2
   t2 = ((C1[s] + t1) * dx) >>> SH1
   y  = (C0[s] + t2 + RND) >>> SH0

The shift ``>>>`` is arithmetic (floor). Every coefficient is signed, and dx must be
zero-extended before it meets a signed coefficient. The two multipliers are at most 7 x 8 and
12 x 8 bits. RND is half of 2^SH0, or 0 where SH0 is 0.

.. list-table::
   :header-rows: 1

   * - function
     - segment s
     - dx
     - SH2
     - SH1
     - SH0
     - RND
     - y
   * - LOG
     - m[10:8]
     - m[7:0]
     - 8
     - 7
     - 4
     - 8
     - 0 to 256, U0.8 fraction of log2
   * - SQRT
     - {p[0], m[10:8]}
     - m[7:0]
     - 7
     - 7
     - 0
     - 0
     - 32769 to 65527, U1.15, unrounded
   * - SIN
     - a[12:10]
     - a[9:2]
     - 7
     - 7
     - 4
     - 8
     - 0 to 1448, U1.11
   * - COS
     - a[12:10]
     - a[9:2]
     - 7
     - 7
     - 4
     - 8
     - 1448 to 2048, U1.11

We fit each segment by least squares, round C2, refit C1 and C0 around the floored t1, and then
search the neighbouring integers of all three for the smallest largest error after the final
shift, keeping each y inside the range in the table. The generator then evaluates every segment at
every dx and writes the width of every intermediate into the package (``FN_P2_W`` for C2 * dx,
``FN_T1_W``, ``FN_M1_W`` for C1 + t1, ``FN_P1_W``, ``FN_T2_W``, ``FN_SUM_W``, ``FN_Y_W``), all as
signed widths, together with ``FN_Y_MIN`` and ``FN_Y_MAX``. The coefficients below are the
package's.

For FN in LOG, SQRT, SIN and COS the package holds the ROM functions ``fn_c0``, ``fn_c1`` and
``fn_c2`` (lower case, for example ``log_c1``), each taking an ``int`` segment and returning
``logic signed [FN_C0_W-1:0]`` and so on, and the localparams ``FN_SEGMENTS``, ``FN_SEG_W``,
``FN_DX_W``, ``FN_C0_W``, ``FN_C1_W``, ``FN_C2_W``, ``FN_SH2``, ``FN_SH1``, ``FN_SH0`` and
``FN_RND``. The Python names in ``kkr_arith`` are the same.

Log
~~~

The log value is L = (p << 8) + y with the LOG quadratic over the mantissa, so L is log2(I) in
U4.8. y reaches 256 only at the top of segment 7 (m of 4090 and up), where the carry moves into
p. L therefore stays at or below 3072 and the saturation to 4095 never acts.

.. table:: LOG coefficients

   =======  ====  ===  ===
   segment    C0   C1   C2
   =======  ====  ===  ===
         0     1  368  -20
         1   696  329  -17
         2  1319  295  -13
         3  1881  270  -12
         4  2396  246   -9
         5  2869  228   -9
         6  3308  209   -5
         7  3715  197   -6
   =======  ====  ===  ===

Square root
~~~~~~~~~~~

The square root works on u = m / 2048 for even p and u = 2m / 2048 for odd p, so u spans
[1, 4) and sqrt(I) = sqrt(u) * 2^(p >> 1). Segments 0 to 7 cover [1, 2) and segments 8 to 15
cover [2, 4). The quadratic leaves y = sqrt(u) * 2^15 unrounded (SH0 = 0), and the amplitude is
rounded once, after the exponent shift:

.. code-block:: text

   A = min(((y << (p >> 1)) + 256) >> 9, 4095)

Rounding only here keeps the error of A near half an LSB for every exponent. Because y is at most
65527, A never exceeds 4095, and the min never acts.

.. table:: SQRT coefficients

   =======  =====  ====  ===
   segment     C0    C1   C2
   =======  =====  ====  ===
         0  32769  1022  -14
         1  34757   964  -12
         2  36637   914  -10
         3  38424   873   -9
         4  40133   836   -8
         5  41771   805   -8
         6  43349   773   -6
         7  44870   748   -6
         8  46341  1448  -21
         9  49152  1366  -18
        10  51811  1295  -15
        11  54341  1234  -13
        12  56757  1181  -11
        13  59073  1136  -10
        14  61303  1095   -9
        15  63456  1058   -9
   =======  =====  ====  ===

Sine and cosine
~~~~~~~~~~~~~~~

The octant is o = theta[15:13] and the rest is r = theta[12:0]. The folded angle a is r when
o[0] is 0 and the bitwise inverse of r (all 13 bits) when o[0] is 1. The segment is a[12:10] and
dx is a[9:2]. Bits a[1:0] are not used. The COS and SIN quadratics are evaluated on the same
segment and dx and give c and s, both in [0, 2048]. If o[0] XOR o[1] is 1, c and s are swapped.
The cosine output is then negated if o[2] XOR o[1] is 1, and the sine output is negated if o[2]
is 1. Negation is exact two's complement, so -2048 is reached.

.. list-table::
   :header-rows: 1

   * - o
     - a
     - cos
     - sin
   * - 0
     - r
     - c
     - s
   * - 1
     - ~r
     - s
     - c
   * - 2
     - r
     - -s
     - c
   * - 3
     - ~r
     - -c
     - s
   * - 4
     - r
     - -c
     - -s
   * - 5
     - ~r
     - -s
     - -c
   * - 6
     - r
     - s
     - -c
   * - 7
     - ~r
     - c
     - -s

Each theta code is taken as the centre of its interval, code + 0.5. Bit inversion maps r to
8191 - r, which is exactly the mirror 8192 - (r + 0.5) of that centre, so no increment is needed
in the odd octants. The tables are fitted at the angle (1024 s + 4 dx + 2) / 2^16 turn, the centre
of the four codes that share a dx. Against the code itself the angle used is 1 code below to
2 codes above, 0.5 code (2^-17 turn) on average. That mean is a constant phase rotation of the
field.

.. table:: SIN coefficients

   =======  =====  ====  ===
   segment     C0    C1   C2
   =======  =====  ====  ===
         0      5  1611   -2
         1   3218  1603   -6
         2   6398  1581  -10
         3   9519  1540  -13
         4  12546  1486  -16
         5  15451  1422  -21
         6  18211  1336  -22
         7  20792  1246  -27
   =======  =====  ====  ===

.. table:: COS coefficients

   =======  =====  =====  ===
   segment     C0     C1   C2
   =======  =====  =====  ===
         0  32769     -1  -39
         1  32609   -156  -40
         2  32138   -315  -38
         3  31356   -468  -37
         4  30271   -614  -37
         5  28897   -761  -33
         6  27243   -896  -31
         7  25327  -1022  -29
   =======  =====  =====  ===

Hilbert FIR
-----------

The phase is a 31-tap antisymmetric Hilbert FIR on the log values. Only the odd taps are nonzero,
so each output takes 8 differences, 8 constant products and one sum:

.. code-block:: text

   d_k = L[n-k] - L[n+k]                        k = 1, 3, ..., 15, 13 bits signed
   phi = ((sum over k of H_k * d_k) + 512) >>> 10, modulo 2^16

The taps fold in the ideal Hilbert response 2/(pi k), a 31-point Hamming window
w_k = 0.54 + 0.46 cos(pi k / 15), ln 2 to turn log2 into ln, 1/2 because the amplitude is the
square root of the intensity, 2^-8 for the LSB of L, and 2^16 / (2 pi) to turn radians into phi
LSBs:

.. code-block:: text

   H_k = round(2^10 * 2/(pi k) * w_k * (ln 2)/2 * 2^-8 * 2^16/(2 pi))

The sign convention is phi[n] = sum of h_k (ln A[n-k] - ln A[n+k]) with every h_k positive. The
taps are ``fir_tap(i)`` for k = 2i + 1.

.. list-table::
   :header-rows: 1

   * - k
     - window w_k
     - float tap (phi LSB per L LSB)
     - H_k
   * - 1
     - 0.9899
     - 8.8991
     - 9113
   * - 3
     - 0.9121
     - 2.7333
     - 2799
   * - 5
     - 0.7700
     - 1.3844
     - 1418
   * - 7
     - 0.5881
     - 0.7552
     - 773
   * - 9
     - 0.3979
     - 0.3974
     - 407
   * - 11
     - 0.2322
     - 0.1898
     - 194
   * - 13
     - 0.1198
     - 0.0828
     - 85
   * - 15
     - 0.0800
     - 0.0479
     - 49

With these taps the magnitude of the Hilbert response stays within 0.55% of 1 from 0.06 to 0.44
cycles per sample, and falls to 0.59 at 0.02 cycles per sample. The sum needs 26 bits
(``FIR_ACC_W``). Only its bits 25 to 10 reach phi, so the sum may be formed modulo 2^26 (FIR_SH
+ 16 bits) at any tap count or L range.

Phase, NCO and field
--------------------

The NCO word f (``NCO_FREQ[23:0]``) is in turns per sample, S0.24, so the tone frequency is
f / 2^24 times the sample rate (34 GS/s at S = 4, a step of 2.03 kHz).

* The accumulator is 0 after a core reset and stays 0 until the first valid vector is accepted.
  That vector uses base phase P = 0.
* From then on it adds 8S * f every cycle, valid or not, modulo 2^24. The vector accepted on
  cycle c uses P(c), the sum over the cycles from the first accepted vector up to c.
* Sample j of the vector uses P(c) + j * f(c) modulo 2^24, where f(c) is the frequency shadow
  on cycle c.
* theta = phi - phase[23:8] modulo 2^16. The low 8 bits of the phase are dropped, not rounded.

The field is E_I = sat((A * cos + 2048) >>> 12) and E_Q = sat((A * sin + 2048) >>> 12), saturated
to [-2048, 2047]. Saturation acts only at the largest amplitudes, for example A = 4095 with
cos = 2048 gives 2048 before it is clamped to 2047.

Half-band decimator
-------------------

The decimator is an 11-tap half-band filter with taps D0 = 512, D1 = 311, D3 = -73 and D5 = 18
over 2^10 (``HB_D0`` and ``hb_tap(i)`` for k = 2i + 1). Output m (0 to 4S-1) of output vector u is
centred on sample n_c = 2m - 4 of input vector u, where a negative n_c is a sample of vector u-1:

.. code-block:: text

   y = sat((512 e[n_c] + 311 (e[n_c-1] + e[n_c+1]) - 73 (e[n_c-3] + e[n_c+3])
            + 18 (e[n_c-5] + e[n_c+5]) + 512) >>> 10)

I and Q are filtered alike and saturated to [-2048, 2047]. The sum needs 23 bits (``HB_ACC_W``).
The gain of the absolute taps is 1.29, so full-scale inputs of alternating sign can saturate.

The taps are the integer minimax design for a stopband from 0.35 to 0.5 cycles per input sample,
with the DC gain held at exactly 1 (D1 + D3 + D5 = 256). A half-band response is symmetric about
0.25, so the passband ripple and the stopband level are the same number.

.. list-table::
   :header-rows: 1

   * - band (cycles per input sample)
     - response
   * - passband 0 to 0.15
     - within 0.0074 of 1 (0.064 dB)
   * - stopband 0.35 to 0.5
     - at most 0.0074 (-42.7 dB)

Rounding and saturation
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - rounding
     - saturation
   * - intensity
     - exact
     - clamp to 16 from below
   * - log
     - half up in the quadratic
     - to 4095, never acts
   * - square root
     - once, half up, after the exponent shift
     - to 4095, never acts
   * - sine and cosine
     - half up in the quadratic, exact negation
     - none needed
   * - FIR
     - half up
     - none, modulo one turn
   * - theta
     - NCO phase truncated to 16 bits
     - none, modulo one turn
   * - field
     - half up
     - to [-2048, 2047]
   * - decimator
     - half up
     - to [-2048, 2047]
   * - bias loop
     - err >>> (k - 3), floor
     - accumulator to [0, 2^20 - 1]

Error budget
------------

Each unit is compared with its floating-point reference over every input code where that is
possible. The FIR and the decimator are compared with the same filter in floating point on the
same quantized inputs, and the FIR set includes the two windows that drive every tap's rounding
error in the same direction. The last two rows run the whole lane on random full-scale samples and
compare it with a floating-point lane on the same intensities and the unrounded NCO phase. The
figures come from ``python3 model/accuracy.py`` with its default arguments (fixed seeds).

.. list-table::
   :header-rows: 1

   * - quantity
     - LSB
     - max
     - RMS
     - inputs
   * - L
     - 2^-8
     - 0.541
     - 0.289
     - every I code, 16 to 4095
   * - A
     - 2^-6
     - 0.587
     - 0.290
     - every I code
   * - cos, sin
     - 2^-11
     - 0.927
     - 0.335
     - every theta code
   * - field, multiply alone
     - 2^-5
     - 0.500
     - 0.290
     - every I code times 262 theta codes
   * - field from I and theta
     - 2^-5
     - 1.412
     - 0.384
     - every I code times 262 theta codes
   * - phi
     - 2^-16 turn
     - 3.697
     - 0.660
     - 2^20 random windows and the two worst-case windows
   * - decimator
     - 2^-5
     - 0.500
     - 0.289
     - 2^20 random full-range windows, the 0.2% that saturate left out
   * - lane field before decimation
     - 2^-5
     - 2.673
     - 0.487
     - 2000 random vectors, bias 32.0, f = 0x02A3D7
   * - lane output
     - 2^-5
     - 1.985
     - 0.436
     - as above

The sine and cosine error is half an LSB of rounding plus up to 2 codes of angle (0.39 LSB) from
the dropped bits a[1:0]. The FIR's tap rounding adds at most 3.7 phi LSBs, the sum of the tap
errors times the largest difference of 2048, and the two worst-case windows reach it. In the lane
the largest term is the rounding of L, which the FIR turns into a phase error of about 3.9 phi
LSBs RMS.

Bias loop
---------

The loop keeps the mean clamped intensity of a vector at the programmed target. The registers are
at these edges, counted from the edge that loads x:

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - register
   * - 0
     - tile
     - x
   * - 1
     - tile
     - I, using the tile's bias register
   * - 2
     - tile
     - partial sum of S intensities (``bsum``)
   * - 3
     - top, quarter points
     - two sums of four tiles
   * - 4
     - top, centre
     - total and err = total - 8S * target
   * - 5
     - top, centre
     - accumulator
   * - 6
     - top, quarter points
     - broadcast relay of acc[19:8]
   * - 7
     - top, under each tile
     - broadcast register
   * - 8
     - tile
     - bias register

The accumulator is updated only on an edge whose total is valid while the loop runs (not frozen,
configuration loaded):

.. code-block:: text

   acc = min(max(acc + (err >>> (k - 3)), 0), 2^20 - 1)        k = 4 + LOOP_K

err is in 1/16 count, so for S = 4 the update is exactly bias += (mean(I) - target) * 2^-k. For
S = 3 the gain is 24/32 of that. The vector loaded at edge c is corrected by the accumulator of
edge c - 3, so the first vector to see an update is 8 vectors after the one that caused it. The
bias registers between the accumulator and the tile load every cycle, valid or not, and the model
(``kkr_model.bias_loop``) follows them edge by edge.

The loop delay of 8 vectors gives the characteristic polynomial z^8 - z^7 + 2^-k. The roots and
the step response of the linear loop (``python3 model/loop.py``) show why LOOP_K starts at k = 4:

.. list-table::
   :header-rows: 1

   * - k
     - largest root
     - overshoot
   * - 2
     - 1.0172
     - grows without bound
   * - 3
     - 0.9528
     - 43.8%
   * - 4
     - 0.8942
     - 2.2%
   * - 5
     - 0.9577
     - none

The bit-exact step response from the same run steps every sample from 60 to 160 counts with the
target at 32.0 counts, so the bias moves from 28.0 to 128.0 counts. Settling is the number of
vectors until the bias stays within 2% of the step. The final error is the bias left below the
exact value, in 1/16 count.

.. list-table::
   :header-rows: 1

   * - k
     - overshoot
     - settling (vectors)
     - final error
   * - 4
     - 2.2%
     - 42
     - 0
   * - 5
     - 0
     - 99
     - 0
   * - 6
     - 0
     - 226
     - 0
   * - 7
     - 0
     - 476
     - 0
   * - 8
     - 0
     - 976
     - 0
   * - 9
     - 0
     - 1981
     - -1
   * - 10
     - 0
     - 4016
     - -3
   * - 11
     - 0
     - 8188
     - -7

The final error comes from the floor in err >>> (k - 3). An error below 2^(k-3) adds nothing,
while a negative one always subtracts, so the mean intensity settles up to (2^(k-3) - 1) / 8S
LSBs above the target (8 LSBs, half a count, at k = 11).

The target must be at least TARGET_MIN = 17 (1.0625 counts), and a smaller written value is stored
as 17. The mean of the clamped intensity is never below the floor of 16, so with a target at or
below 16 the error could never turn negative and the bias would climb without end. At 17 the loop
still has a balance point, but when the bias sits above every sample each vector moves it by only
2^-k of an LSB. The accumulator saturates to [0, 2^20 - 1], so the bias stays in [0, 4095] at any
target (for example at the largest target, 4095, which no mean can reach).

Test vector files
-----------------

``python3 model/gen_vectors.py`` writes the testbench's vectors to ``tests/cases/``, and
``--check`` fails if a file differs from a fresh generation. Each scenario NAME has four files
of hexadecimal values for ``$readmemh``, and the first line of each is a comment naming the
generator and the scenario.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - NAME.cfg.hex
     - setting
     - SAMPLES_PER_TILE, FREEZE, LOOP_K, TARGET, BIAS, NCO_FREQ, then the line counts of the
       other three files, as 32-bit words
   * - NAME.in.hex
     - clock cycle at the ADC port
     - 1 + 16S digits, adc_valid in bit 64S and adc_data below it
   * - NAME.out.hex
     - output vector with fld_valid high, in order
     - 4 + 24S digits, the input line u of the vector in the top 16 bits and fld_data below
   * - NAME.acc.hex
     - edge
     - the 20-bit accumulator after edge e, where edge e loads input line e into x

Output vector u appears a fixed number of cycles after input line u (the lane latency, which the
model leaves to the RTL), so u also measures the latency. Cycles with adc_valid low carry random
samples. Before line 0 the core has been reset, the configuration has been loaded with the bias
settled in every tile (FREEZE set, BIAS written so that acc = BIAS << 8, then CTRL written with
the scenario's FREEZE and LOOP_K), and no ADC vector has been accepted since the reset. adc_valid
stays low after the last line.

.. list-table::
   :header-rows: 1

   * - scenario
     - lines
     - what it covers
   * - power_virus
     - 300
     - full-scale random samples, bias frozen at 48.0, f = 0x0A3D71, every cycle valid
   * - gaps
     - 320
     - single and multi-cycle gaps at random places, loop running at k = 5, f negative
   * - extremes
     - 240
     - all 0, all 255, alternating 0 and 255, samples below the bias of 128.0, samples around it,
       random 0 and 255, f negative
   * - loop_k4
     - 300
     - sample mean steps from 80 to 140 counts at line 100, k = 4
   * - loop_k11
     - 400
     - the same step at line 40, k = 11
   * - target_min
     - 300
     - target 17 from bias 0, all samples at 255 drive the accumulator into its upper limit
   * - target_max
     - 200
     - target 4095, the bias falls to 0 and holds there
   * - impulse
     - 136
     - one sample at 255 on a flat background of 96, each sample position in turn, 4 vectors apart
