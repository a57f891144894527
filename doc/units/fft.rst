.. ------------------------------------------------------------------
.. fft.rst: FFT unit, forward and inverse blocks
.. ------------------------------------------------------------------

FFT
---

The FFT unit (``fft``, instance ``u_fft``) is a 256-point radix-2² single-path delay feedback
FFT with decimation in frequency. It takes one complex sample in every clk_dsp cycle and has no
idle cycle while the frame runs. Forward blocks from the window and inverse blocks from excision
alternate at its input, and each block leaves, 284 cycles after it entered, in bit-reversed order.
Output position p carries bin (or time sample) bitrev8(p), where bitrev8 reverses the eight bits
of p.

Forward blocks give the DFT divided by 256. Inverse blocks are conjugated at the input and at the
output and pass through the same butterflies without division, so they give the inverse DFT of
their input, which is the exact inverse of the forward scaling. Gain, rounding and latency are
fixed and never depend on the data.

Ports
~~~~~

The unit has the ports listed in the following table. All are synchronous to clk_dsp, and complex
words are {I[15:0], Q[15:0]} in two's complement. The unit has no registers on the register bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - clk_dsp
   * - rst_n
     - in
     - 1
     - synchronized dsp reset, active low
   * - scan_en
     - in
     - 1
     - shift mode, holds both SRAMs disabled and opens the clock gates of the delay lines
   * - seq_run
     - in
     - 1
     - frame running, from the frame sequencer
   * - fwd_valid, fwd_data, fwd_index
     - in
     - 1, 32, 8
     - forward block from the window, index 0 to 255 in time order
   * - inv_valid, inv_data, inv_index
     - in
     - 1, 32, 8
     - inverse block from excision, index 0 to 255 in natural bin order
   * - out_valid, out_data, out_index
     - out
     - 1, 32, 8
     - output, out_index is the output position p
   * - out_inverse
     - out
     - 1
     - high for the outputs of an inverse block

fwd_valid and inv_valid are never high in the same cycle. A forward block k occupies 256
consecutive cycles and is followed at once by the inverse block of block k-1. The unit takes the
block type from the valid that is high, and the position from the matching index.

Data flow
~~~~~~~~~

The data flow is shown below.

.. code-block:: text

   fwd / inv -> input select -> conjugation -> stage 1 (128, SRAM) -> stage 2 (64, SRAM, -j)
     -> twiddle W256 -> stage 3 (32) -> stage 4 (16, -j) -> twiddle W64
     -> stage 5 (8) -> stage 6 (4, -j) -> twiddle W16 -> stage 7 (2) -> stage 8 (1, -j)
     -> conjugation -> out

The eight stages form four radix-2² pairs. The first stage of a pair is a plain radix-2 butterfly.
The second applies the trivial factor -j to the lower operand of half of its butterflies. A
twiddle multiplier follows the first three pairs. The stages are listed in the following table,
where D is the delay, and the group of a stage is 2D consecutive positions of a block.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay D
     - Delay line
     - -j on the lower operand when
     - Followed by
   * - 1
     - 128
     - SRAM u_delay128
     - never
     -
   * - 2
     - 64
     - SRAM u_delay64
     - position bit 7 is set
     - twiddle, group 256
   * - 3
     - 32
     - registers
     - never
     -
   * - 4
     - 16
     - registers
     - position bit 5 is set
     - twiddle, group 64
   * - 5
     - 8
     - registers
     - never
     -
   * - 6
     - 4
     - registers
     - position bit 3 is set
     - twiddle, group 16
   * - 7
     - 2
     - registers
     - never
     -
   * - 8
     - 1
     - registers
     - position bit 1 is set
     -

A stage sees the samples of its group in order. During the first half of the group (position bit
log2 D clear) it writes the input into its delay line and sends the delay line output on, which is
the difference stored during the previous group. During the second half it takes the delay line
output as the upper operand a and the input as the lower operand b, sends the sum on and writes
the difference into the delay line. The difference of position p therefore leaves D cycles after
the sum of position p - D, in its own position, and every position is delayed by D plus one
register.

Every sample carries its block type and position through the pipeline. A stage gives its output
the position of its input minus D, which borrows into the block type when it passes below 0,
because the output then belongs to the block before.

Butterfly
~~~~~~~~~

The butterfly forms a + b and a - b from the 16-bit operands in 18 bits. For the -j factor it
takes b as (bQ, -bI), which gives a sum of (aI + bQ, aQ - bI) and a difference of
(aI - bQ, aQ + bI), with no rounding of its own. The results are scaled and saturated as listed in
the following table, where v is an exact sum or difference.

.. list-table::
   :header-rows: 1

   * - Block
     - Result
     - Saturation
   * - forward
     - v / 2, halves rounded to even
     - to 16 bits, reached only by a - b = 32767 - (-32768)
   * - inverse
     - v
     - to 16 bits, -32768 to 32767

Conjugation replaces Q by -Q, saturated, so that -32768 becomes 32767. It is applied to inverse
blocks before stage 1 and after stage 8. Forward blocks pass both conjugation registers unchanged.

The forward rounding takes a half to the nearest even value, so it adds no bias. Rounding halves
upward would add 1/4 LSB at each stage, and the bias would gather in bin 0 and, after the inverse
transform, at the first samples of every block (about 2.6 output LSB at sample 0). Typical errors of the arithmetic against a floating-point DFT, from the reference model,
are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Case
     - Error
   * - forward, random full-scale input, against DFT / 256
     - 3.0 LSB largest
   * - inverse, random bins within ±100, against the inverse DFT
     - 7.9 LSB largest
   * - forward then inverse, random input within ±16000, sample 0 of the block
     - 168 LSB (117 + 120j)
   * - forward then inverse, samples 1 to 255
     - 85 LSB largest, 12.4 LSB rms

Twiddles
~~~~~~~~

Twiddles are 16-bit signed values in Q2.14, so 1.0 is 16384. W^e = c - js, with
c = round(16384 cos(2πe/256)) and s = round(16384 sin(2πe/256)), rounded to nearest. The
exponent e depends on the position p of the sample in its block, as listed in the following table.
The position in the group is written as k1·G/2 + k2·G/4 + n3, with n3 < G/4.

.. list-table::
   :header-rows: 1

   * - Multiplier
     - After stage
     - Group G
     - Exponent e
   * - twiddle 1
     - 2
     - 256
     - n3·(k1 + 2k2)
   * - twiddle 2
     - 4
     - 64
     - 4·n3·(k1 + 2k2)
   * - twiddle 3
     - 6
     - 16
     - 16·n3·(k1 + 2k2)

The exponent never exceeds 189. Each multiplier holds c and s for e = 0 to 32, and forms the
other octants by exchanging c and s and changing signs, which gives exactly the rounded values
above. The product with a sample (I, Q) is

   real = I·c + Q·s, imag = Q·c - I·s,

and each part is rounded as (x + 2^13) >> 14 and saturated to 16 bits. A unit twiddle (e = 0)
therefore passes a sample unchanged.

The multiplier is pipelined in six registers, listed in the following table. The 16x16 products
are split at the twiddle's byte boundary into a signed high byte and an unsigned low byte, so that
each product spans two registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - 1
     - exponent folded to the first octant, exchange and sign flags
   * - 2
     - table magnitudes of c and s, exchanged
   * - 3
     - signed c and s, with the sample delayed to match
   * - 4
     - sums of the partial products with the high bytes, and with the low bytes
   * - 5
     - rounded real and imaginary parts, 18 bits
   * - 6
     - saturated product

Delay lines in SRAM
~~~~~~~~~~~~~~~~~~~

The delay lines of stages 1 and 2 are single-port 64x64 SRAMs (sram_1p_64x64, instances
u_delay128 and u_delay64). Each word holds two consecutive samples, the even one in bits 31:0 and
the odd one in bits 63:32, so the port alternates between one write and one read in every pair of
cycles. The 128-sample line uses all 64 words and the 64-sample line uses words 0 to 31.

The schedule of one word is listed in the following table, for the samples w(n) and w(n + 1) that
the stage writes into its delay line in cycles t and t + 1, with n even. A cycle number gives the
cycle in which the value is held by the named register, and the macro acts at the clock edge at
the end of the cycle in which its request is held.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Contents
   * - t + 1
     - newest sample
     - w(n)
   * - t + 2
     - write request
     - word {w(n + 1), w(n)}, address n/2 mod D/2, write enable
   * - t + D - 3
     - read request
     - address n/2 mod D/2
   * - t + D - 1
     - read word
     - macro read data, with no logic before the register
   * - t + D
     - delay line output
     - w(n), lower half of the read word
   * - t + D + 1
     - delay line output
     - w(n + 1), from a second register that took the upper half

A write request is held in every cycle that follows an odd position at the stage input, and a read
request in every other cycle. The read request for w(n) is formed D - 4 cycles after w(n), so its
address is the position of that cycle divided by 2, plus 2, modulo D/2. A word is read 5 cycles
before its address is written again. No sample is taken from the macro after a write, so the
unit does not depend on the macro's read data during writes.

The macro enable follows seq_run with one cycle of delay, and the write enable is raised only in a
write cycle while that enable is high. While seq_run is high the port is therefore busy in every
cycle, and while it is low neither enable is raised. The wrapper forms the read enable as the
inverse of the write enable, and the macro ignores it while the macro enable is low.

Delay lines in registers
~~~~~~~~~~~~~~~~~~~~~~~~

The delay lines of stages 3 to 7 are register files of D words of 32 bits (fft_delay_registers,
instances u_line3 to u_line7). A write pointer counts modulo D in every cycle and is cleared by the
unit's reset. In each cycle the word at the pointer is sent to the stage, and at the clock edge it
is overwritten with the stage's new delay line input, so the output is the input of exactly D
cycles before. Each word has its own clock gate, enabled while the pointer equals the word's
index, so a word is clocked once in every D cycles. The read multiplexer uses the same one-hot
select. The gates are open while scan_en is high. The delay line of stage 8 is a single register
that loads in every cycle. The lines are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Instance
     - Words
     - Pointer bits
     - Clock gates
     - Load of each word
   * - u_line3
     - 32
     - 5
     - 32
     - 1 cycle in 32
   * - u_line4
     - 16
     - 4
     - 16
     - 1 cycle in 16
   * - u_line5
     - 8
     - 3
     - 8
     - 1 cycle in 8
   * - u_line6
     - 4
     - 2
     - 4
     - 1 cycle in 4
   * - u_line7
     - 2
     - 1
     - 2
     - 1 cycle in 2
   * - u_line8
     - 1
     - none
     - none
     - every cycle

The pointer is kept apart from the stage position, because the position jumps when a block arrives
out of step (section Validity) and the delay must stay D cycles across such a jump.

The words have no reset. Until the pointer has passed every word after a reset, the output is a
word written before the reset. Such an output never reaches a valid sample, because a stage marks
an output valid only when every input of its group was valid, and every valid input of a stage
arrives at least one cycle after the reset, so the word that a valid output reads was written
after the reset.

Latency
~~~~~~~

Output position p leaves exactly FFT_LATENCY = 284 cycles after input index p of the same block.
The latency of each step is listed in the following table, as the cycle in which position p is
held by the step's output register, counted from the cycle in which index p is at the input ports.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Cycle of position p
   * - input select (forward or inverse port)
     - 1
     - 1
   * - input conjugation
     - 1
     - 2
   * - stage 1, D = 128 plus its register
     - 129
     - 131
   * - stage 2, D = 64
     - 65
     - 196
   * - twiddle 1
     - 6
     - 202
   * - stage 3, D = 32
     - 33
     - 235
   * - stage 4, D = 16
     - 17
     - 252
   * - twiddle 2
     - 6
     - 258
   * - stage 5, D = 8
     - 9
     - 267
   * - stage 6, D = 4
     - 5
     - 272
   * - twiddle 3
     - 6
     - 278
   * - stage 7, D = 2
     - 3
     - 281
   * - stage 8, D = 1
     - 2
     - 283
   * - output conjugation
     - 1
     - 284

The output conjugation register is the output of the unit. A larger latency constant would add
alignment registers behind it, FFT_LATENCY minus 284 of them; the frame schedule uses none.

Validity
~~~~~~~~

The unit keeps a position that runs on by one in every cycle and is set from the input index by
each valid sample. In normal operation every block starts where the running position predicts. So
does a block that follows an empty slot of 256 cycles, which happens at the first inverse slot
after a lock.

out_valid is high for exactly the 256 outputs of every block whose inputs all arrived while
seq_run was high, unless one of the cases below occurs before its last output. Each stage keeps a flag per group that is set only if every input of the group
was valid, so the outputs of the first blocks after a lock, which carry delay line contents of no
real block, are never marked valid. The contents of the delay lines after a reset (unknown, random
or all ones) reach only such outputs. While out_valid is low, out_data, out_index and out_inverse
carry no block.

The following cases clear the valid flags of all samples in the pipeline.

* When seq_run is low, out_valid falls in the next cycle and the SRAMs are disabled.
* When index 0 of a block arrives at another position than the running position predicts,
  out_valid falls two cycles later, and the new block is processed as the first one after a
  lock.
