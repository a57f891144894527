.. ------------------------------------------------------------------
.. derivative_layout.rst: outline and placement of the derivative
.. ------------------------------------------------------------------

==============================
Two-channel derivative layout
==============================

1 Runs
======

The netlist of agraffe_isu_2ch (65,732 cells, 9,644 registers, 998,288 um² of standard cells and
808,635 um² of macros) went through the whole layout flow four times, each on eight threads
(``make layout-final DESIGN=agraffe_isu_2ch``). Run A took the outline that the specification's rule
gives at its 7% growth. Run B took the next outline on the rule's steps, from the growth that A
measured. Run C added the move of the port buffers to their pins. Trial D added a region for
channel 1. Runs A and C were also timed by the sign-off command (``--only slack,clocks,electrical,sdc``)
and compared with their hand-off views (``make handoff-compare``). Runs A, B and C are commits
b54bb34, 1f957b6 without the port buffer setting, and 1f957b6. Trial D was not committed.

2 Reports
=========

Run A filled 51.65% of the L core after routing. Its routed cells took 5.5% more area than the
netlist after scan and tie cells, against the rule's 7%, so the rule sized the core from above as it
did for the released block. With 5.5% the rule picks 2730 x 1700 um (notch 1092 x 595 um), whose
core is 0.8% smaller. Run B on that outline filled 51.93%. It was made with the growth changed for
the whole rule, and its DEF was the same byte for byte when built again with the growth set for the
derivative alone, as committed.

The view comparison of run A failed at cmd_ready (clock to output, 25.6 ps short of flat timing at the
slow corner). The path report showed the port buffer of cmd_ready 1,100 um from its pin, so the pin
saw the whole wire::

     1    0.2675    0.8515    0.7126    3.6453 ^ output8554/X (sg13g2_buf_2)
                    0.8661    0.0938    3.7391 ^ cmd_ready (out)

The placer had left every port buffer next to the logic (rsp_data[0] had a slew of 1.08 ns at the
pin). Run C moves the 111 port buffers of the non-clock ports next to their pins before legalization,
and repairs the design again. Its largest output slew at a pin is 0.168 ns (rsp_data[12]). The view
comparison still fails at cmd_ready by 25.0 ps and now also at adc_rst_n (setup, 15.7 ps), so the
far buffer was not the cause of the view miss, which stays open.

Trial D put channel 1's 1,958 named cells into an inclusive region of 820 x 820 um over the south-east
corner. The placer spread them thinly over the whole region, moved the dsp clock controller toward
the middle, and the flow's own timing missed setup by 0.338 ns at the slow corner::

    Startpoint: u_dsp_reset_sync.u_release_sync.data_out$_DFF_PP0_
    Endpoint: u_capture.u_lock.parity_falling$_DFF_NP0_
                                     -0.34   slack (VIOLATED)

The region was dropped. Channel 1 stays unfenced, with its code interface along its memory's pin edge
and the rest of it in the middle of the east body.

3 Result
========

The figures of the four runs are listed in the following table. Flow figures come from the flow's
final report, sign-off figures from the sign-off command's slack check over all modes and corners.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - A
     - B
     - C
     - D
   * - outline (um)
     - 2720 x 1720
     - 2730 x 1700
     - 2730 x 1700
     - 2730 x 1700
   * - utilization after routing
     - 51.65%
     - 51.93%
     - 52.02%
     - 52.30%
   * - setup / hold, flow (ns)
     - +0.274 / +0.068
     - +0.268 / +0.068
     - +0.256 / +0.027
     - −0.338 / +0.078
   * - setup / hold, sign-off (ns)
     - +0.240 / +0.041
     - not run
     - +0.176 / +0.006
     - not run
   * - largest output slew at a pin (ns)
     - 1.08 (rsp_data[0])
     - not measured
     - 0.168
     - not measured
   * - views against flat timing
     - 25.6 ps (cmd_ready)
     - not run
     - 25.0 ps (cmd_ready)
     - not run
   * - router markers
     - 13
     - 13
     - 13
     - 13

The 13 router markers of every run are the west edges of the 13 ADC pins, which abut the notch edge,
as for the released block. Global routing of run C ended with no overflow. Its worst hold slack,
+0.006 ns at the fast corner, lies at an SRAM input (the capture unit's read address into the sample
buffer), where the released block keeps +0.032 ns.

4 Chains and hold margin
========================

The first whole sign-off of run C (clean clone of commit d654898, record derivative_signoff) failed
its crossings check::

    FAIL  crossings    8 of 9 items passed, 91 s
        fail synchroniser/u_capture.u_write.gray_pointer: u_capture.u_write.gray_pointer[0] reaches
        scan_out[0], which is no flip-flop

The clk_adc chain ended on the Gray pointer, the source of a crossing, so scan_out[0] read it beside
its synchronizer. The stitcher already kept synchronizer first stages off the chain ends, and now
keeps the crossings' sources off them too (commit 955e592). The released block's chains end on no
such flop, and its routed DEF stays the same byte for byte. Run E, stitched so, passed crossings but
missed hold at the fast corner by 0.002 ns into the spectrum buffer's write data, where the flow's
final report gave +0.043 ns. Run F sets the derivative's hold margin to 0.15 ns in place of 0.1
(commit 286347e), which added 751 hold buffers after the tree and 166 after global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - E
     - F
   * - chain 0 ends on
     - u_capture.u_write.write_address[8]
     - u_capture.u_write.write_address[8]
   * - setup / hold, flow (ns)
     - +0.153 / +0.043
     - +0.189 / +0.101
   * - setup / hold, sign-off (ns)
     - +0.076 / −0.002
     - +0.126 / +0.045
   * - crossings
     - pass
     - pass
   * - utilization after placement / routing
     - 51.09% / not read
     - 51.09% / 52.17%

Run F is the derivative's layout. Its views miss flat timing at cmd_ready by 28.7 ps at the slow
corner (record derivative_signoff).

5 Not checked
=============

Run B was not timed by the sign-off command, and trial D was not routed beyond the flow's own checks.
The cause of the view miss at cmd_ready and adc_rst_n was not found.
