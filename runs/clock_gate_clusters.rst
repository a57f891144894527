.. ------------------------------------------------------------------
.. clock_gate_clusters.rst: clock gates that drive subtrees
.. ------------------------------------------------------------------

=====================
Clock gate clusters
=====================

1 Runs
======

Both blocks were built from the RTL of release 1.3 (commit bbb60cb) with ``make syn layout-final
LAYOUT_CORES=4``, once for each of two attempts, whose flow scripts are those of commits 99c4e70 and
0f4b3dc on that base (before this change was rebased onto the main line). Each layout was judged after the tree with ``make layout-clock-tree
CHECK_STAGE=4_cts`` and then routed. Its power and slack came from the sign-off command alone:

::

    signoff run signoff/<design>.toml --only slack,power -j 4 --out build/signoff/<attempt>
    make power-breakdown POWER_DIR=build/signoff/<attempt>
    make clock-power-split POWER_DIR=build/signoff/<attempt>
    make enable-slack SLACK_DIR=build/signoff/<attempt>

This command took 4 minutes for agraffe_isu and 5 for the derivative, most of it in the gate-level
workload run that the power check needs. The clock tree of the routed layout was read with ``make
layout-clock-tree CHECK_STAGE=6_final``. Release 1.3's figures are those of its sign-off runs.

2 Cause
=======

Up to release 1.3 each register clock gate was copied until every copy clocked at most 8 registers
within 60 um, and the tree builder put one leaf buffer behind each copy. The trees thus ran to the
last level on every cycle, and only the leaf buffers were gated. The main trees also sized those
leaf buffers up to sg13g2_buf_16. The split of the clock tree of release 1.3 shows where the power
went, in mW.

::

    Clock-tree power around the register clock gates (mW), agraffe_isu
    above gates    257   4.647
    gates          944   2.392
    below gates    931   1.338
    other         1397   8.492

The 944 gate copies alone took 2.4 mW, because each gate's clock pin and latch switch on every cycle.
The cells above them took another 4.6 mW, and the gated leaves, though seldom enabled, 1.3 mW.

3 Fix
=====

The gates are now copied only while a group holds more than 64 registers or reaches farther than
150 um from its centroid (flow/clock_gates.tcl), which leaves 318 gate cells in agraffe_isu and 310
in the derivative. Each copy drives a subtree that flow/cts.tcl builds before the main trees, with a
fanout of 8 at most. Nearly every subtree is two buffers deep, with a latency of 0.35 ns (median)
to 0.46 ns at the slow corner by the tree builder's estimate. The main trees count that latency and
reach the gates earlier than the registers that they drive directly:

::

    [WARNING CTS-0927] _000514_ reaches a clock gate or divider 670.7 ps before its last register.

In the first attempt the main trees again sized every buffer below the gates up to sg13g2_buf_16.
The second attempt builds the subtrees from sg13g2_buf_2 and sg13g2_buf_4 and keeps them as built
(dont_touch), which cut the power below the gates from 1.9 to 0.8 mW in agraffe_isu.

::

    Clock-tree power around the register clock gates (mW), agraffe_isu
    above gates    187   2.431
    gates          318   0.745
    below gates   1667   0.801
    other          870   9.411

The cells that reach only ungated registers take about 1 mW more than before, because fewer cells
of the trees now feed any gate. Those cells count under other, not above gates.

4 Figures
=========

The following table gives the figures of agraffe_isu. Power is at the workload (typical corner),
insertion and skew are the largest of every mode and corner of the routed layout, and slack is the
sign-off command's over all modes and corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Attempt 1 (99c4e70)
     - Attempt 2 (0f4b3dc)
   * - clock-tree power
     - 16.866 mW
     - 13.999 mW
     - 13.387 mW (-20.6%)
   * - total power
     - 81.338 mW
     - 78.275 mW
     - 77.755 mW
   * - gate cells
     - 944
     - 318
     - 318
   * - buffers below the gates
     - 931
     - 1,305
     - 1,667
   * - insertion delay
     - 2.184 ns
     - 2.253 ns
     - 2.331 ns
   * - skew
     - 0.339 ns
     - 0.346 ns
     - 0.340 ns
   * - worst enable setup / hold
     - +1.072 / +0.239 ns
     - +0.823 / +0.292 ns
     - +1.165 / +0.229 ns
   * - setup / hold slack
     - +0.248 / +0.024 ns
     - +0.247 / +0.008 ns
     - +0.240 / +0.018 ns

The following table gives the same figures of agraffe_isu_2ch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Attempt 1 (99c4e70)
     - Attempt 2 (0f4b3dc)
   * - clock-tree power
     - 19.120 mW
     - 16.116 mW
     - 14.936 mW (-21.9%)
   * - total power
     - 87.456 mW
     - 84.250 mW
     - 83.079 mW
   * - gate cells
     - 1,103
     - 310
     - 310
   * - buffers below the gates
     - 1,069
     - 1,376
     - 1,789
   * - insertion delay
     - 2.360 ns
     - 2.347 ns
     - 2.329 ns
   * - skew
     - 0.398 ns
     - 0.340 ns
     - 0.350 ns
   * - worst enable setup / hold
     - +1.344 / +0.235 ns
     - +0.601 / +0.280 ns
     - +0.893 / +0.289 ns
   * - setup / hold slack
     - +0.248 / +0.072 ns
     - +0.091 / +0.057 ns
     - +0.247 / +0.068 ns

The enable slacks are those of func and capture at the slow, typical and fast corners; the worst
setup is at the slow corner on a copy of a channel's register write gate, and the worst hold at the
fast corner. The least hold slack of both attempts is in shift mode at the fast corner.

The first attempt met the power target of 15% below release 1.3 in both blocks, the derivative by
only 0.14 mW (16.25 mW allowed). Its derivative also lost setup on a channel path through an
sg13g2_o21ai_1 that drives 90 fF, whose launching register saw the clock 0.23 ns after the capturing
one (+0.091 ns). The second attempt kept the same placement and met +0.247 ns.

The clock checks of sign-off (``--only electrical,clocks``) passed on the second attempt of both
blocks, so the small buffers below the gates meet the slew limits at the registers.

5 On the merged base
====================

The second attempt was then rebased onto the main line with HOLD in the RTL and the derivative's
placement without channel regions (commit eddc964), and both blocks were built and checked again with
the same commands. That placement alone had raised the derivative's clock tree to 22.49 mW (record
derivative_placement). The following table gives the figures of both blocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - agraffe_isu
     - agraffe_isu_2ch
   * - clock-tree power
     - 12.623 mW (-25.2% against release 1.3)
     - 15.900 mW (-16.8%)
   * - total power
     - 76.748 mW
     - 83.742 mW
   * - gate cells
     - 282
     - 395
   * - insertion delay / skew
     - 2.371 / 0.332 ns
     - 2.566 / 0.334 ns
   * - worst enable setup / hold
     - +0.313 / +0.281 ns
     - +0.620 / +0.278 ns
   * - setup / hold slack
     - +0.028 / +0.065 ns
     - +0.277 / -0.006 ns

Both blocks meet the power targets there, but the derivative misses hold by 6 ps in shift mode at the
fast corner, on the capture lock path that record derivative_placement names:

::

    Startpoint: u_capture.u_write.gray_pointer[4]$_DFFE_PP_ (clk_shift, adc tree, 0.873 ns)
    Endpoint: u_capture.u_lock.u_pointer_sync.first_stage[4]$_DFF_PP0_ (clk_shift, dsp tree, 1.066 ns)
    -0.0056 slack (VIOLATED)

The path has no logic, and no repair reads shift mode, so its hold rests on the matched clk_shift
branches alone. The synchronizer stands among the late leaves of the dsp tree. The least setup slack
of agraffe_isu (+0.028 ns) is an FFT register file path from the ungated write pointer (2.38 ns) into
a gated word (2.10 ns), so the early gated branch costs that path 0.28 ns.

6 Not checked
=============

* The attempts used the RTL of release 1.3. Fill and the other changes of release 1.4 that are not
  on the main line were not built with this change, and the merged base was not built without it.
* Only the slack, power, electrical and clocks checks ran. DRC, LVS, IR drop, equivalence, the
  gate-level bench, the hand-off views and the own checks other than the clock tree report did not.
* In shift mode the least hold slack of agraffe_isu fell from +0.024 to +0.018 ns at the fast corner.
* The split counts the sign-off check's group of clock cells alone. The enables' logic and the
  registers' clock pins count as logic and sequential, as in record power_breakdown.
* ``make clock-power-split-faults`` refused both faulty copies of the power table of agraffe_isu's
  second attempt::

    dropped_gate: 1 clock cells have no power, g_channel[0].u_channel.u_amplitude_gate.u_cell first
    doubled_buffer: clock tree: total 13.391 mW, sign-off 13.389 mW

  ``make enable-slack`` exits 2 on a folder without timing tables, and on tables without any gate
  enable.

7 Release 1.4
=============

On the release 1.4 layouts (record release_1_4, the same DEFs as the integrated build of cf8020e),
``make clock-power-split`` splits the sign-off power check's clock tree as follows, and ``make
enable-slack`` gives the worst enable slack of every gate in func and capture at every corner:

===============================  ===============  ===============
Figure                           agraffe_isu      agraffe_isu_2ch
===============================  ===============  ===============
clock tree (mW), release 1.3     16.87            19.12
clock tree (mW), release 1.4     13.70 (-19%)     14.99 (-22%)
  above the gates                2.763            3.200
  gates (cells)                  0.789 (337)      0.931 (395)
  below the gates                0.866            1.053
  other                          9.283            9.802
worst enable setup / hold (ns)   1.726 / 0.274    0.674 / 0.312
===============================  ===============  ===============

The clocks check and the own clock-tree check pass in both release runs: every domain within 2.7 ns
of insertion and 0.6 ns of skew.
