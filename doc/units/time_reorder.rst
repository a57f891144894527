.. ------------------------------------------------------------------
.. time_reorder.rst: time reorder unit, overlap-add and output rate
.. ------------------------------------------------------------------

Time reorder
------------

The time reorder unit (``time_reorder``, instance ``u_time_reorder``) turns the bit-reversed output of each
inverse block into time order, adds the overlapping halves of consecutive blocks and sends the result at one
sample every four cycles. It uses a two-port 512x32 SRAM (``u_time_buffer``) as four quarters of 128 words.
The first half of each inverse block is added, as it arrives, to the stored second half of the previous block,
and the sum is written back in its place. The second half is stored in the next quarter. The sums are read in
time order while the next block arrives.

Ports
~~~~~

The unit has the following ports, all in the clk_dsp domain.

============= ===== ====== ==========================================================
Port          Dir   Width  Function
============= ===== ====== ==========================================================
clk           in    1      clk_dsp
rst_n         in    1      synchronized reset, active low
scan_en       in    1      shift mode, disables the SRAM and opens the clock gate
seq_run       in    1      frame running
seq_restart   in    1      restart pulse after every lock
fft_valid     in    1      FFT output valid
fft_data      in    32     FFT output word {I, Q}
fft_index     in    8      FFT output position p
fft_inverse   in    1      output belongs to an inverse block
out_valid     out   1      one pulse every four cycles while the output is valid
out_data      out   32     overlap-add sum {I, Q}, read while out_valid is high
============= ===== ====== ==========================================================

Function
~~~~~~~~

Inverse output position p carries time sample t = bitrev8(p). Even positions carry the first half
(t < 128) and odd positions the second half, and in both cases the sample's place in its half is
bitrev7(p >> 1). The quarters are used in rotation as listed in the following table, where q is a
two-bit counter that advances at position 0 of every inverse block, and inverse block k sees the value q_k.

====================================================== ====================
Use                                                    Quarter
====================================================== ====================
second half of block k, stored                         q_k
second half of block k-1, read and replaced by the sum q_k - 1
half-block k, read in time order                       q_k - 1
====================================================== ====================

Half-block k is the first half of block k plus the second half of block k-1, which are the samples
128k to 128k + 127 counted from the lock. Each sum saturates to 16 bits in I and in Q. Three quarters are
live at a time: the half-block being read, the sums being built and the newest second half.

Timing
~~~~~~

The timing is counted from cycle c0, in which position 0 of an inverse block is on ``fft_*``. For block k
this is frame k+2, cycle FFT_INPUT_CYCLE + FFT_LATENCY + 768 - 1024 (41 for one channel, 47 for two).

Position p is on ``fft_*`` in cycle c0 + p. For a first-half sample the unit registers the read address of
its partner at the end of that cycle, and the partner reaches the read data register in cycle c0 + p + 3. The
FFT sample passes three registers to meet it, the saturated sum is loaded into the write register at the end
of cycle c0 + p + 3, and the macro writes it at the edge that ends cycle c0 + p + 4. Second-half samples take
the same path without the addition. The add-and-write path is therefore three registers deep after the FFT
output register. The write address and data registers (41 bits) load only with an inverse sample and are
clocked through a clock gate (``u_write_gate``) whose enable is the valid flag of the last path stage.

Sample t of the half-block is read with its address registered at the end of cycle c0 + S + 4t, where S is the
read start, and the macro samples that address one edge later. The read must come after the write of the sum,
so S + 4t + 1 > bitrev8(t) + 4 for every t below 128. The largest value of bitrev8(t) - 4t is 196, at t = 7
(position 224), which gives S ≥ 200. The partner reads hold the read port in cycles c0 + p + 1 for even p, so
the output reads must use the other cycles, and S is odd. The read start is therefore

   S = 197 + 3 + 1 = 201

cycles after c0. The address of sample 7 is then registered at the end of cycle c0 + 229, and the macro
samples it two edges after the sum was written. The output
reads take frame cycles that are 1 modulo 4 after c0 and continue without a gap into the next block, because
inverse blocks follow each other exactly one frame apart.

The read data register is ``out_data``, so sample t of the half-block is on ``out_data`` with ``out_valid``
high in cycle c0 + 204 + 4t. The latency of the unit is 204 cycles from position 0 of the inverse block to
sample 0 of its half-block. Sample t of half-block k therefore leaves in frame k+2 at cycle 245 + 4t for
t < 67 and in frame k+3 at cycle 4t - 267 for t ≥ 67. With two channels it leaves at cycle 251 + 4t for
t < 66 and at cycle 4t - 261 of the next frame for t ≥ 66. Between its pulses ``out_data`` also holds the
partner reads and must not be used.

Validity
~~~~~~~~

A half-block is valid only when the second half in its sum was produced after the lock, that is when it is
half-block 1 or later. The unit counts the cycles since the last ``seq_restart`` and stops at FRAME_CYCLES +
13 + FFT_LATENCY = 809, where 13 is FFT_INPUT_CYCLE for one channel. An inverse block whose position 0
arrives when the count has reached 809 is block 0 or later, and its second half is marked valid. The
arrivals of the first inverse blocks after a lock are listed in the following table, as cycles after frame 0
cycle 0, and the limit lies about midway between blocks -1 and 0 for either channel count.

====================================== ============ ===========
Inverse block                          2 channels   1 channel
====================================== ============ ===========
block -1 (spectrum read in frame 0)    559          553
block 0                                1071         1065
====================================== ============ ===========

The output of half-block k is enabled at c0 + 200 when the second half of block k-1 was marked valid. The
first valid sample after a lock is sample 0 of half-block 1, in frame 3 at cycle 245 (251 with two channels).
From then on ``out_valid`` pulses exactly once every four cycles.

Reset and restart
~~~~~~~~~~~~~~~~~

Reset clears the phase, the quarter counter, the cycle count and every valid flag. ``seq_restart`` and a low
``seq_run`` clear the cycle count and the valid flags, so ``out_valid`` is low from the cycle after the
restart or the fall of ``seq_run``, including the reads already in progress. While ``seq_run`` is low the
count stays at zero, so a stop of the frame is treated like a lock. An RTL assertion checks that an inverse
block whose predecessor was marked valid starts exactly one frame after it.

SRAM contents after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is never trusted after reset or a lock. A word that was not written since the lock, or that was
written from an inverse block from before the lock, can only enter half-block 0 or earlier, and these are never
marked valid. Half-block 1 uses the second half of block 0 and the first half of block 1, both written after
the lock. Contents that are unknown, random or all ones therefore never reach a sample with ``out_valid`` high.
The unit bench runs from an unknown, an all-ones and a random start and drives unknown data for the inverse
blocks from before the lock.
