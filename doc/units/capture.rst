.. ------------------------------------------------------------------
.. capture.rst: capture unit and frame sequencer
.. ------------------------------------------------------------------

Capture
-------

The capture unit (``capture``, instance ``u_capture``) pairs the interleaved ADC halves into complex
samples, writes them into the sample buffer on clk_adc and reads them out on clk_dsp as overlapping
blocks of 256 samples. The sample buffer (``u_capture.u_sample_buffer``) is a two-port 512x32 SRAM whose
port A writes on clk_adc and whose port B reads on clk_dsp, so it is also the data crossing between the
domains. The write pointer crosses in Gray code. The unit locks the frame to the pointer once after each
reset, checks in every frame that the pointer still arrives where it should, and drives the frame
sequencer, which broadcasts the frame schedule to the other units.

Ports
~~~~~

The unit has the following ports.

================ ===== ====== ======== ===================================================
Port             Dir   Width  Clock    Function
================ ===== ====== ======== ===================================================
clk_adc          in    1               write clock
adc_rst_n        in    1               synchronized adc reset, active low
adc_data         in    10     clk_adc  ADC value, two's complement
adc_q            in    1      clk_adc  high marks the Q half
clk              in    1               clk_dsp
rst_n            in    1               synchronized dsp reset, active low
scan_en          in    1               holds the sample buffer disabled and opens the clock gates during shift
seq_run          in    1      clk_dsp  frame running
seq_frame_cycle  in    9      clk_dsp  frame cycle
seq_block        in    24     clk_dsp  block number since the lock
frame_sync       out   1      clk_dsp  pulse two cycles before frame cycle 0 of block 0
frame_run        out   1      clk_dsp  frame locked
out_valid        out   1      clk_dsp  cap stream valid
out_data         out   32     clk_dsp  sample {I[15:0], Q[15:0]}
out_index        out   8      clk_dsp  sample position in the block
slip             out   1      clk_dsp  one-cycle pulse for a missed arrival
reg_write        in    1      clk_dsp  register write request
reg_read         in    1      clk_dsp  register read request
reg_address      in    16     clk_dsp  register word address
reg_wdata        in    32     clk_dsp  register write data
reg_rdata        out   32     clk_dsp  register read data, zero unless a read of this unit
reg_error        out   1      clk_dsp  refused access
================ ===== ====== ======== ===================================================

Write side
~~~~~~~~~~

``adc_data`` and ``adc_q`` are registered at every clk_adc edge. A sample is formed from an I half and
the Q half that follows it. A Q half with no I half before it is dropped, and when two I halves follow
each other the later one is kept. The sample word is the I value sign-extended to 16 bits in bits 31:16
and the Q value sign-extended to 16 bits in bits 15:0, so one word is written every two clk_adc cycles
(30.72 Msample/s).

A Q half sampled at clk_adc edge e is written into the sample buffer at edge e+2. The write pointer is
the address of the next word to be written. Its Gray copy and a copy of its lowest bit change at the
same edge e+2. The first sample after an adc reset is written at address 0, so the address of a sample
is its number since the adc reset, modulo 512.

Pointer crossing
~~~~~~~~~~~~~~~~

The Gray pointer crosses into clk_dsp through a two-stage synchronizer and is decoded to binary in the
register behind it. The copy of the lowest bit is also sampled on the falling edge of clk_dsp and then
passed through a two-stage synchronizer of its own. Both samples of the lowest bit reach the compare
stage in the same cycle, with the falling-edge sample taken half a period before the rising-edge
sample. The adc reset state crosses as a level through a third synchronizer.

In the compare stage the unit takes the step of the decoded pointer since the previous cycle, and one
change flag for each edge (the sample differs from its value in the previous cycle). The control bit
EDGE_SELECT chooses which flag is used for the lock and for the arrival check. A step other than 0 or 1
is a restart: the frame stops and is locked again at the next change. While the adc reset level is set,
and in the first cycle after it clears, the pointer is ignored and the frame is held stopped.

Frame lock
~~~~~~~~~~

Let T be the clk_dsp period and let cycle n of clk_dsp run from rising edge n to rising edge n+1. The
write cycle of a sample is defined by the edge that is selected:

* With the rising edge selected, it is the cycle n for which the write edge of the sample lies in
  [rising edge n, rising edge n + T).
* With the falling edge selected, it is the cycle n for which the write edge lies in
  [rising edge n - T/2, rising edge n + T/2).

A write edge that coincides with the selected sampling edge is taken by the next sampling edge. The
selected change flag of a sample written in cycle n is seen in the compare stage in cycle n+3. The lock
takes the first sample for which, in that cycle, LOCK_ENABLE is set, the adc reset level is clear and
was already clear in the cycle before, the frame is not locked, and the pointer step is 0 or 1. For a
control write that sets LOCK_ENABLE with ``reg_write`` high in cycle w, this is the first sample whose
write cycle is w-2 or later. After an adc reset with LOCK_ENABLE still set, it is the first sample of
the new stream, at address 0.

The sample taken is sample 0 of block 0, and its address P0 is reported in FIRST_ADDRESS. For a sample
written in cycle n the schedule is as follows.

========== ================================================
Cycle      Event
========== ================================================
n          write edge of sample 0 of block 0
n+3        compare stage sees the selected change, lock
n+782      ``frame_sync`` high
n+783      ``seq_restart`` high
n+784      frame cycle 0 of block 0
========== ================================================

Block k holds the samples at addresses P0 + 128k to P0 + 128k + 255 (modulo 512). Samples arrive every
four cycles exactly, so sample 128k of the lock is written in cycle n + 512k, and the forward read of
block k starts in frame cycle 0, 784 cycles after the write cycle of its first sample.

Edge samples
~~~~~~~~~~~~

LOCK_STATUS reports the rising-edge and the falling-edge samples of the lowest pointer bit in the lock
cycle and in the cycle before it. If the new value is the lowest bit of P0 + 1, the samples follow the
pattern in the following table, where the first half of a cycle runs from its rising edge to its falling
edge.

============ ============= ============= ============== ======= =======
EDGE_SELECT  Write edge in RISING_BEFORE FALLING_BEFORE RISING  FALLING
============ ============= ============= ============== ======= =======
rising       first half    old           old            new     new
rising       second half   old           old            new     old
falling      first half    old           old            new     new
falling      second half   new           old            new     new
============ ============= ============= ============== ======= =======

The pattern shows in which half of the clk_dsp period the pointer changes. It changes from one lock to
the next when the change lies close to either edge, so it does not tell on its own which edge is safe.
The arrival counts do. When the selected edge is close to the change, its synchronizer resolves the
change in one cycle or the next from frame to frame, and arrivals are counted as early or late. When the
selected edge is half a period from the change, every arrival is on time. A lock with the rising edge
selected that shows no early or late arrival over some thousand frames (about 4 ms) is therefore a safe
choice, and otherwise the falling edge is.

Block read and latency
~~~~~~~~~~~~~~~~~~~~~~

While the frame runs, the unit registers one read address per cycle in frame cycles 0 to 255. The read
of position j of block k passes the stages in the following table, counted in frame cycles of frame k.

============ ===================================================================
Frame cycle  Stage
============ ===================================================================
j            read address P0 + 128k + j registered
j+1          sample buffer access
j+2          read data register
j+3          cap stream register (``out_valid``, ``out_data``, ``out_index`` = j)
============ ===================================================================

CAPTURE_LATENCY is therefore 3. The read start of 784 cycles is early enough for the last sample of the
block: sample 128k + 255 is written 1,020 cycles after sample 128k and its address reaches the sample
buffer 1,040 cycles after, which leaves 19 cycles for the one cycle of arrival tolerance and the
crossing. A word is read for the last time at most 785 cycles after it is written and is overwritten
2,048 cycles after it is written. After ``frame_run`` falls the arrival check is made for one more cycle and
the read for two, and the cap stream then runs out within three cycles. The channels take every sample of
the cap stream.

Arrival check
~~~~~~~~~~~~~

Once the frame runs, the write of sample P0 + 128(k+2) is expected in the compare stage in frame cycle
243 of frame k, with the decoded pointer equal to P0 + 128(k+2) + 1. A selected change with that pointer
in frame cycle 242 counts as early, in 243 as on time and in 244 as late. If none is seen in the three
cycles, ``slip`` is high for one cycle in frame cycle 245, SLIP is set and SLIP_COUNT is incremented. An
early or late arrival is counted in ARRIVAL_COUNT in frame cycle 245, the cycle of the slip. The frame is
not locked again after a slip, so the read schedule stays as it was locked.

Frame sequencer
~~~~~~~~~~~~~~~

The frame sequencer (``frame_sequencer``, instance ``u_sequencer``) turns ``frame_sync`` and ``frame_run``
into the broadcast signals in the following table, all registered.

================= ===== ===================================================================
Signal            Width Meaning
================= ===== ===================================================================
seq_run           1     high from frame cycle 0 of block 0 until the cycle after ``frame_run`` falls
seq_restart       1     one-cycle pulse in the cycle before frame cycle 0 of block 0, after every lock
seq_frame_cycle   9     frame cycle, 0 to 511, held at 0 while ``seq_run`` is low
seq_block         24    block number since the lock, held at 0 while ``seq_run`` is low
================= ===== ===================================================================

``seq_block`` increments when ``seq_frame_cycle`` wraps from 511 to 0.

Clock gates
~~~~~~~~~~~

The register groups of the capture unit and the frame sequencer that stand still for at least half of
the cycles are clocked through the clock gates in the following table. Each gate is enabled in exactly
the cycles in which its group loads, and scan_en opens it during shift. The write pointer loads in every
second clk_adc cycle and in every cycle of an adc reset, which is more than half of the cycles, so it
stays on the free clock.

======================================= ======= ======================================== ============================================
Gate                                    Clock   Registers                                Enable
======================================= ======= ======================================== ============================================
u_capture.u_write.u_write_data_gate     clk_adc write data of the sample buffer, 32 bits an I/Q pair is complete
u_capture.u_read.u_address_gate         clk_dsp read address and index, 17 bits          lock, frame end, or a read with more to come
u_capture.u_registers.u_slip_count_gate clk_dsp SLIP_COUNT, 16 bits                      a clearing write, or a slip below saturation
u_sequencer.u_block_gate                clk_dsp ``seq_block``, 24 bits                   restart, no lock, or the last frame cycle
======================================= ======= ======================================== ============================================

Registers
~~~~~~~~~

The unit answers word addresses 0x1000 to 0x1FFF. Its registers are listed in the following table.

====== ============= ====== ========== ====== ===========================================================
Offset Name          Access Reset      Bits   Meaning
====== ============= ====== ========== ====== ===========================================================
0x000  CONTROL       rw     0          0      LOCK_ENABLE, lock the frame at the next change
                                       1      EDGE_SELECT, 0 rising edge, 1 falling edge
0x001  LOCK_STATUS   r      0          0      LOCKED, the frame is locked (``frame_run``)
                                       1      ADC_RESET, the adc reset level as seen on clk_dsp, 1
                                              while the adc domain is in reset, as at power-up
                                       2      FALLING, falling-edge sample in the lock cycle
                                       3      RISING, rising-edge sample in the lock cycle
                                       4      FALLING_BEFORE, falling-edge sample one cycle before
                                       5      RISING_BEFORE, rising-edge sample one cycle before
                                       6      LOCK_EDGE, EDGE_SELECT at the lock
                                       24:16  FIRST_ADDRESS, address P0 of sample 0 of block 0
0x002  SLIP_STATUS   r, wc  0          0      SLIP, sticky, set by every slip
                                       31:16  SLIP_COUNT, slips, saturating at 65,535
0x003  ARRIVAL_COUNT r, wc  0          7:0    EARLY_COUNT, arrivals one cycle early, saturating at 255
                                       15:8   LATE_COUNT, arrivals one cycle late, saturating at 255
====== ============= ====== ========== ====== ===========================================================

Bits not listed read as zero. A request in cycle t gives ``reg_rdata`` and ``reg_error`` in cycle t+2, and
both are zero in every other cycle. A write takes effect at the end of cycle t. Clearing LOCK_ENABLE
stops the frame, with ``frame_run`` low from cycle t+2. A change of EDGE_SELECT while the frame runs
applies to the arrival check at once and to the next lock. A write of any value to SLIP_STATUS or
ARRIVAL_COUNT (wc) clears the register, and the arrival counts are also cleared at every lock. A write to
LOCK_STATUS and every access to offsets 0x004 to 0xFFF are refused with ``reg_error`` and change nothing.
LOCK_STATUS holds its lock fields until the next lock.

Reset
~~~~~

A reset of the adc domain alone sets the adc reset level at once. The pointer is cleared at the third
clk_adc edge after the assertion, so the level is seen on clk_dsp first. ``frame_run`` falls within four
clk_dsp cycles of the assertion, or five when the first synchronizer stage resolves late, and the frame
then stops as after a write that clears LOCK_ENABLE, counted from the fall of ``frame_run`` (section Block
read and latency). Let r be the clk_adc edge at which the adc reset synchronizer releases, which is the
second clk_adc edge after ``adc_rst_n`` rises at the pin. The pointer rests at 0 from edge r+2, the level
clears at edge r+3, and the first sample written is the first pair whose Q half is sampled at edge r+3 or
later. No pair with a half sampled during the reset is written. The dsp side then locks again by itself
if LOCK_ENABLE is set, and every unit sees ``seq_restart``.

A reset of the dsp domain alone clears CONTROL, the lock and the counters, stops the frame and the read,
and leaves the write side and the sample buffer running. The frame is locked again only after CONTROL
has been written with LOCK_ENABLE.

The datapath registers (sample and pair registers, write data, read data and cap data) have no reset,
and no output depends on them before they are loaded. The write address, the Gray pointer and its lowest
bit have no asynchronous reset either, because the delayed clear takes its place.
