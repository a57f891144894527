.. ------------------------------------------------------------------
.. verification.rst: top-level testbench and its runs
.. ------------------------------------------------------------------

==========================
Agraffe-ISU verification
==========================

.. sectnum::
   :depth: 2

Testbench
=========

The top-level testbench ``agraffe_isu_tb`` drives the block only at its ports and checks every output
and response against the block model. It was written from the specification and the interface document,
not from the RTL. Each run is a test case made by the model's case generator: a script of steps, the ADC
input and the expected outputs. The generator builds the script and runs the model over the same steps,
so the stimulus and the expected results come from one description. The testbench itself holds no
scenario. It carries out the script and applies the same checks in every run.

The parts of the testbench are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Function
   * - clocks
     - clk_dsp from the period of the run, clk_adc at exactly twice that period with the phase of the
       test case, clk_shift held low
   * - ADC source
     - interleaved I and Q halves from the test case, one half per clk_adc cycle, and the write cycle of
       every sample
   * - command driver
     - a queue of command words on the valid and ready handshake, cmd_last on the final word of each
       packet
   * - response monitor
     - packet assembly, the reset rules of the response stream, and comparison with the model
   * - output monitor
     - out_valid spacing, zero outputs while out_valid is low, comparison with the model and latency
   * - script
     - waits, packets, resets, expected responses, lock announcements, stall and throughput
       measurements
   * - watchdog
     - ends a run that exceeds the cycle count of its test case

test_mode, scan_en and test_trigger are held low and scan_in is zero in every run.

Clocks and sampling
===================

clk_dsp has the period given by ``+period_ns``. clk_adc is generated from the same picosecond time
base, so the 1:2 ratio is exact over the whole run. Its rising edge follows a rising edge of clk_dsp by
the phase of the test case, given in 1/1024 of the clk_dsp period, and an optional ``+adc_phase`` must
agree with it. A phase step can be part of an adc reset step. It lengthens or shortens one low phase of
clk_adc while adc_rst_n is asserted, so the phase is fixed during every lock.

Cycle n of clk_dsp runs from its rising edge n to rising edge n + 1. Inputs change 1 ns after the
rising edge of their clock (the ADC bus after clk_adc, the command stream and rsp_ready after clk_dsp),
and outputs are read at the falling edge of clk_dsp. A value read there belongs to the cycle that the
falling edge is in. A handshake is complete when valid and ready are both high at that falling edge.

dsp_rst_n is asserted one third of a period after a rising edge of clk_dsp and released 1 ns after a
rising edge. adc_rst_n is asserted and released at falling edges of clk_adc, and released so that the
next rising edge of clk_adc takes an I half.

Latency
=======

The latency of a sample is the cycle in which out_valid is high with the sample, less the write cycle
of the sample. The write cycle is the one that the capture unit defines for the selected lock edge
(specification, section Capture, Frame lock). A Q half taken at clk_adc edge e is written at edge e + 2,
and the write cycle is the cycle n for which that edge lies in [rising edge n, rising edge n + T) with
the rising edge selected, or in [rising edge n − T/2, rising edge n + T/2) with the falling edge
selected. The testbench takes the write edge at the nominal phase of the test case, without the phase
steps. The steps stand for the two outcomes of the synchronizer at the lock, and they must not move the
reference.

The first valid output after a lock is sample 128 of the lock. The model gives the lock sample from the
lock rule, and the testbench reads LOCK_STATUS after every lock, so FIRST_ADDRESS (P0) is compared with
the model. Every valid output is assigned to its sample in this way, and its latency must equal the
specified 2,066 cycles for two channels (specification, section Frame and latency). Each run prints the
figures in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Meaning
   * - latency_cycles
     - largest latency of a sample in the run
   * - latency_spread_cycles
     - largest less smallest latency over all samples and locks of the run
   * - samples_per_kcycle
     - workload run only: valid outputs per 1,000 cycles in a window of 8,000 cycles (2,000 periods of
       four cycles) that starts at a valid pulse

Checks
======

The checks made in every run are listed in the following table. A check that fails prints
``BENCH FAIL`` with the cycle and the reason, and the run ends with ``$fatal``. ``BENCH PASS`` is printed
as the last line only when every check has passed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Check
   * - out_i, out_q, out_valid
     - out_i and out_q are zero in every cycle with out_valid low. While the output is valid,
       out_valid is high in exactly one cycle of four, and it stops only after a reset. Every valid
       output equals the model bit for bit, and its latency is the specified one. After a lock the
       output must reach the number of samples that leave before the next reset.
   * - out_valid in reset
     - Low from the cycle after dsp_rst_n is asserted, and from the ninth clk_dsp edge after adc_rst_n
       is asserted, until the next lock.
   * - cmd_ready, rsp_valid
     - Low while the command unit is in reset, from the second clk_dsp edge after dsp_rst_n falls to the
       second edge after it rises. A word that stands at cmd_data through the reset is taken in the
       first cycle after the reset ends, two cycles after the release.
   * - rsp_data, rsp_last
     - A word offered with rsp_valid stays unchanged until it is taken. After every dsp reset a filler
       word of zero with rsp_last is offered in the third cycle after the reset ends, and the next
       packet is a reset notice. Words of a packet cut by the reset are voided with the filler word.
   * - response packets
     - Each packet goes to a stream by its type and source: read data and errors in command order,
       the reports of each channel, slip reports, restart notices and reset notices. Within a stream
       every packet must equal the model's next packet word for word. A packet of no known kind, a
       packet that the model does not give and a model packet that never arrives all fail.
   * - command stream
     - In a stall step, cmd_ready must stay low while responses cannot leave. A timed control write
       must be taken in its planned cycle.

Test cases and model
====================

Each run reads three files of its own test case: the script, the ADC input (10-bit I and Q per sample)
and the expected outputs (8-bit I and Q per valid sample). Each file states in its first line that it is
generated. They are written by the case generator of the model, which is run from the project's root
as ``python3 model/make_cases.py``. The ADC input is made from spread interferers with 127-chip codes at
about three samples per chip (381 samples per code period), tones and Gaussian noise.

The model of the whole block composes the unit models in data path order, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Unit models
   * - capture
     - sample word from the I and Q halves
   * - canceller channels
     - channel 0 then channel 1, each advanced to the cycle of every register access and fed the first
       read of each sample in time order
   * - window, FFT, spectrum reorder, excision
     - one forward block of 256 samples every 128 samples, excision state carried from block to block
       and restarted at every lock
   * - inverse FFT, overlap-add, output stage
     - half-block k from the first half of block k and the second half of block k − 1, from half-block 1
       of each lock
   * - command unit
     - packet parser, registers of every unit behind one register bus, and the response order

The generator places every access that depends on its exact cycle where the exact cycle does not matter.
It estimates that an access reaches its unit about four cycles after its packet is sent and that each
payload word takes five cycles. Channel starts, stops, aiding and channel register reads are sent in
the inverse slot of a frame (frame cycles 256 to 511), where the channel's next first read is a multiple
of 128 samples. A run that locks after a dsp reset uses a timed control write. Its last word is taken
two cycles before the write cycle of the chosen sample, which gives that lock whether the register
write follows the word by one, two, three or four cycles.

Runs
====

The runs are listed in the following table, with the findings of the design review (review document,
sections First review and Second review) that each one covers. Every run is ``+test=NAME``, and the
sign-off command adds ``+period_ns=8.138``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it checks
     - Covers
   * - workload
     - Sustained traffic for 15,000 cycles: two spread interferers tracked by both channels, a
       narrowband tone zeroed by excision, and noise. Throughput over 8,000 cycles, channel reports
       of both channels, and the activity for power.
     - DR-7, throughput
   * - excision
     - Three tones, excision enabled with a target of 6 bins, the threshold loop stepping from a
       written start value. COUNT and THRESHOLD read in four frames and compared with the model.
     - DR-5 (first block), DR-7, DR-13
   * - tracking
     - One interferer whose data bit changes at 60% of period boundaries, decided by the channel
       without aiding. Cancellation depth and every channel report against the model, about
       −7.7 dB of the interferer left, which is the limit of the 64-sample hold.
     - DR-1
   * - tone_in_band
     - A tone 0.031 cycles per sample from the tracked interferer's carrier, inside its band, zeroed
       by excision while the channel cancels the interferer. The replica is subtracted on both reads
       of a sample, because only then do the overlapping blocks match the model.
     - DR-2
   * - lock_rising
     - Write edge at the rising edge of clk_dsp with the falling edge selected. Three adc resets with
       the phase stepped by 100 ps across the rising edge, so that the synchronizer takes the change
       at one edge or the next, then a dsp reset, the no-operation packet and a control write.
       LOCK_STATUS after each of the five locks, latency and spread across them.
     - DR-3, R2-1
   * - lock_falling
     - The same with the write edge at the falling edge of clk_dsp and the rising edge selected.
     - DR-3, R2-1
   * - adc_reset
     - adc resets alone with channel 0 running, at write pointer 0 just after a wrap, at pointer 170
       (eight Gray bits at once) and at pointer 1 after the second wrap. After each relock the restart
       notice, LOCK_STATUS, the channel read back stopped, an aiding sent before the reset discarded,
       and the latency of the new lock.
     - DR-4, R2-2
   * - dsp_reset
     - dsp resets alone between packets with a no-operation packet in the first cycle after the
       reset, in a code load after 12 words (the processor goes on with the packet), with a read as
       the first packet after the reset (dropped), and during a read response held back by rsp_ready
       (cut, completed by the filler word and voided). Each is followed by a relock and the first
       valid outputs against the model.
     - DR-5, DR-6, R2-3, R2-4, R2-5
   * - errors
     - Every error code: unknown opcodes 0x9 to 0xF, the length errors, the address errors and refused
       accesses, with rsp_ready held low until the command stream stalls, then every response in
       order. Error counter and status, then reads and errors under random rsp_ready.
     - DR-15
   * - aiding
     - Carrier and code aiding on time and late (refused), a code load into the running channel
       (refused, the next packet carried out), a code load into the stopped channel, and bit aiding
       in aided mode.
     - R2-6

Results
=======

The results of the full RTL in Verilator are listed in the following table. The ten runs take about
1.3 s together (excluding the build).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 10 14 10 28

   * - Run
     - Result
     - latency_cycles
     - spread
     - Outputs checked
     - Cycles
     - Responses checked
   * - workload
     - pass
     - 2,066
     - 0
     - 2,944
     - 15,006
     - 6 command, 6 and 7 reports, 1 restart, 1 reset
   * - excision
     - pass
     - 2,066
     - 0
     - 2,048
     - 11,422
     - 6 command, 1 restart, 1 reset
   * - tracking
     - pass
     - 2,066
     - 0
     - 2,816
     - 14,494
     - 4 command, 6 reports, 1 restart, 1 reset
   * - tone_in_band
     - pass
     - 2,066
     - 0
     - 2,816
     - 14,494
     - 4 command, 6 reports, 1 restart, 1 reset
   * - lock_rising
     - pass
     - 2,066
     - 0
     - 840
     - 17,258
     - 7 command, 5 restart, 2 reset
   * - lock_falling
     - pass
     - 2,066
     - 0
     - 838
     - 17,258
     - 7 command, 5 restart, 2 reset
   * - adc_reset
     - pass
     - 2,066
     - 0
     - 2,085
     - 18,870
     - 8 command, 5 reports, 4 restart, 1 reset
   * - dsp_reset
     - pass
     - 2,066
     - 0
     - 1,478
     - 20,586
     - 14 command, 5 restart, 5 reset
   * - errors
     - pass
     - 2,066
     - 0
     - 640
     - 5,790
     - 51 command, 1 restart, 1 reset
   * - aiding
     - pass
     - 2,066
     - 0
     - 2,304
     - 12,446
     - 7 command, 5 reports, 1 restart, 1 reset

The workload gives samples_per_kcycle = 250 against the specification's minimum of 250, and every run
gives a latency of 2,066 cycles (limit 3,000) with a spread of 0. The same ten runs also pass from three
random starts and from an all-ones start of every register and SRAM of the RTL, with the RTL assertions
off. In the simulator, with four states, every run passes its testbench checks, but two RTL assertions
of the command unit fail at the first clock edges. The clock-aligned reset has no asynchronous reset of
its own, so it is unknown until its second edge, and the assertions are not disabled by it then. The
same assertion fails from a random start in Verilator. Gate-level runs have not been made yet.

Not covered
===========

The following are not covered by the runs:

* Capture slips and early or late arrivals. The phase changes only while the adc domain is in reset,
  so no lock sees a drift.
* Dropped channel reports and merged restart notices, which need a full response queue while channels
  run. No run holds rsp_ready low with a channel running.
* Writes to OUT_SHIFT and excision registers while samples pass, and a THRESHOLD write at a loop
  update. The runs write these registers only before the lock.
* The NCO registers of a channel read back after a relock without being written again. The model and
  the RTL differ there (CARRIER_PHASE by three carrier steps after an adc reset in the first-read half
  of a block), and the channel section of the specification does not give the value yet.
* NUM_CHANNELS of 1, because the testbench does not override parameters, and the test modes.
