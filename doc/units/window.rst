.. ------------------------------------------------------------------
.. window.rst: periodic Hann window on the block read stream
.. ------------------------------------------------------------------

Window
------

The window (``window``, instance ``u_window``) multiplies each block, after the canceller channels, by a
periodic Hann window of 256 points. At 50% overlap the periodic window sums to one, so the overlap-add
after the inverse FFT needs no synthesis window.

Ports
~~~~~

The unit has the following ports, all in the clk_dsp domain.

============= ===== ====== =====================================================
Port          Dir   Width  Function
============= ===== ====== =====================================================
clk           in    1      clk_dsp
rst_n         in    1      synchronized reset, active low
in_valid      in    1      sample valid
in_data       in    32     sample {I[15:0], Q[15:0]}
in_index      in    8      sample position n in the block
out_valid     out   1      windowed sample valid
out_data      out   32     windowed sample {I[15:0], Q[15:0]}
out_index     out   8      sample position, passed through
============= ===== ====== =====================================================

Coefficients
~~~~~~~~~~~~

The window is stored as the 129 coefficients w[0] to w[128] in UQ1.15 (16 bits, unsigned, 1.0 = 32768
exactly), with

   w[n] = floor(32768 * sin^2(pi * n / 256) + 1/2)

and w[256 - n] = w[n] for the positions 129 to 255. The table runs from w[0] = 0 through w[64] = 16384 to
w[128] = 32768. No product 32768 * sin^2(pi * n / 256) lies within 0.005 of a half, so rounding half up
and rounding half to even give the same table. Because sin^2(x) + cos^2(x) = 1 and no value is a tie,
w[n] + w[n+128] = 32768 holds exactly for every n from 0 to 127, so overlapping blocks sum to 1.0
without error. The table is generated from the model, and the generator refuses to write it if that
sum fails anywhere.

Arithmetic
~~~~~~~~~~

Each of I and Q is computed as

   y = saturate16((x * w[n] + 2^10) >>> 11)

where x is the signed 16-bit input and >>> is the arithmetic shift. The product is exact in 33 bits. The
gain at the centre of the window is therefore 16, with rounding to nearest and halves rounded up, and
the result is limited to the range -32768 to 32767. The window has no register.

Timing
~~~~~~

The unit is a pipeline of four stages, listed in the following table.

====== =============================================================
Stage  Function
====== =============================================================
1      coefficient lookup of the mirrored position, input register
2      partial products of x with the low and high coefficient bytes
3      sum of the partial products and the rounding constant
4      shift and saturation, output register
====== =============================================================

WINDOW_LATENCY is 4: a sample with ``in_valid`` high in cycle c leaves with ``out_valid`` high in cycle
c + 4, with the same index. ``out_valid`` and ``out_index`` follow the input in every cycle, whatever the
sequence of positions. The output data is not forced to zero while ``out_valid`` is low.

Reset
~~~~~

Reset clears the valid and index pipeline. The data registers have no reset, and no output depends on
them before they are loaded.
