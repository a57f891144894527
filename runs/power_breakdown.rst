.. ------------------------------------------------------------------
.. power_breakdown.rst: where the workload power goes, and gating candidates
.. ------------------------------------------------------------------

=======================================
Power breakdown of releases 1.0 and 1.1
=======================================

1 Runs
======

The power figures come from the sign-off command's power check, run alone on the released layouts
at the typical corner (1.20 V, 25 C) in mode func, with the activity of the bench's workload run
(test=workload) on the routed netlist. Two clean clones were built with ``make syn layout-final``,
which made the released netlist and DEF again byte for byte, and the check was then run with
``signoff run <design>.toml --only power -j 4``.

============  ========  ===============  ================================  ================================  ==========
Release       Commit    Design           Netlist md5                       DEF md5                           power_mw
============  ========  ===============  ================================  ================================  ==========
1.0           3a611b7   agraffe_isu      c3799824f041514ec6694e153030d129  f6c09b661f4d94570592604777e74868  101.48
1.1           89937a3   agraffe_isu_2ch  e4678a1c4fc4a492ef163f41425ca48e  9c5e02da8107d729824269001d7a783f  108.80
============  ========  ===============  ================================  ================================  ==========

Both checks passed with every pin annotated. Their output folders were read by ``make
power-breakdown POWER_DIR=<folder>`` (with ``DESIGN=agraffe_isu_2ch`` for the derivative). The
duties come from ``make load-duty`` on the RTL of commit 39473d0, with the released netlist of each
block naming the registers (``DUTY_NETLIST``). That RTL is the one of release 1.1 plus the clock gate
wrapper of register groups, which no unit instantiates yet, and the workload case of the released
block has not changed since release 1.0. The RTL runs cover 14,483 clk_dsp cycles (15,001 for the
derivative), one more than the power check counts in its gate-level run of the same case.

2 Method
========

Each instance of the power check's table is put in one group, as the check itself groups them:
cells whose outputs carry a clock form the clock tree (buffers, the clock controllers' gates and
multiplexers), SRAM macros are listed by name, registers are sequential, and all other cells are
logic. Leakage has a row of its own, so the other rows hold internal and switching power. The
sequential, clock, combinational and macro sums equal the check's own figures, and the script fails
when they do not or when either table misses power_mw by 0.5 uW or more.

Synthesis names every register after the RTL, while the logic cells carry plain numbers. A logic
cell is therefore given the unit of the registers that it feeds, taking the nearest and, among
equals, the most frequent unit, through the netlist of the analysed layout. Cells that feed no
register take the unit of the registers that feed them. Port buffers have a row of their own, and
the one cell left over (a hold buffer between adc_data[9] and its port buffer) is counted as other.

The duty of a register group is the share of its clock's cycles in which any of its registers
changes value in the RTL run, which is a lower bound of its load duty. Where a group is clocked
through a register clock gate, the script takes the share of cycles with the gate's enable high
instead. No unit has such a gate yet. The saving of gating a group is estimated as

  saving = (internal power of its registers + its share of the clock cells that drive them) x (1 - duty)

where each clock cell's power is split evenly over the loads of its output. Switching power of the
register outputs is left out, because it follows the data and stays with a gate.

3 Power by group
================

The following table gives the power of each group of both releases in mW.

============================================  ========  ======  ========  ======
Group                                         1.0 (mW)   Share  1.1 (mW)   Share
============================================  ========  ======  ========  ======
sequential                                      53.948   53.2%    59.917   55.1%
clock tree                                      18.349   18.1%    18.460   17.0%
logic                                           12.507   12.3%    13.104   12.0%
g_channel[0].u_channel.u_code_buffer.u_macro     0.612    0.6%     0.593    0.5%
g_channel[1].u_channel.u_code_buffer.u_macro         -       -     0.594    0.5%
u_capture.u_sample_buffer.u_macro                1.576    1.6%     1.584    1.5%
u_excision.u_power_buffer.u_macro                1.324    1.3%     1.340    1.2%
u_fft.u_delay128.u_macro                         4.712    4.6%     4.717    4.3%
u_fft.u_delay64.u_macro                          4.703    4.6%     4.709    4.3%
u_spectrum_reorder.u_spectrum_buffer.u_macro     1.983    2.0%     1.998    1.8%
u_time_reorder.u_time_buffer.u_macro             1.748    1.7%     1.769    1.6%
leakage                                          0.014    0.0%     0.017    0.0%
--------------------------------------------  --------  ------  --------  ------
Total                                          101.477  100.0%   108.803  100.0%
============================================  ========  ======  ========  ======

Of the clock tree, 14.48 mW (release 1.0, 1,055 cells) and 14.10 mW (release 1.1, 1,526 cells)
is spent in the leaf buffers that drive the registers and SRAM clocks.

4 Power by unit
===============

The power of release 1.0 is split by top-level unit and group as follows, in mW.

======================  ==========  ==========  ======  ======  =======  =======  ======
Unit                    sequential  clock tree   logic    SRAM  leakage    Total   Share
======================  ==========  ==========  ======  ======  =======  =======  ======
u_fft                       31.163       0.000  10.144   9.415    0.006   50.728   50.0%
g_channel[0].u_channel       6.419       0.000   0.584   0.612    0.003    7.618    7.5%
u_excision                   4.982       0.000   0.690   1.324    0.001    6.997    6.9%
u_command                    5.113       0.000   0.005   0.000    0.001    5.119    5.0%
u_time_reorder               1.611       0.000   0.202   1.748    0.001    3.561    3.5%
u_capture                    1.679       0.000   0.106   1.576    0.001    3.362    3.3%
u_spectrum_reorder           0.704       0.000   0.107   1.983    0.000    2.794    2.8%
u_window                     1.412       0.000   0.552   0.000    0.001    1.965    1.9%
u_output                     0.641       0.000   0.071   0.000    0.000    0.712    0.7%
u_sequencer                  0.073       0.000   0.006   0.000    0.000    0.079    0.1%
u_dsp_clock_controller       0.074       0.000   0.000   0.000    0.000    0.074    0.1%
u_adc_clock_controller       0.037       0.000   0.000   0.000    0.000    0.037    0.0%
u_cmd_reset_sync             0.016       0.000   0.000   0.000    0.000    0.016    0.0%
u_dsp_reset_sync             0.016       0.000   0.000   0.000    0.000    0.016    0.0%
u_adc_reset_sync             0.008       0.000   0.000   0.000    0.000    0.008    0.0%
clock tree                   0.000      18.349   0.000   0.000    0.001   18.350   18.1%
port buffers                 0.000       0.000   0.040   0.000    0.000    0.040    0.0%
fill and antenna             0.000       0.000   0.000   0.000    0.000    0.000    0.0%
other                        0.000       0.000   0.000   0.000    0.000    0.000    0.0%
----------------------  ----------  ----------  ------  ------  -------  -------  ------
Total                       53.948      18.349  12.507  16.658    0.014  101.477  100.0%
======================  ==========  ==========  ======  ======  =======  =======  ======

The power of release 1.1 is split in the same way.

======================  ==========  ==========  ======  ======  =======  =======  ======
Unit                    sequential  clock tree   logic    SRAM  leakage    Total   Share
======================  ==========  ==========  ======  ======  =======  =======  ======
u_fft                       30.942       0.000  10.135   9.426    0.006   50.508   46.4%
g_channel[1].u_channel       6.377       0.000   0.596   0.594    0.003    7.570    7.0%
g_channel[0].u_channel       6.374       0.000   0.582   0.593    0.003    7.552    6.9%
u_excision                   4.952       0.000   0.701   1.340    0.001    6.995    6.4%
u_command                    4.975       0.000   0.008   0.000    0.001    4.984    4.6%
u_time_reorder               1.648       0.000   0.200   1.769    0.001    3.617    3.3%
u_capture                    1.669       0.000   0.093   1.584    0.001    3.347    3.1%
u_spectrum_reorder           0.661       0.000   0.121   1.998    0.000    2.781    2.6%
u_window                     1.419       0.000   0.566   0.000    0.001    1.985    1.8%
u_output                     0.680       0.000   0.067   0.000    0.000    0.747    0.7%
u_sequencer                  0.071       0.000   0.005   0.000    0.000    0.076    0.1%
u_dsp_clock_controller       0.074       0.000   0.000   0.000    0.000    0.074    0.1%
u_adc_clock_controller       0.037       0.000   0.000   0.000    0.000    0.037    0.0%
u_dsp_reset_sync             0.016       0.000   0.000   0.000    0.000    0.016    0.0%
u_cmd_reset_sync             0.016       0.000   0.000   0.000    0.000    0.016    0.0%
u_adc_reset_sync             0.008       0.000   0.000   0.000    0.000    0.008    0.0%
clock tree                   0.000      18.460   0.000   0.000    0.001   18.460   17.0%
port buffers                 0.000       0.000   0.031   0.000    0.000    0.031    0.0%
fill and antenna             0.000       0.000   0.000   0.000    0.000    0.000    0.0%
----------------------  ----------  ----------  ------  ------  -------  -------  ------
Total                       59.917      18.460  13.104  17.306    0.017  108.803  100.0%
======================  ==========  ==========  ======  ======  =======  =======  ======

The FFT takes half of the power, and its registers (4,032 of 8,350 in release 1.0) hold 31 mW of
the 54 mW sequential power. The second channel adds 7.6 mW, and no other unit changes by more than
0.22 mW.

5 Load duty
===========

The following table gives the duty of every register group in both releases. Bits are those of
the released netlist, and the capture write side and the clk_adc controller count clk_adc cycles.

=============================  =========  =======  ======  ======
Group                               Bits    Clock     1.0     1.1
=============================  =========  =======  ======  ======
FFT delay 1                          200  clk_dsp   99.9%   99.9%
FFT delay 2                          200  clk_dsp   99.9%   99.9%
FFT delay 3                         1024  clk_dsp   87.0%   87.4%
FFT delay 4                          512  clk_dsp   86.7%   87.1%
FFT delay 5                          256  clk_dsp   86.5%   86.9%
FFT delay 6                          128  clk_dsp   86.4%   86.8%
FFT delay 7                           64  clk_dsp   86.3%   86.7%
FFT delay 8                           32  clk_dsp   86.3%   86.7%
FFT input and output                 127  clk_dsp   99.9%   99.9%
FFT rotator 1                        379  clk_dsp   99.9%   99.9%
FFT rotator 2                        379  clk_dsp   99.9%   99.9%
FFT rotator 3                        379  clk_dsp   99.9%   99.9%
FFT stage 1                           44  clk_dsp   99.9%   99.9%
FFT stage 2                           44  clk_dsp   99.9%   99.9%
FFT stage 3                           44  clk_dsp   99.9%   99.9%
FFT stage 4                           44  clk_dsp   99.9%   99.9%
FFT stage 5                           44  clk_dsp   99.8%   99.8%
FFT stage 6                           44  clk_dsp   99.8%   99.8%
FFT stage 7                           44  clk_dsp   99.8%   99.8%
FFT stage 8                           44  clk_dsp   99.8%   99.8%
capture lock                          87  clk_dsp   95.5%   95.7%
capture read                         109  clk_dsp   46.6%   46.7%
capture registers                     72  clk_dsp    0.5%    0.6%
capture write                         77  clk_adc  100.0%  100.0%
channel 0 aiding registers           169  clk_dsp    0.0%    0.0%
channel 0 carrier NCO                 64  clk_dsp   19.0%   18.3%
channel 0 code NCO                    77  clk_dsp   19.0%   18.3%
channel 0 code chips                 143  clk_dsp   46.5%   46.7%
channel 0 despreader                  91  clk_dsp   17.0%   16.5%
channel 0 loop filter                206  clk_dsp    3.1%    3.0%
channel 0 mixer and replica          108  clk_dsp   46.1%   46.2%
channel 0 period control              51  clk_dsp   22.9%   23.0%
channel 0 registers                  139  clk_dsp    0.4%    0.5%
channel 0 sample pipeline            245  clk_dsp   46.9%   47.1%
channel 1 aiding registers           169  clk_dsp       -    0.0%
channel 1 carrier NCO                 64  clk_dsp       -   18.3%
channel 1 code NCO                    77  clk_dsp       -   18.3%
channel 1 code chips                 143  clk_dsp       -   46.7%
channel 1 despreader                  91  clk_dsp       -   17.9%
channel 1 loop filter                206  clk_dsp       -    3.5%
channel 1 mixer and replica          108  clk_dsp       -   46.2%
channel 1 period control              51  clk_dsp       -   23.0%
channel 1 registers                  139  clk_dsp       -    0.5%
channel 1 sample pipeline            245  clk_dsp       -   47.1%
clk_adc controller and reset          13  clk_adc    0.1%    0.1%
clk_dsp controller and resets         15  clk_dsp    0.0%    0.0%
command input                         71  clk_dsp    0.6%    0.9%
command parser                       156  clk_dsp    2.0%    2.7%
command registers                    117  clk_dsp    0.1%    0.1%
excision averaging                   348  clk_dsp   45.1%   45.3%
excision data pipeline               258  clk_dsp   45.2%   45.4%
excision registers                   160  clk_dsp    0.1%    0.1%
excision threshold loop              121  clk_dsp    2.1%    2.1%
frame sequencer                       13  clk_dsp   90.1%   90.4%
output registers                      52  clk_dsp    0.0%    0.0%
output stage                          60  clk_dsp   68.7%   69.4%
report arbiter                 136 / 137  clk_dsp    0.4%    0.6%
response queue                       575  clk_dsp    0.9%    1.3%
spectrum reorder                     103  clk_dsp   50.7%   51.0%
time reorder                         238  clk_dsp   99.9%   99.9%
window                               244  clk_dsp   46.5%   46.7%
=============================  =========  =======  ======  ======

The FFT stages, rotators, input and output registers, the first two delay lines and the time
reorder change in nearly every cycle. The register delay lines of stages 3 to 8 have no load
enable and change in 87% of the cycles. The pipelines behind the capture read side (channels,
window, excision) follow the block read stream and change in about 46% of the cycles, and every
register group that only the command port writes changes in less than 3%.

6 Gating candidates
===================

The following table lists the groups of at least 16 bits whose duty is below 50%, with the gated
power (internal power plus the clock share, mW) and the estimated saving (mW), largest first.

===========================  ===========  ========  =========  ==========  ========  =========  ==========
Group                               Bits  Duty 1.0  Gated 1.0  Saving 1.0  Duty 1.1  Gated 1.1  Saving 1.1
===========================  ===========  ========  =========  ==========  ========  =========  ==========
response queue                       575      0.9%      3.734       3.700      1.3%      3.466       3.421
excision averaging                   348     45.1%      2.510       1.379     45.3%      2.403       1.316
channel 0 loop filter                206      3.1%      1.309       1.268      3.0%      1.236       1.199
channel 1 loop filter                206         -          -           -      3.5%      1.234       1.191
channel 0 aiding registers           169      0.0%      1.191       1.190      0.0%      1.140       1.140
channel 1 aiding registers           169         -          -           -      0.0%      1.138       1.138
excision registers                   160      0.1%      1.128       1.127      0.1%      1.083       1.083
excision data pipeline               258     45.2%      1.948       1.067     45.4%      1.865       1.018
command parser                       156      2.0%      1.055       1.034      2.7%      1.018       0.990
channel 1 registers                  139         -          -           -      0.5%      0.931       0.927
channel 0 registers                  139      0.4%      0.969       0.966      0.5%      0.927       0.923
window                               244     46.5%      1.768       0.946     46.7%      1.705       0.909
channel 0 sample pipeline            245     46.9%      1.686       0.895     47.1%      1.596       0.844
channel 1 sample pipeline            245         -          -           -     47.1%      1.592       0.843
report arbiter                 136 / 137      0.4%      0.859       0.856      0.6%      0.812       0.807
command registers                    117      0.1%      0.814       0.813      0.1%      0.780       0.779
excision threshold loop              121      2.1%      0.773       0.756      2.1%      0.763       0.748
capture registers                     72      0.5%      0.495       0.493      0.6%      0.481       0.478
channel 1 code chips                 143         -          -           -     46.7%      0.888       0.474
channel 0 code chips                 143     46.5%      0.910       0.486     46.7%      0.870       0.464
command input                         71      0.6%      0.485       0.482      0.9%      0.462       0.457
channel 1 despreader                  91         -          -           -     17.9%      0.547       0.449
channel 0 despreader                  91     17.0%      0.559       0.464     16.5%      0.534       0.445
channel 0 code NCO                    77     19.0%      0.522       0.423     18.3%      0.494       0.404
channel 1 code NCO                    77         -          -           -     18.3%      0.485       0.396
capture read                         109     46.6%      0.780       0.417     46.7%      0.732       0.390
channel 0 mixer and replica          108     46.1%      0.699       0.377     46.2%      0.665       0.358
channel 1 mixer and replica          108         -          -           -     46.2%      0.661       0.356
output registers                      52      0.0%      0.369       0.369      0.0%      0.348       0.348
channel 1 carrier NCO                 64         -          -           -     18.3%      0.407       0.332
channel 0 carrier NCO                 64     19.0%      0.421       0.341     18.3%      0.406       0.332
channel 1 period control              51         -          -           -     23.0%      0.333       0.257
channel 0 period control              51     22.9%      0.345       0.266     23.0%      0.331       0.255
---------------------------  -----------  --------  ---------  ----------  --------  ---------  ----------
Total                        3712 / 5006               25.327      20.114               32.333      25.470
===========================  ===========  ========  =========  ==========  ========  =========  ==========

Gating every candidate should save about 20.1 mW of release 1.0 (19.8% of 101.5 mW) and 25.5 mW of
release 1.1 (23.4% of 108.8 mW). The groups with duties below 4% make 13.1 mW and 15.6 mW of these:
the response queue, the unit and aiding registers, the command parser, input and arbiter, which
only commands load, and the loop filters and the excision threshold loop, which load once per
period or block. Their estimate holds for any enable that follows those loads. The groups on the read stream, near 46%, save about
half of their gated power only if their enable follows the stream's valid flags.

The spectrum reorder (51%) and the output stage (69%) miss the bar, and the FFT delay lines 3 to 8
(2,016 bits, 87%) would save 2.4 mW of release 1.0 by the same estimate.

7 SRAM ports
============

The following table gives the share of each port clock's cycles with the chip enable (MEN), the
read enable (REN) and the write enable (WEN) high, sampled before the rising edge.

==============================================  ==========  =====  =====  ==========  =====  =====
Port                                            Enable 1.0   Read  Write  Enable 1.1   Read  Write
==============================================  ==========  =====  =====  ==========  =====  =====
g_channel[0].u_channel.u_code_buffer.u_macro A       13.4%   6.9%   6.5%       12.9%   6.6%   6.3%
g_channel[1].u_channel.u_code_buffer.u_macro A           -      -      -       13.0%   6.6%   6.3%
u_capture.u_sample_buffer.u_macro A                  47.8%   0.0%  47.8%       47.8%   0.0%  47.8%
u_capture.u_sample_buffer.u_macro B                  45.9%  45.9%   0.0%       46.0%  46.0%   0.0%
u_excision.u_power_buffer.u_macro A                  42.4%   0.0%  42.4%       42.7%   0.0%  42.7%
u_excision.u_power_buffer.u_macro B                  40.7%  40.7%   0.0%       41.0%  41.0%   0.0%
u_fft.u_delay128.u_macro A                           90.1%  45.0%  45.0%       90.4%  45.2%  45.2%
u_fft.u_delay64.u_macro A                            90.1%  45.0%  45.0%       90.4%  45.2%  45.2%
u_spectrum_reorder.u_spectrum_buffer.u_macro A       44.2%   0.0%  44.2%       44.4%   0.0%  44.4%
u_spectrum_reorder.u_spectrum_buffer.u_macro B       44.2%  44.2%   0.0%       44.4%  44.4%   0.0%
u_time_reorder.u_time_buffer.u_macro A               42.0%   0.0%  42.0%       42.3%   0.0%  42.3%
u_time_reorder.u_time_buffer.u_macro B               40.5%  40.5%   0.0%       40.8%  40.8%   0.0%
==============================================  ==========  =====  =====  ==========  =====  =====

Every enabled cycle of every port made a read or a write, and no read repeated the port's previous
address without a write to it in between, so no enable was found that does not move data. The
capture write port counts clk_adc cycles.

8 Not measured
==============

* Whether the data of a read is used afterwards was not traced; a read is counted as used.
* The duty counts changes of value, so a load of an unchanged value is missed and the savings are
  upper estimates. The internal power of a register also holds the part that its data toggles,
  which a gate does not save, and the gates' own power and their enable logic are not subtracted.
* The duty run is the RTL at 122.88 MHz with zero delays, while the power comes from the routed
  netlist; both run the same workload case, and the cycle counts differ by one.
* The clock share assumes that a gate takes the leaf buffers of its group with it. The upper levels
  of the tree (3.9 mW of release 1.0) are not counted in any saving.
* The other bench cases, the test modes and any workload other than test=workload were not run.
* ``make power-breakdown-faults`` refused each faulty copy of the release 1.0 table::

    cut_line: build/checks/power_faults/cut_line/power/instances.tsv:132089: 5 fields, not 6
    dropped_row: 1 netlist cells have no power, u_output.out_valid$_DFF_PP0_ first
    unknown_cell: spare_1 (sg13g2_buf_1): in no unit and not in the netlist
    doubled_power: sequential: 53.961 mW here, 53.954 mW in the sign-off

9 Groups chosen for gating
==========================

Release 1.2 gates every candidate of section 6 whose load condition in the RTL is false in at least
half of the cycles. The following table lists the choice for each candidate with its estimated
saving of release 1.0 from section 6 (mW). The gates themselves are listed in the specification,
section Clock gating.

===========================  ==========  ============================================================
Group                        Saving 1.0  Choice
===========================  ==========  ============================================================
response queue                    3.700  gated, one gate an entry and one on the output word
channel loop filter               1.268  gated, engine, results and report apart
channel aiding registers          1.190  gated with the channel's written registers
excision registers                1.127  gated, request and both limits
command parser                    1.034  gated, header, address, bus and response apart
channel registers                 0.966  gated, written registers and code rate base
report arbiter                    0.856  gated
command registers                 0.813  counters gated; the read registers load every cycle
excision threshold loop           0.756  gated, block end, sum and threshold
capture registers                 0.493  slip count gated
channel code chips                0.486  gated, write data, builder and read word
command input                     0.482  gated, one gate an entry
channel despreader                0.464  gated
channel code NCO                  0.423  gated, phase and rate apart
capture read                      0.417  read address gated
output registers                  0.369  request gated; the rounding registers load every cycle
channel carrier NCO               0.341  gated
channel period control            0.266  gated, with the sample count
channel sample pipeline           0.895  output word gated; the rest loads every cycle
channel mixer and replica         0.377  amplitude gated; the products load every cycle
excision averaging                1.379  not gated: its registers load every cycle
excision data pipeline            1.067  not gated: its registers load every cycle
window                            0.946  not gated: its registers load every cycle
===========================  ==========  ============================================================

The groups that are not gated change in about 46% of the cycles because the data on the read stream
is constant between blocks, not because they hold. The FFT delay lines of stages 3 to 7 have no load
condition either. They were reworked into register files whose words load once in DELAY cycles, each
with its own gate (specification, section Clock gating), which cuts their loads from every cycle to
3.1% to 50% of the cycles. An estimate on each line alone put their power at 3.6 mW in place of
18.7 mW. The spectrum reorder's write registers (41 bits, enable duty 44.2%) and the time reorder's
(41 bits, 42.0%) were gated, since their write enables, unlike their groups as a whole, are low in more
than half of the cycles.

10 Release 1.2 against release 1.0
==================================

The following table gives the power by group of release 1.0 and of the gated layout of agraffe_isu at
commit 7c6ccee (sign-off power check of the candidate's build, ``make power-breakdown
POWER_DIR=build/signoff/state1``), in mW. The derivative's gated layout with its channels placed
toward their code memories gave 85.59 mW (release 1.1: 108.80 mW).

=================================================  =========  =========  ========
Group                                              1.0 (mW)   1.2 (mW)   Change
=================================================  =========  =========  ========
sequential                                            53.948     34.354   -19.594
clock tree                                            18.349     17.351    -0.998
logic                                                 12.507     13.736    +1.229
SRAM g_channel[0].u_channel.u_code_buffer.u_macro      0.612      0.096    -0.516
SRAM u_capture.u_sample_buffer.u_macro                 1.576      1.576     0.000
SRAM u_excision.u_power_buffer.u_macro                 1.324      1.323    -0.001
SRAM u_fft.u_delay128.u_macro                          4.712      4.376    -0.336
SRAM u_fft.u_delay64.u_macro                           4.703      4.377    -0.326
SRAM u_spectrum_reorder.u_spectrum_buffer.u_macro      1.983      1.984    +0.001
SRAM u_time_reorder.u_time_buffer.u_macro              1.748      1.747    -0.001
leakage                                                0.014      0.016    +0.002
-------------------------------------------------  ---------  ---------  --------
Total                                                101.477     80.936   -20.541
=================================================  =========  =========  ========

The registers give almost all of the saving. The clock tree saves only 1.0 mW, because the tree now
also drives 119 gates and their own leaf buffers, and the logic grows by the read multiplexers of the
FFT register files. The SRAMs' enables narrowed in release 1.2 (the single-port wrappers' read and
write enables) save 1.2 mW.
