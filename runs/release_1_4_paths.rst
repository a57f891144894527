.. ------------------------------------------------------------------
.. release_1_4_paths.rst: worst paths of the release 1.4 layouts
.. ------------------------------------------------------------------

======================================
Worst paths of the release 1.4 layouts
======================================

The worst setup paths of both blocks were read from the sign-off sessions
of release 1.4 (clean clones of d0774ad, func at the slow corner) with
scripts/path_parts.tcl, which loads a session's layout, libraries,
parasitics and written-back constraints and splits each path. The command,
for each block's session folder::

  TIMING_DIR=build/signoff/agraffe_isu/timing/func/slow_1p08V_125C REPORT=build/paths.tsv \
      openroad -no_splash -exit -threads 4 scripts/path_parts.tcl

1 agraffe_isu
=============

The table gives the worst endpoints of agraffe_isu (DEF md5
d8a849f30923ef084b50c3099a6be8b8). Start is the arrival at the path's first
point (clock latency plus, for an SRAM, its read access), cells and wires are
the data path's parts after that point, and net is the half perimeter of the
path's longest net.

.. table:: agraffe_isu, release 1.4, func, slow corner

   ======  ===================================================  =======  ======  ======  ======  ======
   Slack   Path                                                 Start    Cells   Wires   Setup   Net
   ======  ===================================================  =======  ======  ======  ======  ======
   0.1511  u_capture.u_write.pointer_parity to parity_falling   1.548    0.123   0.006   0.346   299 um
   0.2212  gray_pointer[4] to u_pointer_sync.first_stage[4]     1.518    0.110   0.000   0.324   11 um
   0.2653  spectrum buffer B_DOUT[25] to out_data[25]           9.098    0.389   0.015   0.450   382 um
   0.3124  spectrum buffer B_DOUT[10] to out_data[10]           9.094    0.281   0.020   0.388   306 um
   0.3539  u_rotator2.twiddle_cos[15] to imag_high[23]          2.779    6.693   0.034   0.350   169 um
   0.4283  u_rotator3.data_3[21] to imag_high[23]               2.852    6.409   0.033   0.350   307 um
   0.5375  u_rotator1.data_3[18] to real_high[23]               2.767    6.437   0.028   0.340   210 um
   0.6345  capture sample buffer B_DOUT[1] to data_register[1]  9.134    0.000   0.000   0.323   456 um
   ======  ===================================================  =======  ======  ======  ======  ======

The worst path is one of the ten lock sampler paths, which the crossing
constraints bound at 1.0 ns without clock latency. Its parity sampler stood
280 um from the pointer parity register. The derivative, whose samplers stand
beside their sources, meets the same bound with +0.26 ns, so this placement
is the cause of the fall from +0.248 ns in release 1.3 to +0.151 ns. It is
not a period limit. From release 1.5 both blocks place the samplers beside
their sources.

The SRAM reads come next. Their capture registers have no logic in front of
them, but stand 300 to 500 um from the SRAM, and the spectrum buffer's bit 25
drives a 0.39 ns buffer. The FFT rotators' multipliers follow with 32 cells
of 0.2 ns each and under 0.04 ns of wire.

2 Derivative
============

The derivative's worst paths (DEF md5 839d1f2f83e260dcf7f67a09db969b1c) are
all lock sampler paths, from +0.260 to +0.308 ns with under 1 ps of wire,
and then the mixers' multipliers of both channels (channel 0 sine[2] to
u_mixer.result_i[12], +0.320 ns, 33 cells, 6.74 ns of cells and 0.04 ns of
wire).

3 Derivative with grounded fill
===============================

The fill timing of the derivative's release layout (make layout-fill-timing)
now also writes the worst setup path with fill and the same path without.
The worst filled path is an FFT rotator multiplier, u_rotator1.twiddle_cos[0]
to imag_low[24], which had +0.407 ns without fill and has +0.162 ns with it.
The worst path without fill (+0.265 ns) is a lock sampler path with
almost no wire, which fill hardly touches, so the block's worst slack moved
by 102.8 ps while this path lost 245 ps.

.. table:: Parts of the worst filled path of the derivative, func, slow corner

   ==========================  ==========  ==========  ========
   Part                        No fill     Fill        Change
   ==========================  ==========  ==========  ========
   launch clock latency        2.329       2.530       +0.201
   capture clock latency       2.106       2.294       +0.188
   arrival at the endpoint     9.427       9.878       +0.451
   data path after the clock   7.098       7.348       +0.250
   slack                       +0.407      +0.162      -0.245
   ==========================  ==========  ==========  ========

The data path's loss is spread over its 30 nets, a few ps each and 30 ps at
most. The clock rises at both ends nearly alike, so it costs only 13 ps of
skew. Over the whole block the grounded fill adds 16.5% to the net
capacitance. The cause is therefore the fill's closeness to the signal wires
of long logic paths, on their own layer and on the layers above and below,
and not a clock net or one long net. agraffe_isu's 11.4 ps of release 1.4
hides the same effect behind its lock sampler path.
