.. ------------------------------------------------------------------
.. packets.rst: command and response packet formats
.. ------------------------------------------------------------------

Command and response packets
----------------------------

Commands arrive on the 32-bit command stream (cmd_data, cmd_valid, cmd_ready) as packets. A
packet is one header word followed by the number of payload words that the header states, and
cmd_last is high on its final word. A word is taken in every cycle in which cmd_valid and
cmd_ready are both high. Responses leave on the response stream (rsp_data, rsp_valid, rsp_ready)
in the same way, with rsp_last high on the final word of each response packet.

Packets carry register addresses and data only. The registers themselves are described by the unit
that owns them, under the address map of the register bus. All fields are unsigned, and bit 31 is
the most significant bit of a word.

Command header
~~~~~~~~~~~~~~

The command header word has the fields listed in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - packet type, from the opcode table
   * - 27:24
     - target
     - channel number for code load, channel start, channel stop and aiding packets, ignored
       otherwise, and returned in the read and error responses of the packet
   * - 23:16
     - tag
     - chosen by the processor and returned in the read and error responses of the packet
   * - 15:12
     - reserved
     - ignored, should be zero
   * - 11:0
     - length
     - number of payload words after the header

Opcodes
~~~~~~~

The opcodes and their payloads are listed in the following table. A header whose length is not in
the range given for its opcode gets a bad length error.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Packet
     - Length
     - Payload
   * - 0x0
     - no-operation
     - 0
     - none
   * - 0x1
     - register write
     - 2 to 321
     - address word, then one data word for each consecutive address
   * - 0x2
     - register read
     - 1
     - read word (address and count)
   * - 0x3
     - code load
     - 2 to 321
     - offset word, then one code word for each consecutive word of the code memory
   * - 0x4
     - channel start
     - 0 or 1
     - none for a start at once, or the sample count of the start
   * - 0x5
     - channel stop
     - 0 or 1
     - none for a stop at once, or the sample count of the stop
   * - 0x6
     - carrier aiding
     - 3
     - sample count, carrier NCO frequency, carrier NCO phase
   * - 0x7
     - code aiding
     - 3
     - sample count, code NCO rate, code NCO phase
   * - 0x8
     - bit aiding
     - 2
     - sample count, next data bits

Opcodes 0x9 to 0xF are unknown and get an unknown opcode error.

Register write
~~~~~~~~~~~~~~

Bits 15:0 of the address word hold the first register address, and bits 31:16 must be zero. The
data words are written to that address and the following ones, one address per word, so a packet of
length n writes n - 1 registers. Every address is checked before its write, and a write that meets
an address with no unit behind it ends the packet with a bad address error.

Register read
~~~~~~~~~~~~~

Bits 15:0 of the read word hold the first register address and bits 31:16 hold the count, from 1
to 512. The registers at that address and the following ones are read in order and returned in one
read data response of count words. A count of 0 or above 512 gets a bad length error and no read
response.

Code load
~~~~~~~~~

Bits 8:0 of the offset word hold the first word offset in the code memory of the target channel,
and bits 31:9 must be zero, or the packet gets a bad address error. The code words are written to
offsets offset, offset + 1 and so on, as register writes at channel address 0x800 plus the offset.
A code may use offsets 0 to 447 (0x000 to 0x1BF), which hold 14,336 chips, and one packet can load
the 320 words of a code of 10,230 chips. Offsets 448 to 511 (0x1C0 to 0x1FF) hold the channel's
replica store, and the channel refuses every code word there. The channel also refuses code words
while it is busy, which lasts from the write of a start until the re-read of its last running
half-block after the stop. A refusal ends the packet with a refused error, and the words written
before it stay written.

Channel control and aiding
~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel start, channel stop and the three aiding packets are register writes into the channel
control registers of the target channel. The payload words are written in packet order to the
offsets given in the following table, within the channel's register range (0x4000 for channel 0,
0x5000 for channel 1 with two channels). A start or stop without payload writes zero to its offset.

.. list-table::
   :header-rows: 1

   * - Packet
     - Channel offsets written
   * - channel start at a sample count
     - 0x0F0 (sample count)
   * - channel start at once
     - 0x0F1 (zero)
   * - channel stop at a sample count
     - 0x0F2 (sample count)
   * - channel stop at once
     - 0x0F3 (zero)
   * - carrier aiding
     - 0x0F4 (sample count), 0x0F5 (frequency), 0x0F6 (phase)
   * - code aiding
     - 0x0F8 (sample count), 0x0F9 (rate), 0x0FA (phase)
   * - bit aiding
     - 0x0FC (sample count), 0x0FD (next data bits)

The channel takes an aiding packet as a whole at the write of its last word. It refuses that word
when the sample count has already been read, and for a code aiding also when the count lies in the
half-block of the next sample to be read. It refuses every word of an aiding packet while an aiding
of the same kind is still armed. A start at a sample count is refused while the channel is busy or
when the count lies less than 16 samples ahead, a start at once while the channel is busy, and a
stop at a sample count when the count has already been read. Each refusal gives a refused error.
The formats of the frequency, rate, phase and data bit words, and the sample at which each change
takes effect, are those of the channel (specification, section Canceller channel). A register write
packet to the same offsets has the same effect. A target of NUM_CHANNELS or above gets a bad
address error.

Order of execution
~~~~~~~~~~~~~~~~~~

Packets are carried out in the order in which they arrive, one word at a time. Each register access
is complete, and its refusal known, before the next word of the packet is carried out. A read or
error response is queued before any word of the next packet takes effect, so read data and errors
leave in command order.

Errors
~~~~~~

The header is checked first, in the order of the error code table, and the first check that fails
gives the error. Each payload word is then checked before it takes effect. The word with the
first failure, and the rest of the packet up to and including the word with cmd_last, have no
effect. Words before it have taken effect and are not undone. One packet gives at most one error
response.

The error codes are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Code
     - Error
     - Cause
   * - 0x1
     - unknown opcode
     - opcode 0x9 to 0xF
   * - 0x2
     - bad length
     - length out of range for the opcode, a read count out of range, cmd_last on a word before
       the last one that the length states, or no cmd_last on that word
   * - 0x3
     - bad address
     - target channel not present, address or offset word with nonzero upper bits, or a register
       address with no unit behind it (unit select above 4, or above 5 with two channels, or an
       unused offset of the command unit)
   * - 0x4
     - refused
     - a unit signalled reg_error for the access (for example a code word for a busy channel or for
       offsets 0x1C0 to 0x1FF, or a late aiding)

A register read that fails part way still returns a read data response of the stated count. The
word that failed and every word after it are zero, and the error response follows the read data
response.

Response header
~~~~~~~~~~~~~~~

Every response packet starts with a header word that has the fields listed in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - type
     - response type, from the response table
   * - 27:24
     - source
     - target field of the command for read data and error responses, channel number for channel
       reports, zero otherwise
   * - 23:16
     - tag
     - tag of the command for read data and error responses, zero otherwise
   * - 15:12
     - code
     - error code for error responses, zero otherwise
   * - 11:0
     - length
     - number of words after the header

Responses
~~~~~~~~~

The response types are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Type
     - Response
     - Length
     - Payload
   * - 0x0
     - filler
     - 0
     - none (the whole word is zero)
   * - 0x1
     - read data
     - count
     - the registers read, in address order
   * - 0x2
     - error
     - 0
     - none
   * - 0x3
     - channel report
     - 4
     - the period report of the channel, words 0 to 3
   * - 0x4
     - capture slip report
     - 0
     - none
   * - 0x5
     - restart notice
     - 0
     - none
   * - 0x6
     - reset notice
     - 0
     - none

A channel report is sent at the end of every code period that a running channel processes. A slip
report is sent after the capture unit has seen the pointer off its expected cycle. A restart
notice is sent after every frame lock, after which every channel is stopped. Channel reports that
are still waiting at a frame lock are dropped and counted, so every channel report after a restart
notice belongs to the new lock. The slip and dropped report counters of the command unit count the
events that the stream does not carry one by one.

Channel report
~~~~~~~~~~~~~~

The four payload words of a channel report are listed in the following table, in the order sent.
Word w is bits 32w + 31 to 32w of the channel's report_data. Bits not listed are zero, and the sums
are those of the period as the specification, section Canceller channel, defines them.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - 0
     - 30
     - data bit of the period
   * - 0
     - 29
     - the period changed the bit
   * - 0
     - 28
     - the bit came from bit aiding
   * - 0
     - 19:0
     - sample count of the last sample of the period, modulo 2^20
   * - 1
     - 31:0
     - DLL error sum e'_n (the sum shifted right by 6), sign-extended
   * - 2
     - 31:0
     - prompt sum P'_n of the I half (the sum shifted right by 6), sign-extended
   * - 3
     - 31:0
     - prompt sum P'_n of the Q half (the sum shifted right by 6), sign-extended

Response priority
~~~~~~~~~~~~~~~~~

Response packets are never interleaved. When several are waiting, the response queue takes them in
the order listed in the following table, and a packet is queued only when it fits whole.

.. list-table::
   :header-rows: 1

   * - Priority
     - Response
     - When the queue has no room
   * - 1
     - filler and reset notice
     - cannot happen, the queue is empty after reset
   * - 2
     - read data
     - the command stream stalls
   * - 3
     - error
     - the command stream stalls
   * - 4
     - restart notice
     - waits, and later relocks merge into it
   * - 5
     - capture slip report
     - waits, and later slips merge into it
   * - 6
     - channel report, channel 0 before channel 1
     - waits, and is replaced by the next report of its channel, which counts one dropped
       report

Reset
~~~~~

After every reset of the dsp domain the command unit drops command words up to and including the
first word with cmd_last. The processor must therefore send a one-word no-operation packet (0x0
with cmd_last) before any other command. cmd_ready is high in the first cycle after the reset ends,
so a word offered in that cycle is taken.

The response stream first sends one filler word with rsp_last and then a reset notice as a packet
of its own. A reset notice voids the packet immediately before it. A response packet that was cut
by the reset is completed by the filler word and voided with it, and when no packet was cut the
filler word alone is voided. Channel reports, slip reports and a restart notice that were waiting
at the reset are lost.
