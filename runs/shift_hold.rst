.. ------------------------------------------------------------------
.. shift_hold.rst: hold margin of the clk_adc to clk_dsp paths in shift
.. ------------------------------------------------------------------

============
Shift hold
============

1 Runs
======

The runs built both blocks from the netlists of commit bbb60cb with ``make syn layout-final
LAYOUT_CORES=4`` (and ``DESIGN=agraffe_isu_2ch``) in build/ and build/agraffe_isu_2ch/, on top of
the spare cell step of record spare_reach. Each was timed with ``signoff run signoff/DESIGN.toml
--only slack -j 4 --out FOLDER``, and the skew of each mode was read with ``make layout-clock-tree
CHECK_STAGE=6_final``. The flow's own timing after the tree was read first.

2 Cause
=======

In release 1.3 the least hold slack of agraffe_isu was +0.024 ns, in shift mode at the fast corner,
on the nine paths of the Gray write pointer into the frame lock's synchronizer and on reset_level.
These paths run from clk_adc into clk_dsp. The functional constraints that timing repair reads cut
their hold (set_false_path -hold in constraints/crossings.tcl), so no repair ever saw them. In shift
both trees carry clk_shift, and sign-off times the same paths for hold between the two trees. The
launching registers sit on adc leaves and the capturing ones on late dsp leaves.

::

    0.7564 ^ u_capture.u_write.gray_pointer[5]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    0.9129 ^ u_capture.u_lock.u_pointer_sync.first_stage[5]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
    0.0240   slack (MET)

The branch of clk_shift into the adc tree matched the two trees' mean leaf arrivals, taken midway
between early and late. A hold check reads the launch early and the capture late, 5% apart on about
1 ns of clock each, so a capture on a late dsp leaf lost about 0.16 ns.

3 Fix
=====

Two changes were made.

* Repair times the shift mode beside the functional one after the tree and at global route
  (flow/shift_mode.tcl, commit 5b4cb33). The functional constraints go into mode func and
  constraints/shift.sdc into mode shift, with a scene at each corner.
* After the means are matched, sg13g2_buf_2 cells go in front of the adc tree's shift input, one at a
  time (flow/clock_branches.tcl). They stop once no capturing register of a path from clk_adc into
  clk_dsp is reached later than its launching register, with the launch read early and the capture
  late. They also stop before the skew across both trees would pass 0.5 ns at either corner.

Repair alone could not reach the margin. The lock holds the pointer paths to 1.0 ns, and the setup
time of the capturing cell takes 0.33 ns of that at the slow corner. So repair put one sg13g2_buf_2 on
each path and stopped at the 0.1 ns setup margin. The clock change moves no data path. After the tree
the flow read these lines in agraffe_isu.

::

    Clock branch: 10 paths from clk_adc into clk_dsp, gap 0.2204069999999998/0.17799500000000001 ns closed to 0.0415209999999997/0.10101800000000005 with 2 cells, shift skew 0.4785835000000005/0.1735500000000001 ns
    Post-tree timing at shift_fast: setup wns 2.673 tns 0.00, hold wns 0.118 tns 0.00

The following table lists the least slacks of sign-off at the fast corner, the least setup slack and
the skew of clk_shift across both trees at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold func, capture (ns)
     - Hold shift (ns)
     - Setup, worst (ns)
     - Shift skew, slow (ns)
   * - agraffe_isu, release 1.3
     - +0.068
     - +0.024
     - +0.248
     - 0.339
   * - agraffe_isu, shift repair (try1, 5b4cb33)
     - +0.069
     - +0.047
     - +0.129
     - not read
   * - agraffe_isu, clock change without skew bound (try2, 1561960)
     - +0.089
     - +0.131
     - +0.230
     - 0.698, over 0.6
   * - agraffe_isu, clock change (try3, 00beebd)
     - +0.054
     - +0.102
     - +0.226
     - 0.491
   * - agraffe_isu_2ch, release 1.3
     - +0.079
     - +0.072
     - +0.248
     - 0.398
   * - agraffe_isu_2ch, clock change without skew bound (try1, 1561960)
     - +0.050
     - +0.118
     - +0.241
     - 0.730, over 0.6
   * - agraffe_isu_2ch, clock change (try2, 00beebd)
     - +0.049
     - +0.101
     - +0.146
     - 0.415

The sign-off folders are build/signoff/tryN and build/agraffe_isu_2ch/signoff/tryN.

The shift paths keep +0.10 ns in both blocks, and the skew of clk_shift stays within its limit. The
target of +0.050 ns in every mode is met in agraffe_isu (+0.054 ns) and missed by 0.6 ps in the
derivative (+0.049 ns). In both blocks the least hold is now a functional path into an SRAM address
pin at the fast corner (sample buffer B_ADDR[6] in agraffe_isu, spectrum buffer A_ADDR[6] in the
derivative), which neither change touches. Repair leaves these at +0.150 ns on the global routes, and
the flow's own final report already reads +0.06 and +0.07 ns after detailed routing. No repair
follows detailed routing, so their margin varied between +0.049 and +0.089 ns over the runs above.

In the derivative the branch stopped at the skew bound with the crossings 0.08 ns short at the fast
corner, so the shift repair padded the pointer paths, and their setup slack under the lock's bound
fell to +0.146 ns at the slow corner (+0.248 ns in release 1.3).

::

    Clock branch: 10 paths from clk_adc into clk_dsp, gap 0.2744780000000002/0.16226300000000005 ns closed to 0.09186899999999998/0.08443300000000009 with 2 cells, shift skew 0.4226374999999998/0.15663749999999999 ns

4 Failed attempts
=================

The following table lists the attempts that did not reach the target or broke a limit.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Shift repair alone (try1)
     - +0.047 ns in shift, the lock paths' setup down from +0.248 to +0.129 ns
   * - Dsp tree counted as late as the crossings need when the branch is matched, midway between early
       and late
     - no change, because the mean gap was the larger. +0.030 ns in shift after the tree, not routed
   * - Clock change without the skew bound (try2 and the derivative's try1)
     - hold met, but 4 and 5 cells put the adc leaves 0.22 ns behind the latest dsp leaf at the slow
       corner, and the skew of clk_shift reached 0.698 and 0.730 ns against 0.6 ns

5 Unchecked
===========

The slack check, the own clock tree report, the scan shift simulation (record spare_reach) and the
clocks and electrical checks of sign-off (``--only clocks,electrical``, folders try3_clocks and
try2_clocks, all items passed in both blocks) ran on the layouts of commit 00beebd. The crossings
check and the rest of sign-off were not run. The hold buffers that the shift repair adds on scan paths
were not counted.

6 Release 1.4
=============

In the release 1.4 layouts (record release_1_4) the least hold slack at the fast corner is +0.066 ns
in func and capture and +0.127 ns in shift in agraffe_isu, and +0.071 and +0.122 ns in the
derivative, all above the aim of +0.050 ns. The derivative's row hold-margin-2ch (+0.049 ns on an
SRAM address pin in a scratch run) was therefore removed from the open items.
