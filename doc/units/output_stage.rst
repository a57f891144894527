.. ------------------------------------------------------------------
.. output_stage.rst: output stage, scaling to 8 bits
.. ------------------------------------------------------------------

Output stage
------------

The output stage (``output_stage``, instance ``u_output``) scales the 16-bit time samples of the overlap-add
to the 8-bit outputs ``out_i`` and ``out_q``, with rounding and saturation. Its output registers drive the
block's output ports directly.

Ports
~~~~~

The unit has the following ports, all in the clk_dsp domain.

============= ===== ====== =====================================================
Port          Dir   Width  Function
============= ===== ====== =====================================================
clk           in    1      clk_dsp
rst_n         in    1      synchronized reset, active low
scan_en       in    1      shift mode, opens the clock gate
in_valid      in    1      time sample valid
in_data       in    32     time sample {I, Q}
out_i         out   8      output I, zero while out_valid is low
out_q         out   8      output Q, zero while out_valid is low
out_valid     out   1      output valid
reg_write     in    1      register write request
reg_read      in    1      register read request
reg_address   in    16     register word address
reg_wdata     in    32     register write data
reg_rdata     out   32     register read data, zero unless a read of this unit
reg_error     out   1      refused access
============= ===== ====== =====================================================

Arithmetic
~~~~~~~~~~

Each of I and Q is computed as

   y = saturate8((x + 2^(s-1)) >>> s)

where x is the signed 16-bit input, s is OUT_SHIFT (1 to 15) and >>> is the arithmetic shift. The sum is
formed in 17 bits, so it never wraps, and the result is limited to the range -128 to 127. The rounding is
therefore to nearest, with halves rounded up.

Timing
~~~~~~

The first stage adds the rounding constant and the second stage shifts, saturates and loads the output
registers. The latency is 2 cycles: a sample with ``in_valid`` high in cycle c leaves with ``out_valid`` high in
cycle c + 2. ``out_valid`` follows ``in_valid`` in every cycle, and ``out_i`` and ``out_q`` are loaded with zero
whenever the delayed ``in_valid`` is low. No logic follows the output flip-flops.

Registers
~~~~~~~~~

The unit answers word addresses 0x3000 to 0x3FFF. The register is listed in the following table.

======== ========= ====== ======= ====== ====================================================
Offset   Name      Access Reset   Bits   Meaning
======== ========= ====== ======= ====== ====================================================
0x000    OUT_SHIFT rw     6       3:0    output shift s, 1 to 15, other bits read as zero
======== ========= ====== ======= ====== ====================================================

A request in cycle t gives ``reg_rdata`` and ``reg_error`` in cycle t + 2. A write to OUT_SHIFT takes effect at
the end of cycle t + 1 and applies to samples with ``in_valid`` high in cycle t + 2 or later. A read in cycle
t + 1 returns the new value. A write of zero in bits 3:0 is refused with ``reg_error`` and changes nothing, and
so is every access to another offset. Bits 31:4 of a write are ignored.

The request registers (offset, shift and the zero flag, 17 bits) load only in the request cycle of an access
to the unit. They are clocked through a clock gate (``u_request_gate``) with that condition as its enable.

Reset
~~~~~

Reset sets OUT_SHIFT to 6, clears ``out_valid`` and sets ``out_i`` and ``out_q`` to zero. The datapath
registers of the first stage have no reset, and no output depends on them before they are loaded.
