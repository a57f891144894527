.. ------------------------------------------------------------------
.. spectrum_reorder.rst: spectrum reorder unit, natural bin order
.. ------------------------------------------------------------------

Spectrum reorder
----------------

The spectrum reorder unit (``spectrum_reorder``, instance ``u_spectrum_reorder``) puts the forward FFT
output into natural bin order. Each forward block is written into one half of a two-port 512x32 SRAM
(``u_spectrum_buffer``) by block parity, and the previous block is read from the other half during the next
frame, one bin per cycle, for the excision unit.

Ports
~~~~~

The unit has the following ports, all in the clk_dsp domain.

================= ===== ====== ==========================================================
Port              Dir   Width  Function
================= ===== ====== ==========================================================
clk               in    1      clk_dsp
rst_n             in    1      synchronized reset, active low
scan_en           in    1      shift mode, disables the SRAM and opens the clock gate
seq_run           in    1      frame running
seq_frame_cycle   in    9      frame cycle
seq_block         in    24     block number, bit 0 selects the write half
fft_valid         in    1      FFT output valid
fft_data          in    32     FFT output word {I, Q}
fft_index         in    8      FFT output position p
fft_inverse       in    1      output belongs to an inverse block
out_valid         out   1      spectrum stream valid
out_data          out   32     bin word {I, Q}
out_index         out   8      bin number m
================= ===== ====== ==========================================================

Function
~~~~~~~~

Forward output position p carries bin bitrev8(p), where bitrev8 reverses the eight bits of p. The word is
written to address {h, bitrev8(p)}, so each half holds one block in natural order. The half h is bit 0 of
``seq_block`` in the cycle of position 0 and is held for the rest of the block. This is correct because
position 0 of forward block k leaves the FFT in frame k, at frame cycle FFT_INPUT_CYCLE + FFT_LATENCY, which is
297 for one channel and 303 for two. Outputs with ``fft_inverse`` high are not written. The write address and
data registers (41 bits) load only with a forward output and are clocked through a clock gate
(``u_write_gate``) whose enable is that condition.

The read of block k starts in frame k+1, when ``seq_frame_cycle`` equals the read start R and ``seq_run`` is
high. It takes the half that is not selected by ``seq_block`` in that frame and reads bins 0 to 255 in
consecutive cycles. The SRAM read data goes straight into the ``out_data`` register.

Timing
~~~~~~

The read start is fixed by the package as
R = FFT_INPUT_CYCLE + 256 - EXCISION_LATENCY - SPECTRUM_READ_LATENCY, so that the excised block reaches the
FFT at frame cycle FFT_INPUT_CYCLE + 256. The read address of bin 0 is registered at the end of cycle R, the
macro samples it one cycle later, and the data register is loaded one cycle after that. Bin m is therefore on
``out_*`` in frame cycle R + 3 + m, which gives SPECTRUM_READ_LATENCY = 3.

The schedule for both channel counts is given in the following table, with EXCISION_LATENCY = 6.

====================================================== ============ ===========
Event                                                  2 channels   1 channel
====================================================== ============ ===========
FFT_INPUT_CYCLE                                        19           13
forward position 0 of block k, frame k                 303          297
forward position 255 of block k, frame k+1             46           40
read start R of block k, frame k+1                     266          260
bin 0 on ``out_*``, frame k+1                          269          263
bin 255 on ``out_*``, frame k+2                        12           6
first write of block k+2 to the same half, frame k+2   303          297
====================================================== ============ ===========

The last word of block k is written 220 cycles before its read starts, and the read ends 294 cycles before
block k+2 writes the same half again. The natural-order read therefore starts 475 cycles after the first
bit-reversed write of the block, for either channel count, well beyond the 226 cycles that the bit-reversed
order needs.

Reset and restart
~~~~~~~~~~~~~~~~~

Reset clears the read and write control, so no read is made until the frame runs. The unit has no restart
input. A read that is in progress stops when ``seq_run`` falls: bin m is delivered only if ``seq_run`` was high
in frame cycles R to R + m. After a lock the frame counters restart at block 0, and the read in frame 0 returns
the half that holds no block of this lock. That block comes with ``out_valid`` high and is discarded by the
excision unit.

SRAM contents after reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is never trusted after reset. The only read of a word that was not written since the lock is the
read in frame 0, and the excision unit replaces that block with zeros. Contents that are unknown, random or all
ones after reset therefore never reach the FFT.
