.. ------------------------------------------------------------------
.. canceller_channel.rst: canceller channel specification
.. ------------------------------------------------------------------

Canceller channel
-----------------

The canceller channel (``canceller_channel``, instances ``g_channel[n].u_channel``) tracks one spread
interferer and subtracts its replica from the block read stream. It mixes each sample with its carrier NCO,
despreads it with early, prompt and late chips from its code NCO and integrates over one code period. The
prompt sum of a period, scaled by a programmed reciprocal of the period length, is the replica amplitude of
the next period. The replica is held at zero for the first D samples of every period, and the sign of the
prompt over those samples against the previous period decides the interferer's data bit, so that a bit
change at a period boundary is cancelled with the right sign. A delay-locked loop on early minus late steers
the code rate, and a frequency-locked loop on successive prompts steers the carrier frequency. The code of
the channel is held in its own single-port 512x32 SRAM (``u_code_buffer``), 32 chips to a word.

The channels sit in series between the capture unit and the window. Every sample is read twice, so the
channel correlates a sample on its first read only and subtracts the same replica on both reads. The
replica is a function of the sample count alone: the NCO state is saved at the start of each first read,
restored before the re-read, and every decision of the first read is recorded and replayed.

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
scan_en          in    1      holds the code memory disabled during shift
seq_run          in    1      not used by the channel
seq_restart      in    1      frame lock, one-cycle pulse
seq_frame_cycle  in    9      frame cycle, for the restore in the inverse slot
seq_block        in    24     block number, checked against the channel's own sample count
in_valid         in    1      sample n of the block on ``in_*``
in_data          in    32     sample {I[15:0], Q[15:0]}
in_index         in    8      sample position n in the block, 0 to 255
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
in frame h.

Arithmetic
~~~~~~~~~~

All values are two's complement. A right shift ``>>>`` is arithmetic and rounds toward minus infinity.
sat_b(v) limits v to the range of b signed bits.

The carrier NCO holds a 32-bit phase and a 32-bit frequency in cycles times 2^32 per sample. The carrier
of sample S is c = cos + j sin, taken from the top 8 bits of the phase as round(511 cos(2 pi p / 256)) and
round(511 sin(2 pi p / 256)), 10-bit values built from a 65-entry quarter wave.

The code NCO holds a 14-bit chip index i, a 24-bit chip fraction f and a 24-bit rate R in chips times 2^24
per sample, so the rate is always below one chip per sample. Chip k of the code is bit k mod 32 of code
word floor(k / 32), and a code bit of 0 stands for +1 and a bit of 1 for -1. With L the code length, the
chips of a sample are the following.

* The late chip is chip i when f is at least one half, and chip i - 1 (chip L - 1 for i = 0) otherwise.
* The early chip is chip i + 1 (chip 0 for i = L - 1) when f is at least one half, and chip i otherwise.
* The prompt chip is chip i, which is the late chip for f of one half or more and the early chip below.

The mixed sample and the despread sums are

   z = (sat_12(x) * conj(c) + 2^8) >>> 9, each half 13 bits

   P = sum of z * prompt, E = sum of z * early, L' = sum of z * late, each half 32 bits

where the sums run over one period and wrap in 32 bits. Because z stays below 4,096 in magnitude, a period
of up to 524,288 samples never wraps. The mixer takes the sample saturated to 12 bits, which holds the
ADC's 10 bits after the replica of a channel in front, and the subtraction takes the sample whole.

At the end of period n the channel computes

   A_n = sat_12((P * reciprocal) >>> 24), reciprocal = round(2^24 / N) for a period of N samples

   locked_n = (abs(A_n,i) + abs(A_n,q) >= threshold)

   e_n = abs(E_i) + abs(E_q) - abs(L'_i) - abs(L'_q)

   R_n = min(max(base + ((e_n << 8) >>> dll_shift), 0), 2^24 - 1), or base when the DLL is disabled

   dF_n = sat_32((s_n * (A_n,q A_n-1,i - A_n,i A_n-1,q) << 16) >>> fll_shift)

where s_n is +1, or -1 when period n changed the bit, base is the programmed code rate, and dF_n is zero
for the first period after a start and when the FLL is disabled. The reciprocal has 17 bits, so N is at
least 128.

In period n + 1 the partial prompt P' is the prompt sum over the first D - 8 samples of the period, shifted
>>> 4 to 19 bits. The bit is decided from

   d = P'_i A_n,i + P'_q A_n,q, and the bit changes when d < 0.

The replica and the output are

   m = (A * c + 2^8) >>> 9, each half 13 bits

   r = 0 while held or stopped, -m when the sign bit XOR the prompt chip bit is 1, m otherwise

   out = sat_16(x - r), each half

where A and the sign bit are those in force for the sample.

Pipeline
~~~~~~~~

The channel holds every sample for exactly CHANNEL_LATENCY = 6 cycles, as listed in the following table.
Cycle 0 is the cycle in which the sample is on ``in_*``.

====== ====================================================================================================
Cycle  Work
====== ====================================================================================================
0      events of the sample, NCO step, code memory address of the early chip when it leaves the cached word
1      carrier table index, memory access
2      cosine and sine, memory read data arrives
3      half products of the mixer and the replica, memory read data register
4      mixed sample and replica amplitude times carrier, early, prompt and late chips
5      replica with sign and hold, accumulators take the sample
6      ``out_*``
====== ====================================================================================================

The amplitude in force is loaded at the end of cycle 1 of the sample that changes it, and the sign bit at
the end of cycle 3, so each applies exactly from its sample on.

The code memory is read only when the early chip of a sample lies outside the word read last, which
happens once for every 32 chips of code phase. The late chip of a sample is the early chip of the sample
before it when the late index has moved on, and the late chip before it otherwise. Free memory cycles read
the late chip and the word of the present code phase again after anything that breaks this chain (a
restore, a code, code length or code phase write, a lock), and fetch the late chip of an armed code aiding
ahead of its count.

Periods, hold and bit decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A period begins with the first sample after the chip index wraps from L - 1 to 0. The position p of a
sample counts from 0 at the first sample of its period and stops at D. The replica is zero for p < D. The
first period after a start begins at the first wrap after the start sample, and the samples before it are
not integrated into any result. A period is processed at its end only when its position reached D, so a
period shorter than D + 1 samples gives no report.

The decision of period n + 1 is taken from the partial prompt over positions 0 to D - 9. Eight samples of
the hold are left for the computation, which is why D is at least 16. In the decided mode the bit of the
period is the previous bit XOR (d < 0). In the aided mode the next bit of the aiding queue is taken when the
queue holds one, and the sign is the aided bit XOR the previous bit. The first period after a start has bit
0, or the aided bit, and keeps the sign. The bit is taken from the queue when the sample at position D - 9 is
read, after a bit aiding that falls on that same sample.

At position D of period n + 1 the update computed at the end of period n takes effect together with the new
sign bit: A_n becomes the replica amplitude, the carrier frequency of the sample becomes F + dF_n, and the
code rate becomes R_n. The first period after a start has no update. At most one update takes effect in a
half-block, because it is recorded for the re-read, so with periods shorter than 129 samples an update can
be skipped.

The settings of the period computation (reciprocal, shifts, threshold, the loop enables and the base rate)
are taken when the first sample of the next period is read. The computation runs in fixed cycles after that
sample, as listed in the following table, and with D = 16 on a continuous stream the frequency step is ready
one cycle before it is needed.

================ ==============================================================================
Cycle            Result
================ ==============================================================================
4                period sums taken, first product issued
8                code rate R_n
9 and 11         A_n, I and Q
12               lock state
15               frequency step dF_n, report_valid
D - 4 to D + 1   decision products, sign bit ready by cycle D + 1
D and D + 3      update at position D uses the rate and frequency step in cycle D, the sign in D + 3
================ ==============================================================================

The cycles count from the cycle in which the first sample of the next period is on ``in_*``.

Save, restore and replay
~~~~~~~~~~~~~~~~~~~~~~~~

When the first read of a half-block begins (position 128), the channel saves the NCO state that applies to
that sample: carrier phase and frequency, code chip, fraction and rate, period position and its flags,
replica amplitude and sign, and whether the channel runs. In the inverse slot, at frame cycle 384, it
restores this state, so that the re-read of the half-block starts from the same state as its first read. The
NCOs then step through the re-read exactly as they did on the first read, and at its end they hold the state
for the next first read, which follows in the next cycle.

Everything that changes the replica during a first read is recorded with its position in the half-block and
applied again at the same position of the re-read. The records are listed in the following table. A record
is cleared when the next first read begins.

================ ============================================================================
Record           Contents
================ ============================================================================
update           position, amplitude, sign bit, frequency step, code rate
carrier aiding   position (the values stay in the aiding registers until the re-read)
code aiding      position (likewise)
start            position
stop             position
================ ============================================================================

Decisions are never computed again on a re-read, because the accumulators, the loop filter and the aiding
queue work on first reads only. A start that is replayed takes the base code rate in force at the re-read,
which a code aiding later in the same half-block may have changed. This is harmless, because the replica is
zero from a start until the first update and the code aiding sets code phase and rate again.

When changes take effect
~~~~~~~~~~~~~~~~~~~~~~~~

Every change takes effect at a stated sample, on the first read, and is replayed on the re-read, as listed in
the following table.

======================== ===========================================================================
Change                   Sample at which it takes effect
======================== ===========================================================================
start                    the start count, with phase, frequency, code phase and rate from the
                         registers, amplitude zero, no hold
stop                     the stop count, whose replica is zero
carrier aiding           its count: the phase of that sample and the frequency from it on
code aiding              its count: the code phase of that sample and the rate from it on, also
                         the base rate of the DLL
bit aiding               its count: the aiding queue is loaded
update                   position D of the period after the one that computed it
loop settings            the first sample of a period, for the computation of the period before
bit mode                 the sample at position D - 9
======================== ===========================================================================

A new carrier frequency takes effect in the phase of the next sample, as does a new code rate in the code
phase. When a carrier aiding and an update fall on one sample, the frequency becomes the aided frequency
plus the step. When a code aiding and an update fall on one sample, the aided rate wins. A code aiding after
the first sample of a period replaces the rate that the period's update would set.

Start, stop and aiding
~~~~~~~~~~~~~~~~~~~~~~

Starts, stops and aiding are armed by register writes and take effect when the first read reaches their
sample count. The counts are compared on first reads only. The write that arms them is refused, and changes
nothing, when its count has already been read. In the inverse slot that is every count below the first
sample of the next first read. Inside a first read the sample on ``in_*`` in the cycle after the request
counts as read. A start and a code aiding need a further lead of 16 samples, so that the code memory can
fetch their chips.

The arming writes are listed in the following table.

============================= ============================================================================
Write                         Effect
============================= ============================================================================
start at count (0x0F0)        arms a start at the count, refused while the channel is busy or when
                              the count lies less than 16 samples ahead
start at once (0x0F1)         arms a start 16 samples after the next sample to be read
stop at count (0x0F2)         cancels an armed start and arms a stop when the channel runs
stop at once (0x0F3)          the same, at the next sample to be read
carrier aiding phase (0x0F6)  arms the carrier aiding with the count and frequency written before
code aiding phase (0x0FA)     arms the code aiding, refused when the count lies less than 16 samples
                              ahead
bit aiding bits (0x0FD)       arms the bit aiding
============================= ============================================================================

The count and value registers of an aiding are refused while that aiding is armed or while its record waits
for the re-read. An aiding whose count is reached while the channel is stopped is discarded.

The bit aiding word holds up to 31 bits with a marker: bits n - 1 to 0 are the next n data bits, the least
significant first, and bit n is one. A word of 0 or 1 empties the queue.

The channel is busy while a start is armed, while it runs, and while the half-block being read first or
waiting for its re-read has running samples. Code memory writes and writes to the start registers (code
length, carrier frequency and phase, code rate, code chip and fraction, hold) are refused while the channel
is busy, so after a stop they are accepted once the re-read of the last running half-block has ended.

Report
~~~~~~

At the end of every processed period the channel pulses ``report_valid`` for one cycle and holds
``report_data`` until the next report. The words are listed in the following table. Word w is
report_data[32w + 31:32w], and word 0 is sent first.

====== ======= ================================================================================
Word   Bits    Contents
====== ======= ================================================================================
0      31      lock state of the period
0      30      bit of the period
0      29      the period changed the bit
0      28      the bit came from aiding
0      27:0    sample count of the last sample of the period, modulo 2^28
1      31:16   A_n,i sign-extended to 16 bits
1      15:0    A_n,q sign-extended to 16 bits
2      31:0    prompt sum P_i of the period
3      31:0    prompt sum P_q of the period
====== ======= ================================================================================

The bit of the first period after a start is 0 unless it came from aiding, so the decided bits have the
polarity of that period. Aided bits are taken as absolute.

Registers
~~~~~~~~~

The registers are listed in the following table. Offsets are word offsets within the channel's unit. A
star after the access marks writes that are refused while the channel is busy, and a plus marks writes that
are refused while the aiding of that register is armed or waits for its re-read. Unlisted bits read as zero
and are ignored on writes. An access to an unused offset is refused.

============= ====================== ======= ========== ===================================================
Offset        Name                   Access  Reset      Contents
============= ====================== ======= ========== ===================================================
0x000         control                RW      0          0 aided bit mode, 1 DLL enable, 2 FLL enable
0x001         status                 R       0          0 busy, 1 running, 2 start armed, 3 stop armed,
                                                        4 carrier aiding pending, 5 code aiding pending,
                                                        6 bit aiding armed, 7 locked, 8 bit
0x002         code length            RW*     1023       13:0 chips, 1 to 16,383, zero refused
0x003         carrier frequency      RW*     0          31:0, reads the NCO
0x004         carrier phase          RW*     0          31:0, reads the NCO
0x005         code rate              RW*     0          23:0 base rate, also set by a code aiding
0x006         code chip              RW*     0          13:0 chip index, reads the NCO, below the length
0x007         code fraction          RW*     0          23:0, reads the NCO
0x008         hold                   RW*     64         9:0 samples D, 16 to 1023, smaller refused
0x009         reciprocal             RW      0          16:0 round(2^24 / N)
0x00A         DLL shift              RW      0          4:0
0x00B         FLL shift              RW      0          4:0
0x00C         lock threshold         RW      0          12:0
0x00D         start count            R       0          30:0 sample count of the last start
0x0F0         start at count         RW      0          31:0 sample count
0x0F1         start at once          W       0          any value, reads zero
0x0F2         stop at count          RW      0          31:0 sample count, reads the count in use
0x0F3         stop at once           W       0          any value, reads zero
0x0F4         carrier aiding count   RW+     0          31:0 sample count
0x0F5         carrier aiding freq.   RW+     0          31:0 carrier frequency
0x0F6         carrier aiding phase   RW+     0          31:0 carrier phase, arms
0x0F8         code aiding count      RW+     0          31:0 sample count
0x0F9         code aiding rate       RW+     0          23:0 code rate
0x0FA         code aiding phase      RW+     0          31:18 chip, 17:0 fraction bits 23:6, arms
0x0FC         bit aiding count       RW+     0          31:0 sample count
0x0FD         bit aiding bits        RW+     0          31:0 bits with marker, arms
0x800 - 0x9FF code memory            W*      undefined  word k holds chips 32k to 32k + 31
============= ====================== ======= ========== ===================================================

The NCO registers read the running NCO, which moves while the channel runs and holds its last state after a
stop, so they must be written again before the next start. The code memory cannot be read back, and a read
of it is refused.

Reset and restart
~~~~~~~~~~~~~~~~~

A dsp reset clears every register to the values in the table, stops the channel and discards every armed
event and record. The code memory keeps its contents, which are never trusted, so the code must be loaded
after every reset.

At every frame lock (``seq_restart``) the channel stops at once, discards armed starts, stops and aiding
and all records, empties the aiding queue, clears the loop filter and sets the count of the next first read
to 128. The other registers keep their values. Every channel must be started again after a lock.

Limits
~~~~~~

The channel works as described under the following conditions, which the processor must keep.

* A code period is at least 129 samples long, or an update can be skipped, and at least D + 1 samples, or
  the period gives no result.
* A period is at most 524,288 samples, so that the sums do not wrap.
* The code chip written before a start is below the code length. A larger index wraps to 0 at the next chip.
* The sample count stays below 2^31.

Verification
~~~~~~~~~~~~

The reference model (model/agraffe/channel.py) processes the first read of every sample in time order and
the register accesses at their place in the stream. It writes the testbench vectors, and it writes the
carrier table of the RTL.

The unit testbench drives the block read pattern, forward slots of 256 cycles every 512 cycles with every
sample read twice, through two locks. It compares every output word, on both reads, and every report with
the model, checks that both reads of every sample give the same output, checks every register response two
cycles after its request and zero in every other cycle, and checks that report_data holds between reports.
It also requires the interferer power after the channel to stay below 0.25 of the power before it over
samples 1,536 to 12,543 of the first lock, where the model leaves 0.18, most of it in the held samples. It is
run in the simulator with the kit's SRAM model and in Verilator.

The cases are listed in the following table.

======================== ==============================================================================
Case                     Checks
======================== ==============================================================================
tracking                 a BPSK interferer with a 127-chip code at 387 samples per period, a data bit
                         change at about half of the period boundaries, a tone inside its band, noise,
                         start with code phase, code rate and frequency errors, DLL and FLL on
aiding                   bit aiding in the aided mode, carrier aiding at the last sample of a
                         half-block and inside a first read, code aiding on the first sample of a
                         period and two samples after it, a code jump close to the end of a period
late and refused         every count kind one sample too late, starts, stops, carrier and bit aiding
                         exactly on time, code and start register writes while busy and after the
                         re-read, aiding writes while armed and while waiting for the re-read, unused
                         offsets, a read of the code memory, accesses to another unit
edges                    updates with a bit change on the first sample of a half-block and on its
                         last, a skipped second update in a half-block, samples at the mixer's
                         and the output's saturation, lock threshold equal to the amplitude
stop and restart         stop at a count and at once inside a first read, a start and a bit aiding
                         armed across a frame lock and discarded, a second lock with D = 16
======================== ==============================================================================
