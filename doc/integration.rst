.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of the block
.. ------------------------------------------------------------------

==============================
Agraffe-ISU integration notes
==============================

.. sectnum::
   :depth: 2

Instances
=========

The chip carries two instances of ``agraffe_isu``, one for each wideband frequency, both from one
layout. Each instance has its own clk_adc, ADC bus, adc_rst_n, command and response streams and
correlator output. clk_dsp, clk_shift, dsp_rst_n and the test pins may be shared, but every
instance must meet the port budgets of the specification at its own pins. The instances are
placed in R0 or MX so that the ADC and AGC macro of each front end fills the notch of the L.

Clocks
======

clk_dsp must run at exactly twice the frequency of clk_adc, and both must come from the
receiver's common reference. Their phase is unknown but must drift by much less than a quarter of
a clk_dsp period while the block runs. Fixed latency is impossible without this assumption,
because the frame is locked once after each reset from the write pointer that crosses from clk_adc.

clk_adc is forwarded by the front end with its data, so the ADC budget counts from clk_adc at the
block's pin. The front end must launch adc_data and adc_q so that they arrive at most 6.5 ns and at
least 1.0 ns after clk_adc at the pins.

Frame lock calibration
======================

The lock cycle is decided by the rising-edge or the falling-edge sample of the write pointer's lowest
bit, selected by EDGE_SELECT in the capture control register. The edge is calibrated once for each
board and instance, and the same value is written after every reset. The capture unit does not lock
until the control register has been written with LOCK_ENABLE.

An edge close to the pointer change resolves the change in one cycle or the next, so the lock cycle
can differ from one reset to the next. The edge samples in LOCK_STATUS cannot show this, because they
also change from lock to lock whenever the change lies near either edge. The arrival counts in
ARRIVAL_COUNT are used instead. They count the frames in which the pointer arrived one cycle early or
late, and they are cleared at every lock. With the selected edge close to the change, early or late
arrivals show from frame to frame. With the selected edge half a period from the change, every arrival
is on time.

The edge is calibrated at first power-up, after the no-operation packet, as follows:

1. Write the capture control register (0x1000) with 0x1, which selects the rising edge and enables the
   lock.
2. Read LOCK_STATUS (0x1001) until LOCKED is set, then wait about 1,000 frames (about 4.2 ms).
3. Read ARRIVAL_COUNT (0x1003). If EARLY_COUNT and LATE_COUNT are both zero, keep the rising edge and
   use 0x1 from then on.
4. Otherwise write the control register with 0x0, which stops the frame, and then with 0x3, which
   selects the falling edge and locks again. The new lock clears the arrival counts. Wait about 1,000
   frames and read ARRIVAL_COUNT again, which must now show no early or late arrival. Use 0x3 from
   then on.

At least one of the two edges lies a quarter of a clk_dsp period or more from the pointer change, so an
early or late arrival with both edges shows that the phase between the clocks is not as stable as
section Clocks requires. Each lock during the calibration sends a restart notice. Early or late
arrivals in later operation, or a slip report, show that the phase has moved toward the selected edge.
The register fields and the exact lock rule are given in the specification, section Capture.

Resets
======

dsp_rst_n and adc_rst_n are asynchronous and active low. They are synchronized inside the block.
A reset of the adc domain alone restarts the capture write side, and the block locks again by
itself once the reset ends. Every relock stops all canceller channels and is reported by a restart
notice on the response stream, after which the processor must start the channels again.

A reset of the dsp domain alone clears all configuration. After it the processor must:

1. Send a one-word no-operation packet (0x0000_0000 with cmd_last).
2. Discard the packet that was in progress on the response stream, if any, when the filler word
   and the reset notice arrive.
3. Write the configuration again, including the capture control register, and load the code of
   every channel again, because the code memory is not trusted after a reset.

Test
====

test_mode is static during a test session and may change only while dsp_rst_n is asserted. In test
modes both domains take their reset from dsp_rst_n, and adc_rst_n is ignored. While scan_en is
high every asynchronous reset inside the block is held inactive. clk_shift must be held low around
every change of scan_en. In capture mode each rising edge of test_trigger gives exactly two
functional clock pulses in each domain. There are eight scan chains on scan_in and scan_out. Chain
0 holds the clk_adc registers and chains 1 to 7 the clk_dsp registers.

Supply
======

The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 straps cross them and are
joined to them by vias at every crossing, which are the feed points of the block's static IR drop
analysis. The block's TopMetal1 straps run north-south, 3 um wide, one VDD and one VSS strap in
every 60 um. The analysis assumes the chip's TopMetal2 straps run east-west with one strap of
each net every 120 um, the first VDD strap 60 um and the first VSS strap 120 um above the die's
south edge; a chip grid with a coarser pitch must be analysed again with its own crossings. The
block's own drop is held to 3 percent of the supply on each rail, so the chip's
grid down to those crossings must stay within the chip's budget less that share, because the two
drops add. Signals use Metal1 to Metal5 inside the block, and nothing of the block's own lies
above TopMetal1.
