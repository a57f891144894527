.. ------------------------------------------------------------------
.. interface.rst: ports, streams and registers of the block
.. ------------------------------------------------------------------

=======================
Agraffe-ISU interface
=======================

.. sectnum::
   :depth: 2

Ports
=====

Port list
---------

The block ``agraffe_isu`` has one parameter, NUM_CHANNELS (1 or 2, default 1), and the ports in the
following table. The budget is the delay outside the block at the pin, as an input delay for inputs
and an output delay for outputs, with a minimum of 0 ns where no minimum is given. The ADC budget
counts from clk_adc at the pin, because the front end forwards the clock with its data. In shift
mode every data port is budgeted at 16 ns against clk_shift.

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 13 16 40

   * - Port
     - Direction
     - Width
     - Clock
     - Budget (ns)
     - Meaning
   * - clk_dsp
     - in
     - 1
     -
     -
     - 122.88 MHz from the chip PLL, four times the complex sample rate
   * - clk_adc
     - in
     - 1
     -
     -
     - 61.44 MHz, forwarded by the front end with the ADC bus
   * - clk_shift
     - in
     - 1
     -
     -
     - 25 MHz from the test pad, used in shift mode only
   * - dsp_rst_n
     - in
     - 1
     - asynchronous
     -
     - reset of the dsp domain, active low, and of both domains in test modes
   * - adc_rst_n
     - in
     - 1
     - asynchronous
     -
     - reset of the adc domain, active low, ignored in test modes
   * - adc_data[9:0]
     - in
     - 10
     - clk_adc
     - 1.0 min, 6.5 max
     - ADC value in two's complement, I and Q halves interleaved
   * - adc_q
     - in
     - 1
     - clk_adc
     - 1.0 min, 6.5 max
     - high marks the Q half
   * - cmd_data[31:0]
     - in
     - 32
     - clk_dsp
     - 4.1
     - command word
   * - cmd_last
     - in
     - 1
     - clk_dsp
     - 4.1
     - final word of a command packet
   * - cmd_valid
     - in
     - 1
     - clk_dsp
     - 4.1
     - command word offered
   * - cmd_ready
     - out
     - 1
     - clk_dsp
     - 4.1
     - the block takes the offered word in this cycle
   * - rsp_data[31:0]
     - out
     - 32
     - clk_dsp
     - 3.7
     - response word
   * - rsp_last
     - out
     - 1
     - clk_dsp
     - 3.7
     - final word of a response packet
   * - rsp_valid
     - out
     - 1
     - clk_dsp
     - 3.7
     - response word offered
   * - rsp_ready
     - in
     - 1
     - clk_dsp
     - 4.1
     - the processor takes the offered word in this cycle
   * - out_i[7:0]
     - out
     - 8
     - clk_dsp
     - 3.7
     - cleaned I in two's complement, zero while out_valid is low
   * - out_q[7:0]
     - out
     - 8
     - clk_dsp
     - 3.7
     - cleaned Q in two's complement, zero while out_valid is low
   * - out_valid
     - out
     - 1
     - clk_dsp
     - 3.7
     - one pulse every four cycles while the output is valid
   * - test_mode
     - in
     - 1
     - static
     - 16
     - high for a test session, changed only while dsp_rst_n is asserted
   * - test_trigger
     - in
     - 1
     - asynchronous
     - 16
     - each rising edge gives two functional clock pulses in capture mode
   * - scan_en
     - in
     - 1
     - clk_shift
     - 16
     - high selects shift mode while test_mode is high
   * - scan_in[7:0]
     - in
     - 8
     - clk_shift
     - 16
     - scan chain inputs, chain n on bit n
   * - scan_out[7:0]
     - out
     - 8
     - clk_shift
     - 16
     - scan chain outputs, low in the RTL because the chains are stitched after placement

clk_dsp must run at exactly twice the frequency of clk_adc, from one reference, with a phase that
drifts by much less than a quarter of a clk_dsp period (integration notes, section Clocks). The
three modes, and the clock at each tree in each mode, are given in the specification, section
Clocks, resets and modes.

Ports in reset
--------------

Each port follows its own domain's reset, and no port accepts a transfer while the logic behind it is
in reset. The behaviour of the output ports in and after each reset is listed in the following table.
A cycle is counted from the rising edge of clk_dsp that starts it.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Ports
     - dsp_rst_n asserted alone
     - adc_rst_n asserted alone
   * - cmd_ready
     - Low from the second clk_dsp edge after the assertion to the second edge after the release,
       and high from that edge, so a word offered in the first cycle after the reset is taken.
     - Not affected.
   * - rsp_valid, rsp_data, rsp_last
     - rsp_valid low at the same edges as cmd_ready. In the third cycle after the reset ends the
       stream offers a filler word with rsp_last, followed by a reset notice as a packet of its own.
     - Not affected. A restart notice follows the relock.
   * - out_valid, out_i, out_q
     - Low and zero at once. After the release the frame is not locked until the capture control
       register has been written with LOCK_ENABLE.
     - Low and zero from the eighth clk_dsp edge after the assertion, or the ninth when a
       synchronizer resolves late. The frame locks again by itself after the release.

A low pulse of dsp_rst_n that no rising edge of clk_dsp samples is also a dsp reset. If it lies
inside cycle n, out_valid, out_i and out_q are low and zero at once, as in the table, and the command
unit is reset in cycle n + 3. cmd_ready and rsp_valid are low in that cycle, and the filler word with
rsp_last is offered in cycle n + 6, followed by the reset notice.

After every dsp reset the parser drops command words up to and including the first word with
cmd_last, so the processor sends a one-word no-operation packet (0x0000_0000 with cmd_last) first. The
specification, section Resets, describes the effect of each reset inside the block.

Output
======

The correlator output is three registered ports with no logic behind the flip-flops. While the
output is valid, out_valid is high in exactly one cycle of every four, with no gap at block
boundaries, and out_i and out_q hold the sample in that cycle. In the other three cycles, and
whenever the output is not valid, out_i and out_q are zero. The value of each sample is formed as
given in the specification, section Output stage.

Sample 0 of block 0 is the sample that the frame lock takes. The first valid output after a lock is
sample 128, counted from it, and from then on every sample leaves once, in time order. Sample m
leaves with out_valid high in cycle W + L, where W is the write cycle of the sample as the capture
unit defines it (specification, section Capture, Frame lock) and L is the latency in the following
table. The latency is the same for every sample and after every reset, and its
derivation is given in the specification, section Frame and latency.

.. list-table::
   :header-rows: 1

   * - NUM_CHANNELS
     - Latency L from the write cycle (cycles)
     - From the clk_adc edge that samples the Q half at the pins (cycles)
     - First out_valid after the write cycle of the lock sample (cycles)
   * - 1
     - 2,055
     - 2,059
     - 2,567
   * - 2
     - 2,061
     - 2,065
     - 2,573

The output stops when the frame stops, which happens at a dsp or adc reset, when LOCK_ENABLE is
cleared, and when the pointer steps by another value than 0 or +1. After a stop the first valid
sample is again sample 128 of the next lock. A slip is reported but does not stop the output, and the
read schedule stays as it was locked.

Command and response streams
============================

Both streams are valid/ready streams on clk_dsp. A word is taken in every cycle in which valid and
ready are both high. cmd_ready comes from a register and falls when the two-word input buffer will be
full after the current cycle. rsp_data, rsp_last and rsp_valid come from the output register of the
response queue and hold their word until it is taken. The command unit makes one register access at a
time, so a register write or read takes five cycles per payload word.

.. include:: units/packets.rst

Registers
=========

Address map
-----------

Registers are reached by register write and register read packets at 16-bit word addresses, and bits
15:12 of an address select the unit as listed in the following table.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Unit
     - Section
   * - 0x0000 to 0x0FFF
     - command unit
     - `Command unit registers`_
   * - 0x1000 to 0x1FFF
     - capture
     - `Capture registers`_
   * - 0x2000 to 0x2FFF
     - excision
     - `Excision registers`_
   * - 0x3000 to 0x3FFF
     - output stage
     - `Output stage registers`_
   * - 0x4000 to 0x4FFF
     - canceller channel 0
     - `Channel registers`_
   * - 0x5000 to 0x5FFF
     - canceller channel 1 when NUM_CHANNELS is 2, otherwise none
     - `Channel registers`_
   * - 0x6000 to 0xFFFF
     - none
     -

An address with no unit behind it gives a bad address error, and no access is made. Every unit
answers an access two cycles after the request, and an access that the unit refuses ends its packet
with a refused error.

Command unit registers
----------------------

.. include:: units/command_unit.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Response queue
                ~~~~~~~~~~~~~~

Capture registers
-----------------

.. include:: units/capture.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Reset
                ~~~~~

Excision registers
------------------

.. include:: units/excision.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Reset and restart
                ~~~~~~~~~~~~~~~~~

Firmware freezes the threshold while the receiver retunes by setting HOLD before the retune and clearing
it once the bin averages have settled to the new band. COUNT goes on showing how many bins exceed the held
threshold, and the loop resumes from the held value, or from a THRESHOLD written in the meantime. Before
release 1.3.1 the threshold could be frozen only by reading THRESHOLD and writing THRESHOLD_MIN and
THRESHOLD_MAX to that value, and the loop could step between the read and the writes. HOLD was made as
a metal-only change on spare cells in release 1.3.1 and is part of the RTL from release 1.4, with
the same address, bit and timing.

Output stage registers
----------------------

.. include:: units/output_stage.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Reset
                ~~~~~

Channel registers
-----------------

Channel n answers the addresses 0x4000 + 0x1000n to 0x4FFF + 0x1000n, and only channel 0 is present
with one channel. The channel control, aiding and code load packets write the offsets given in the
section Command and response packets.

.. include:: units/canceller_channel.rst
   :start-after: Registers
                 ~~~~~~~~~
   :end-before: Reset and restart
                ~~~~~~~~~~~~~~~~~

The sample count, the half-block and the first read in the following rules are defined in the
specification, section Canceller channel.

.. include:: units/canceller_channel.rst
   :start-after: Start, stop and aiding
                 ~~~~~~~~~~~~~~~~~~~~~~
   :end-before: Report
                ~~~~~~

Requests that meet
==================

Register accesses
-----------------

The outcome where a register access meets another request on the same register or resource is given
in the following table. Cycle t is the cycle of the request on the register bus, which the
specification, section Command unit, relates to the cycle in which its word is taken at the port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write to a start register or to the code memory of a busy channel
     - The channel refuses the word. The packet ends with a refused error response that carries its
       tag, the refused word and the rest of the packet have no effect, and words written before it
       stay written. The channel is busy from the write of a start until the re-read of its last
       running half-block after the stop, so a register write never meets a running NCO, which
       only aiding changes.
   * - Write to a channel register
     - The write is taken at the end of cycle t, after the sample that the channel reads in cycle t.
       The counts of starts, stops and aiding are compared with the next sample to be read after it.
   * - Start, stop or aiding whose count is close to the sample being read
     - The write is refused with no effect when its count has already been read, a start at a count
       also when the count lies less than 16 samples ahead, and a code aiding also when the count
       lies in the half-block of the next sample to be read. A start at once takes effect 16 samples
       after the next sample to be read, and a stop at once at that sample.
   * - Aiding written while an aiding of the same kind is armed
     - The count, value and arming words are refused, and the armed aiding stays as it was. A word
       written in the cycle in which the armed aiding takes effect is accepted.
   * - Stop written while a start is armed
     - The stop cancels the start. A stop is armed only while the channel runs.
   * - Aiding whose count is reached while the channel is stopped
     - The aiding is discarded, and no response is sent.
   * - Aiding at the count of a start or a stop of the same channel
     - At a stop's count the aiding is discarded. A bit aiding at a start's count loads the aiding
       queue that the start empties. The processor does not arm a carrier or code aiding at the
       count of a start.
   * - Aiding and the update of a period on the same sample
     - A carrier aiding gives the aided frequency plus the step of the update. A code aiding after
       the first sample of the next period, up to the sample of the update, replaces the rate of the
       update with its own. The specification, section Canceller channel, gives the sample at which
       each change takes effect.
   * - Read of a command unit register in the cycle of an event that updates it
     - The register is sampled in cycle t, so the read returns the value before the event and the
       next read includes it.
   * - Read of a capture, excision, output stage or channel register in the cycle of an update
     - The register is sampled in cycle t + 1, so an update at the end of cycle t is included. All
       fields of a register are sampled in the same cycle. The amplitude of a channel (0x00E) is
       loaded at the end of pipeline cycle 3 of its update sample, so a new amplitude is read from
       requests three or more cycles after that sample was on the channel's input. Bit 8 of a
       channel's status (0x001) shows the bit of a period from requests six or more cycles after
       the sample at position D - 9 of that period was on the channel's input.
   * - Read of several registers in one packet
     - The reads are made one at a time, five cycles apart, and are not a snapshot.
   * - Clearing write to a command unit status bit or counter in the cycle of an event
     - The event is kept. Its status bit stays set, and the counter restarts from the events of that
       cycle.
   * - Clearing write to SLIP_STATUS or ARRIVAL_COUNT in the cycle of a slip or arrival count
     - The clear takes effect at the end of cycle t and wins, so that slip or arrival is not counted
       in the capture register. An early or late arrival is counted in frame cycle 245, the cycle of
       the slip, so a clear requested in frame cycles 242 to 244 leaves it counted. A slip is still
       counted by the command unit.
   * - Write to CONTROL of the capture unit during a lock
     - The new value is used from cycle t + 1. A write that sets LOCK_ENABLE locks on the first sample
       whose write cycle is t − 2 or later. A write that clears it stops the frame: the arrival
       check runs up to cycle t + 2 and the read up to cycle t + 3, and out_valid is low from cycle
       t + 6 until the next lock. A lock whose restart pulse would come in cycle t + 3 or later,
       including one taken in cycle t, is then dropped, so no restart notice is sent and LOCK_STATUS
       holds the fields of that lock. The channels take every sample that the read gives, and a
       slip of frame cycle 245 is still counted and reported when cycle t + 1 is frame cycle 243
       or 244.
   * - Change of EDGE_SELECT while the frame runs
     - It applies to the arrival check from cycle t + 1 and to the next lock, and does not move the
       running frame.
   * - Write to an excision register while a block passes
     - The write takes effect at the end of cycle t + 1. THRESHOLD and ENABLE apply to the bins that
       arrive from cycle t − 3 on, and AVG_SHIFT to those that arrive from cycle t − 1 on. A write
       requested between frame cycles FFT_INPUT_CYCLE + 1 and FFT_INPUT_CYCLE + 247 (14 and
       260, or 20 and 266 with two channels) applies to the whole next block and to its loop update.
   * - Write to THRESHOLD in the cycle of a loop update
     - A write requested in the cycle in which bin 255 of a block leaves the excision unit, or later,
       stands, and the loop update of that block is cancelled or overwritten. A write requested one
       cycle earlier or before is the value from which the loop steps. Bin 255 of block k leaves in
       frame k + 2 at cycle 12 (18 with two channels).
   * - Write to CONTROL that sets or clears HOLD at the end of a block
     - A write that sets HOLD and is requested in the cycle in which bin 255 of block k leaves the
       excision unit, or earlier, drops the loop update of block k, and THRESHOLD keeps its value.
       One requested a cycle later or after leaves the update of block k in place, and the first
       update dropped is that of block k + 1. A write that clears HOLD, requested in the same cycle
       or earlier, lets the update of block k through. Requested later, it leaves that update
       dropped, and the loop resumes with block k + 1. From release 1.3.1 on.
   * - Write to OUT_SHIFT while samples leave
     - The new shift applies from the sample whose out_valid pulse is in cycle t + 4 or later, and
       never to part of a sample.
   * - Refused access
     - The error response follows the access, and no later word of the packet takes effect.

Responses
---------

The outcome where responses compete for the response queue is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two responses ready in the same cycle
     - The one with the higher priority in the response priority table is queued first. A packet is
       queued only when it fits whole, and packets are never interleaved.
   * - Response ready during a read data response or a channel report
     - It is queued after the last word of the packet in progress.
   * - Reports of both channels in the same cycle, with two channels
     - Channel 0 is queued first.
   * - Channel report against a full response queue
     - It waits until five words are free. The next report of the same channel replaces it and
       counts one dropped report.
   * - report_valid in the cycle in which the waiting report of that channel would be granted
     - The grant waits one cycle, and the waiting report is replaced by the new one and counted.
   * - Read data or error response against a full response queue
     - Each read waits for a free word, and an error response waits in the parser. The command
       stream stalls meanwhile, and no response is lost.
   * - Slip during a full response queue
     - SLIP_STATUS, the status bit and the slip counter of the command unit are updated at once. One
       slip report waits, and later slips merge into it.
   * - Frame lock during a full response queue
     - One restart notice waits, and later locks merge into it. Channel reports that are waiting at
       the lock are dropped and counted.
   * - report_valid in the cycle of a frame lock
     - The report and any waiting report of that channel are dropped and counted.

Resets and relocks
------------------

The outcome where a request meets a reset or a relock is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Command during a relock
     - The parser, its register accesses and the read and error responses are not affected, and the
       restart notice is queued behind a read data response in progress. Every channel is stopped
       at the relock, its armed starts, stops and aiding are discarded, and its aiding queue, loop
       filter and replica amplitude are cleared. Its other registers keep their values, and the NCO
       registers hold their state at the stop. Channel starts and aiding sent after the restart
       notice has been received always apply to the new lock, whose sample count starts at zero
       with sample 0 of block 0. The configuration registers of the capture, excision and output
       stage units keep their values, and LOCK_STATUS and ARRIVAL_COUNT are set by the new lock.
   * - Command word offered in the first cycle after a dsp reset
     - The word is taken, and it is dropped with every word up to and including the first word with
       cmd_last.
   * - Register access in progress when dsp_rst_n is asserted
     - The command unit enters reset two edges later than the other units, so the access may or may
       not have taken effect in its unit.
   * - Response word taken in the cycle of the reset edge
     - The word counts as taken on both sides, because the command unit's reset is aligned with the
       clock.
   * - Response packet cut by a dsp reset
     - The filler word completes it, and the reset notice voids the packet immediately before it.
