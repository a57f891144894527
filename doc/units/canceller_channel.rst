.. ------------------------------------------------------------------
.. canceller_channel.rst: canceller channel specification
.. ------------------------------------------------------------------

Canceller channel
-----------------

The canceller channel (``canceller_channel``, instances ``g_channel[n].u_channel``) tracks one spread
interferer and subtracts its replica from the block read stream. It mixes each sample with its carrier NCO,
despreads it with the prompt chip of its code NCO and integrates over one code period, together with a
coherent early-minus-late sum. The prompt sum of a period, scaled by a programmed reciprocal of the period
length, is the replica amplitude of the periods that follow. The replica is held at zero for the first D
samples of every period, and the sign of the prompt over those samples against the previous period decides
the interferer's data bit, so that a bit change at a period boundary is cancelled with the right sign. A
delay-locked loop on the early-minus-late sum steers the code rate, and a frequency-locked loop on successive
amplitudes steers the carrier frequency. The code of the channel is held in its own single-port 512x32 SRAM
(``u_code_buffer``), 32 chips to a word.

The channels sit in series between the capture unit and the window. Every sample is read twice, so the
channel correlates a sample on its first read only and subtracts the same replica on both reads. The NCOs
step on first reads only. On the first read of a sample the channel stores the carrier index, the sign and
the switch of its replica in the code SRAM, and on the re-read it rebuilds the replica from that entry and
the amplitude, which changes only at the first sample of a half-block.

The parameter CHANNEL (0 or 1) selects register unit 4 + CHANNEL, so the registers of a channel start at
0x4000 + 0x1000 * CHANNEL.

Ports
~~~~~

The channel has the following ports.

================ ===== ====== ===========================================================================
Port             Dir   Width  Function
================ ===== ====== ===========================================================================
clk              in    1      clk_dsp
rst_n            in    1      synchronized dsp reset, active low
scan_en          in    1      holds the code memory disabled and the clock gates open during shift
seq_run          in    1      used only by a check of the sample count
seq_restart      in    1      frame lock, one-cycle pulse
seq_frame_cycle  in    9      not used by the channel
seq_block        in    24     block number, checked against the channel's own sample count
in_valid         in    1      sample n of the block on ``in_*``
in_data          in    32     sample {I[15:0], Q[15:0]}
in_index         in    8      sample position n in the block, 0 to 255, in order from 0
out_valid        out   1      ``in_valid`` six cycles later
out_data         out   32     sample minus the replica, each half saturated to 16 bits
out_index        out   8      ``in_index`` six cycles later
report_valid     out   1      end of an integration period, one-cycle pulse
report_data      out   128    period report, held until the next report
reg_write        in    1      register write request
reg_read         in    1      register read request
reg_address      in    16     register word address
reg_wdata        in    32     register write data
reg_rdata        out   32     read data two cycles after a read of this unit, zero otherwise
reg_error        out   1      refused access, two cycles after the request
================ ===== ====== ===========================================================================

Read stream and sample count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Block k holds samples 128k to 128k + 255, counted from the lock, and sample n of the block has the sample
count S = 128k + n. The channel sees the 256 samples of a block on 256 consecutive cycles of the forward
slot. Positions 128 to 255 are the first read of their samples, and positions 0 to 127 are the re-read of
the samples that block k - 1 read first. First reads therefore come in time order with no gap in the count,
and the channel keeps the count of the next first read in a register that starts at 128 at every lock.
Samples 0 to 127 after a lock are read once, while every channel is stopped, and leave unchanged.

The half-block h is the set of samples 128h to 128h + 127. Its first read is in frame h - 1 and its re-read
in frame h, directly before the first read of half-block h + 1.

The channel keeps every sample count modulo 2^20, as do its count registers. A count C lies d samples ahead
of the next sample to be read, with d = (C - next) modulo 2^20, and it counts as already read when d is
2^19 or more.

Arithmetic
~~~~~~~~~~

All values are two's complement. A right shift ``>>>`` is arithmetic and rounds toward minus infinity.
sat_b(v) limits v to the range of b signed bits.

The carrier NCO holds a 32-bit phase and a 32-bit frequency in cycles times 2^32 per sample. The carrier
of sample S is c = cos + j sin, taken from the top 8 bits of the phase as round(511 cos(2 pi p / 256)) and
round(511 sin(2 pi p / 256)), 10-bit values built from a 65-entry quarter wave. The mixer takes the carrier
rounded down to 8 bits, c8 = (cos >>> 2) + j (sin >>> 2).

The code NCO holds a 14-bit chip index i, a 24-bit chip fraction f and a 24-bit rate R in chips times 2^24
per sample, so the rate is always below one chip per sample. Chip k of the code is bit k mod 32 of code
word floor(k / 32), and a code bit of 0 stands for +1 and a bit of 1 for -1. With L the code length, the
chips of a sample are the following.

* The late chip is chip i when f is at least one half, and chip i - 1 (chip L - 1 for i = 0) otherwise.
* The early chip is chip i + 1 (chip 0 for i = L - 1) when f is at least one half, and chip i otherwise.
* The prompt chip is chip i, which is the late chip for f of one half or more and the early chip below.

The mixed sample and the sums of a period are

   z = (sat_12(x) * conj(c8) + 2^6) >>> 7, each half 13 bits

   P = sum of z * prompt, each half 30 bits

   e = sum of (b_late - b_early) * (u_i z_i + u_q z_q), 31 bits

where b_late and b_early are the code bits of the late and early chip. The error sum e runs only over
samples with the replica on, in every period after the first one after a start. Its direction u holds
u_i = -1 where the I half of the previous period's reported prompt is negative, u_i = +1 otherwise, and
likewise u_q, both negated when the present period changed the bit. Because z stays below 4,096 in
magnitude, a period of up to 131,072 samples never wraps. The mixer takes the sample saturated to 12 bits,
which holds the ADC's 10 bits after the replica of a channel in front, and the subtraction takes the sample
whole.

At the end of period n the channel drops the lowest six bits of the sums, P'_n = P >>> 6 and
e'_n = e >>> 6, and computes

   A_n = sat_12((P'_n * reciprocal) >>> 18), reciprocal = round(2^24 / N) for a period of N samples

   R_n = min(max(base + clamp((e'_n << 15) >>> dll_shift), 0), 2^24 - 1), or base when the DLL is disabled

   dF_n = sat_24((s_n * (A_n,q Ar_i - A_n,i Ar_q) << 16) >>> fll_shift), or zero when the FLL is disabled

where clamp limits the step to -2^25 to 2^25, base is the programmed code rate, s_n is +1, or -1 when
period n changed the bit, and Ar is the replica amplitude in force at the end of period n. Ar is zero at the
first period end after a start, so dF is zero there. The reciprocal has 17 bits, so N is at least 128.

In period n + 1 the partial prompt P'' is the prompt sum over positions 0 to D - 9 of the period, with both
halves whole. The bit is decided from

   d = v_i P''_i + v_q P''_q, with v_i = -1 where P'_n,i is negative and +1 otherwise, and likewise v_q,

and the bit changes when d < 0.

The replica and the output are

   m = (A * c + 2^8) >>> 9, each half 13 bits

   r = 0 while held or stopped, -m when the sign bit is 1, m otherwise

   out = sat_16(x - r), each half

where A is the replica amplitude in force. The sign bit is the bit of the present period XOR the bit of the
period that A came from XOR the prompt chip bit.

Pipeline
~~~~~~~~

The channel holds every sample for exactly CHANNEL_LATENCY = 6 cycles, as listed in the following table.
Cycle 0 is the cycle in which the sample is on ``in_*``.

====== ====================================================================================================
Cycle  Work
====== ====================================================================================================
0      events of the sample, NCO step, code memory address on a miss, store address on a re-read
1      memory access
2      memory read data arrives
3      memory word register, chips, store entry written or read, carrier table index
4      cosine and sine, mixer and replica products
5      mixed sample and replica, accumulators take the sample, output sum
6      ``out_*``
====== ====================================================================================================

The sign of a sample is formed at cycle 3 and the amplitude is used at cycle 4. An update therefore loads
the bit of its amplitude at the end of cycle 2 and the amplitude at the end of cycle 3 of its sample, so
that both apply exactly from that sample on.

Code memory and replica store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Words 0 to 447 of the SRAM hold the code, so a code has at most 14,336 chips. Words 448 to 490 hold the
replica store of one half-block. Word 448 + m holds the entries of positions 3m to 3m + 2 of the half-block
in bits 9:0, 19:10 and 29:20, and word 490 holds positions 126 and 127. An entry holds the replica switch in
bit 9, the sign bit in bit 8 and the carrier table index in bits 7:0.

The first read of a half-block writes its entries, one word after every third sample, while the half-block
has running samples. Its re-read reads one word for every third sample, so the re-read of half-block h takes
its entries before the first read of half-block h + 1 writes over them. The words of a half-block that is
started part way are written only from the start on. Its amplitude is zero until the next half-block, so the
entries before the start are never used.

A sample reads the word of its early chip when the early chip enters a new word, and the first sample of a
first read and a start sample always read it. The late chip of a sample is the early chip of the sample
before it when the late index has moved on, and the late chip before it otherwise. The store reads and the
code reads share the word register, so a code aiding has its late and early chips fetched ahead in the
inverse slot, its sample takes them from there, and the sample after it reads its word again. Every code
word of a code longer than one chip holds at least two chips (see 0x002 below), and the rate is below one
chip per sample, so at most two code reads fall into any three cycles, and every store word finds a free
cycle among the three after it is complete.

Periods, hold and bit decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A period begins with the first sample after the chip index wraps from L - 1 to 0. The position p of a
sample counts from 0 at the first sample of its period and stops at D. The replica is off for p < D. The
first period after a start begins at the first wrap after the start sample, and the samples before it are
not integrated into any result. A period is processed at its end only when its position reached D, so a
period shorter than D + 1 samples gives no report. A period ends with the first sample of the next period,
so a stop at that sample drops the report of the period.

The decision of period n + 1 is taken from the partial prompt over positions 0 to D - 9, which leaves eight
samples of the hold for the computation, so D is at least 16. In the decided mode the bit of the period is
the previous bit XOR (d < 0). In the aided mode the next bit of the aiding queue is taken when the queue
holds one, and the change is the aided bit XOR the previous bit. The first period after a start has bit 0,
or the aided bit, and no change. The bit is taken from the queue when the sample at position D - 9 is read,
after a bit aiding that falls on that same sample. The replica takes the new bit from position D on.

Period computation and update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The period sums are complete five cycles after the first sample of the next period is on ``in_*``. In that
cycle the channel takes the report, and ``report_valid`` follows in the next cycle. A serial engine then
computes A_n, dF_n and R_n within 92 cycles. The settings of the computation (shifts and loop enables) are
taken when the first sample of the next period is read. The reciprocal and the base rate are start
registers, which do not change while the channel runs, except that a code aiding sets the base rate.

The update of period n takes effect at the first sample of the first read of the half-block that follows
the end of period n: A_n becomes the replica amplitude, b_n becomes the bit of the amplitude, the carrier
frequency of the sample becomes F + dF_n, and the code rate becomes R_n. A code aiding at a sample after the
first sample of period n + 1, up to the update itself, replaces R_n with its own rate. When a carrier aiding
and an update fall on one sample, the frequency becomes the aided frequency plus the step. The end of the
first period after a start gives the first update, with Ar zero. When a second period ends before the
update of the first, the first update is skipped, which happens only with periods shorter than 129 samples.

Both reads of a sample
~~~~~~~~~~~~~~~~~~~~~~

The re-read of a half-block takes the carrier index, sign bit and switch of each sample from the store and
the amplitude from its register. The amplitude changes only at a start, at a lock and at the first sample of
a first read, so it is the same on both reads of every sample, and so is the replica. The NCOs, the
accumulators, the loop filter and the aiding queue work on first reads only.

When changes take effect
~~~~~~~~~~~~~~~~~~~~~~~~

Every change takes effect at a stated sample of a first read, as listed in the following table.

======================== ===========================================================================
Change                   Sample at which it takes effect
======================== ===========================================================================
start                    the start count, with phase, frequency, code phase and rate from the
                         registers, amplitude zero, no hold and an empty aiding queue, which a
                         bit aiding at the start count loads
stop                     the stop count, whose replica is zero
carrier aiding           its count: the phase of that sample and the frequency from it on
code aiding              its count: the code phase of that sample and the rate from it on, also
                         the base rate of the DLL
bit aiding               its count: the aiding queue is loaded
bit of a period          position D of the period
update                   the first sample of the half-block after the end of the period
loop settings            the first sample of a period, for the computation of the period before
bit mode                 the sample at position D - 9
======================== ===========================================================================

A new carrier frequency takes effect in the phase of the next sample, as does a new code rate in the code
phase.

Start, stop and aiding
~~~~~~~~~~~~~~~~~~~~~~

Starts, stops and aiding are armed by register writes and take effect when the first read reaches their
sample count. The counts are compared on first reads only. A write counts the sample that is on ``in_*`` in
its own request cycle as read. The write that arms an event is refused, and changes nothing, when its count
has already been read. In the inverse slot that is every count below the first sample of the next first
read. A start needs a further lead of 16 samples. A code aiding must lie in a later half-block than the next
sample to be read, so that its chips can be fetched in an inverse slot.

The arming writes are listed in the following table.

============================= ============================================================================
Write                         Effect
============================= ============================================================================
start at count (0x0F0)        arms a start at the count, refused while the channel is busy or when
                              the count lies less than 16 samples ahead
start at once (0x0F1)         arms a start 16 samples after the next sample to be read, refused
                              while the channel is busy
stop at count (0x0F2)         cancels an armed start and arms a stop when the channel runs
stop at once (0x0F3)          the same, at the next sample to be read
carrier aiding phase (0x0F6)  arms the carrier aiding with the count and frequency written before
code aiding phase (0x0FA)     arms the code aiding, refused when the count lies in the half-block of
                              the next sample to be read
bit aiding bits (0x0FD)       arms the bit aiding
============================= ============================================================================

The count and value registers of an aiding are refused while that aiding is armed. An aiding whose count is
reached while the channel is stopped, or at the count of a stop, is discarded. The processor does not arm a
carrier or code aiding at the count of a start.

The bit aiding word holds up to 15 bits with a marker: bits n - 1 to 0 are the next n data bits, the least
significant first, and bit n is one. A word of 0 or 1 empties the queue.

The channel is busy while a start is armed, while it runs, and while the half-block being read first or
waiting for its re-read has running samples. Code memory writes and writes to the start registers (code
length, carrier frequency and phase, code rate, code chip and fraction, hold, reciprocal) are refused while
the channel is busy, so after a stop they are accepted once the re-read of the last running half-block has
ended.

Report
~~~~~~

At the end of every processed period the channel pulses ``report_valid`` for one cycle and holds
``report_data`` until the next report. The words are listed in the following table. Word w is
report_data[32w + 31:32w], and word 0 is sent first.

====== ======= ================================================================================
Word   Bits    Contents
====== ======= ================================================================================
0      30      bit of the period
0      29      the period changed the bit
0      28      the bit came from aiding
0      19:0    sample count of the last sample of the period, modulo 2^20
1      31:0    error sum e'_n, sign-extended
2      31:0    prompt sum P'_n,i, sign-extended
3      31:0    prompt sum P'_n,q, sign-extended
====== ======= ================================================================================

Bits 31 and 27:20 of word 0 are zero. The bit of the first period after a start is 0 unless it came from
aiding, so the decided bits have the polarity of that period. Aided bits are taken as absolute. The
amplitude of a period follows from the prompt and the reciprocal as stated above, and the amplitude in force
can be read at 0x00E.

Registers
~~~~~~~~~

The registers are listed in the following table. Offsets are word offsets within the channel's unit. A
star after the access marks writes that are refused while the channel is busy, and a plus marks writes that
are refused while the aiding of that register is armed. Unlisted bits read as zero and are ignored on
writes. Write-only registers read as zero. A write to a read-only register (0x001, 0x00E) and every access
to an unused offset are refused.

============= ====================== ======= ========== ===================================================
Offset        Name                   Access  Reset      Contents
============= ====================== ======= ========== ===================================================
0x000         control                RW      0          0 aided bit mode, 1 DLL enable, 2 FLL enable
0x001         status                 R       0          0 busy, 1 running, 2 start armed, 3 stop armed,
                                                        4 carrier aiding armed, 5 code aiding armed,
                                                        6 bit aiding armed, 8 bit of the latest decided
                                                        or aided period, read from requests six or more
                                                        cycles after its sample at position D - 9 was on
                                                        ``in_*``, 0 after a start or a lock
0x002         code length            RW*     1023       13:0 chips, 1 to 14,336, refused for zero, for
                                                        values above 14,336 and for 32k + 1 with k of 1
                                                        or more
0x003         carrier frequency      RW*     0          31:0, reads the NCO
0x004         carrier phase          RW*     0          31:0, reads the NCO
0x005         code rate              RW*     0          23:0 base rate, also set by a code aiding
0x006         code chip              RW*     0          13:0 chip index, reads the NCO, below the length
0x007         code fraction          RW*     0          23:0, reads the NCO
0x008         hold                   RW*     64         9:0 samples D, 16 to 1023, smaller refused
0x009         reciprocal             RW*     0          16:0 round(2^24 / N)
0x00A         DLL shift              RW      0          4:0
0x00B         FLL shift              RW      0          4:0
0x00E         amplitude              R       0          31:16 A_i and 15:0 A_q in force, sign-extended.
                                                        The amplitude is loaded at the end of pipeline
                                                        cycle 3 of its update sample, so a new amplitude
                                                        is read from requests three or more cycles after
                                                        its update sample was on ``in_*``
0x0F0         start at count         RW*     0          writes 31:0 sample count, reads 19:0 the count of
                                                        the last start or stop write that was taken, also
                                                        of a stop that armed nothing
0x0F1         start at once          W*      0          any value
0x0F2         stop at count          RW      0          the same register as 0x0F0
0x0F3         stop at once           W       0          any value
0x0F4         carrier aiding count   W+      0          31:0 sample count
0x0F5         carrier aiding freq.   W+      0          31:0 carrier frequency, bits 7:0 ignored
0x0F6         carrier aiding phase   W+      0          31:16 carrier phase, arms
0x0F8         code aiding count      W+      0          31:0 sample count
0x0F9         code aiding rate       W+      0          23:0 code rate
0x0FA         code aiding phase      W+      0          31:18 chip, 17:6 fraction bits 23:12, arms
0x0FC         bit aiding count       W+      0          31:0 sample count
0x0FD         bit aiding bits        W+      0          15:0 bits with marker, arms
0x800 - 0x9BF code memory            W*      undefined  word k holds chips 32k to 32k + 31
============= ====================== ======= ========== ===================================================

The count registers keep bits 19:0 of the sample count. Offsets 0x9C0 to 0x9FF hold the replica store and
refuse writes. The NCO registers read the running NCO, which moves on first reads and holds its last state
after a stop, so they must be written again before the next start. A register write is taken in its request
cycle and a read returns the state one cycle later, so both see the samples up to the one on ``in_*`` in
the request cycle. The amplitude (0x00E) and status bit 8 are the exceptions, as their rows state. The
code memory cannot be read back, and a read of it is refused.

Reset and restart
~~~~~~~~~~~~~~~~~

A dsp reset clears every register to the values in the table, stops the channel and discards every armed
event. The code memory keeps its contents, which are never trusted, so the code must be loaded after every
reset.

At every frame lock (``seq_restart``) the channel stops at once, discards armed starts, stops and aiding,
empties the aiding queue, clears the loop filter and the replica amplitude and sets the count of the next
first read to 128. The other registers keep their values. Every channel must be started again after a lock.

Clock gates
~~~~~~~~~~~

Register groups that load in few cycles are clocked through a clock gate (``register_clock_gate``) whose
enable is the load condition of the group, so every register holds the same value in every cycle as with a
free-running clock. The gates are listed in the following table. Cycle n is the pipeline cycle of the
sample, and a running first read is a first read of the channel while it runs.

================================== ==== =============================================== ============================================
Gate                               Bits Registers                                       Enable
================================== ==== =============================================== ============================================
``u_unread_gate``                  20   count of the next first read                    lock, first read, reset
``u_period_gate``                  18   period state and aiding queue                   lock, running first read, start, reset
``u_amplitude_gate``               25   replica amplitude and its valid flag            lock, start, update at cycle 3
``u_output_gate``                  40   ``out_data``, ``out_index``                     sample at cycle 5
``u_registers.u_write_gate``       240  settings, event count, aiding counts and values accepted register write, reset
``u_registers.u_rate_gate``        24   base code rate                                  write of the code rate, code aiding taken
``u_carrier_nco.u_nco_gate``       64   carrier phase and frequency                     phase or frequency write, running first read
``u_code_nco.u_phase_gate``        39   chip index, fraction and late index move        chip or fraction write, running first read
``u_code_nco.u_rate_gate``         38   code rate, period position and flags            running first read, rate update
``u_despreader.u_sum_gate``        91   prompt and error sums                           accumulated sample at cycle 5
``u_loop_filter.u_report_gate``    96   report words                                    period end
``u_loop_filter.u_engine_gate``    35   engine accumulator, count and step flags        period end, engine running
``u_loop_filter.u_result_gate``    48   pending amplitudes and frequency step           last step of each result
``u_code_chips.u_write_data_gate`` 32   code memory write data                          code write, store word complete
``u_code_chips.u_builder_gate``    20   store entries of the first two slots            first read in slot 0 or 1
``u_code_chips.u_read_word_gate``  32   code memory word register                       read data of a memory read
================================== ==== =============================================== ============================================

The gates whose groups reset to values other than zero also open while ``rst_n`` is low, so that a simulation
that starts with the reset already asserted loads those values.

Limits
~~~~~~

The channel works as described under the following conditions, which the processor must keep.

* A code period is at least 129 samples long, or an update can be skipped, and at least D + 1 samples, or
  the period gives no result.
* A period is at most 131,072 samples, so that the sums do not wrap.
* The code chip written before a start is below the code length. A larger index wraps to 0 at the next chip.
* A count lies less than 2^19 samples ahead when it is written, or it counts as already read.

Verification
~~~~~~~~~~~~

The reference model of the channel processes the first read of every sample in time order and the register
accesses at their place in the stream. It writes the testbench vectors, and it writes the carrier table of
the RTL.

The unit testbench drives the block read pattern, forward slots of 256 cycles every 512 cycles with every
sample read twice, through two locks. It compares every output word, on both reads, and every report with
the model, checks that both reads of every sample give the same output, checks every register response two
cycles after its request and zero in every other cycle, and checks that report_data holds between reports.
It also requires the interferer power after the channel to stay below 0.25 of the power before it over
samples 1,536 to 12,543 of the first lock, where the model leaves 0.18, most of it in the held samples. The
model refuses to write vectors that miss any of the events of the cases below. The testbench is run in the
simulator with the kit's SRAM model and in Verilator.

The cases are listed in the following table.

======================== ==============================================================================
Case                     Checks
======================== ==============================================================================
tracking                 a BPSK interferer with a 127-chip code at 387 samples per period, a data bit
                         change at about half of the period boundaries, a tone inside its band, noise,
                         start with code phase, code rate and frequency errors, DLL and FLL on
aiding                   bit aiding in the aided mode, carrier aiding at the last sample of a
                         half-block and inside a first read, code aiding on the first sample of a
                         period, at the first sample of a half-block and two samples after the first
                         sample of a period, whose rate replaces the period's update
late and refused         every count kind one sample too late or beyond the window, starts, stops,
                         carrier and bit aiding exactly on time, a code aiding in the half-block of
                         the next sample, start and code registers while busy, while a start is armed
                         and after the re-read, aiding writes while armed, unused offsets and the
                         store's offsets, code lengths of 32k + 1 and above 14,336, a read of the code
                         memory, accesses to another unit
edges                    samples at the mixer's and the output's saturation, a code jump that ends a
                         period after about 20 samples and skips an update, a stop after a period end
                         and before its update, many decisions from noise after a wrong code jump,
                         shifts of 0 that drive the frequency step and the code rate to their limits
stop and restart         stop at a count and at once inside a first read, a second start in the same
                         lock with the amplitude back at zero, a start after a stop in a period that
                         had reached D, a start and a bit aiding armed across a frame lock and
                         discarded, a second lock with D = 16
======================== ==============================================================================

The step limit of the DLL is not reached by these cases, and the gating of the store read on a re-read of a
half-block without running samples changes no output, so a fault in either would pass.
