.. ------------------------------------------------------------------
.. derivative_signoff.rst: whole sign-off of the two-channel derivative
.. ------------------------------------------------------------------

==========================
Derivative sign-off
==========================

1 Run
=====

A clean clone of commit 286347e, placed beside the locked limits and with an empty build folder, ran
``make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--record`` in 45 min 29 s. It rebuilt the
synthesis, the routed layout (layout F of the record derivative_layout), the feed points, the
hand-off views, the own checks, the comparison of the views with flat timing and the sign-off
command, which ended::

    PASS  drc          3 of 3 items passed, 2308 s
    ...ran 862 KLayout rules
    SIGNOFF PASS agraffe_isu_2ch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had no earlier figures of the derivative, so the run wrote its 16 figures to
runs/signoff.csv. Every own check passed. The comparison of the views failed, so the make target
ended with an error, as the pending list states::

    slow   clock to output, late      240     -28.7 ps  cmd_ready      rise clk_dsp:rise    0.20
    FAIL slow: clock to output, late of cmd_ready (rise, clk_dsp:rise, slew 0.20 ns) differs by -28.7 ps
    views 4 differences beyond 15 ps or missing

The synthesized netlist (md5 e4678a1c4fc4a492ef163f41425ca48e) and the routed DEF (md5
28b462e3b253daf22155f424a86f03fa) equal those of the working tree built at the same commit.

An earlier whole run of layout C (clean clone of commit d654898) failed the crossings check on the
end of scan chain 0 and was stopped before its DRC; the record derivative_layout gives the cause and
the fix.

2 Figures
=========

The main figures of the run are listed in the following table, with the released block's from
release 1.0 beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - agraffe_isu_2ch
     - agraffe_isu
   * - cells from synthesis, size check count
     - 65,724 (sign-off count 63,923, ceiling 132,000)
     - 53,240 (51,530, ceiling 66,000)
   * - bounding box, die area
     - 2730 x 1700 um, 4,641,000 um²
     - 2560 x 1580 um, 4,044,800 um²
   * - worst setup slack, all modes and corners
     - +0.126 ns
     - +0.178 ns
   * - worst hold slack, all modes and corners
     - +0.045 ns
     - +0.032 ns
   * - DRC (862 rules), LVS, antenna, routing
     - 0, match, 0, 0
     - 0, match, 0, 0
   * - static IR drop, VDD / VSS
     - 0.053% / 0.059%
     - 0.060% / 0.067%
   * - power, workload at the typical corner
     - 109.2 mW
     - 101.5 mW
   * - bench throughput, latency, spread
     - 250, 2,061, 0
     - 250, 2,055, 0

The IR analysis fed VDD at 546 and VSS at 558 crossings of the chip's TopMetal2 straps at the required
120 um pitch, so the block keeps within its 1% share of the 3% drop. The workload of the power check
is the derivative's workload run, with both channels tracking.

3 Worst paths
=============

The worst setup and hold path of each mode at the slow and fast corners, as the slack check gives
them, are listed in the following table (slack in ns).

.. list-table::
   :header-rows: 1
   :widths: 9 7 7 10 67

   * - Mode
     - Corner
     - Check
     - Slack
     - Path
   * - func
     - slow
     - setup
     - +0.126
     - g_channel[1].u_channel.u_sine_table.sine[4] to g_channel[1].u_channel.u_mixer.result_i[12]
   * - func
     - slow
     - hold
     - +0.299
     - u_fft.u_line2.older[4] to u_fft.u_delay64.u_macro/A_DIN[4]
   * - func
     - fast
     - setup
     - +0.707
     - u_capture.u_write.gray_pointer[8] to u_capture.u_lock.u_pointer_sync.first_stage[8]
   * - func
     - fast
     - hold
     - +0.057
     - u_spectrum_reorder.write_data[2] to u_spectrum_reorder.u_spectrum_buffer.u_macro/A_DIN[2]
   * - shift
     - slow
     - setup
     - +1.684
     - scan_in[5] to u_capture.u_lock.parity_falling/SCD
   * - shift
     - slow
     - hold
     - +0.228
     - u_capture.u_write.gray_pointer[0] to u_capture.u_lock.u_pointer_sync.first_stage[0]
   * - shift
     - fast
     - setup
     - +2.682
     - scan_in[5] to u_capture.u_lock.parity_falling/SCD
   * - shift
     - fast
     - hold
     - +0.045
     - u_capture.u_write.gray_pointer[0] to u_capture.u_lock.u_pointer_sync.first_stage[0]
   * - capture
     - slow and fast
     - both
     - as func
     - the same paths and slacks as func

The worst setup path lies inside channel 1, from its sine table into its mixer. The worst output is
cmd_ready with +0.905 ns of setup at the slow corner, and the correlator outputs meet their 3.7 ns
budget with the wire to the east edge counted.

4 Own checks
============

The own checks of the run gave these lines.

::

    165 passed, 0 failed                                        (floorplan and scan check)
    5580 shift cycles, 35024 bits compared in all chains        (scan shift, routed netlist)
    func     slow   clk_dsp      9565    1.733    1.926    2.049    0.316  PASS
    func     slow   clk_adc        91    0.850    1.046    1.108    0.258  PASS
    shift    slow   clk_shift    9634    1.541    1.771    1.849    0.308  PASS
    Clock tree: every domain within 2.7 ns of insertion and 0.6 ns of skew
    utilization 51.09% / 52.04% / 52.17%                       (placement, tree, routing)
    PASS shapes inside the L: 0 of 2567670 shapes outside the L (notch 1092 x 595 um)

The four-state reset simulation and both clock controller netlist simulations passed as well.

5 Frozen outline
================

The derivative's outline is frozen at the L of 2730 x 1700 um with a notch of 1092 x 595 um at the
south-west: the polygon (1092, 0), (2730, 0), (2730, 1700), (0, 1700), (0, 595), (1092, 595) in um.
Its bounding box of 4,641,000 um² is the figure for a die area goal of the derivative's limits, which
have none yet.

6 Released block
================

A clean clone of commit d654898, beside the limits, ran ``make signoff`` for the released block in
40 min 1 s, at the same time as other runs, and ended::

    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its synthesized netlist had md5 c3799824f041514ec6694e153030d129 and its routed DEF md5
f6c09b661f4d94570592604777e74868, those of release 1.0. The later changes of the stitcher and of the
derivative's settings were followed by a layout of the released block at commit f8287ca, which gave
the same two hashes.

7 Not checked
=============

The views miss flat timing at cmd_ready by up to 28.7 ps (pending list). The kit's stricter antenna
deck, chip-level use of the views and silicon were not run for the derivative, as for the released
block.
