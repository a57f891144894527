.. ------------------------------------------------------------------
.. speed_grade_plan.rst: plan of the 135.168 MHz grade
.. ------------------------------------------------------------------

===========================================
Speed grade of 135.168 MHz: study and plan
===========================================

The speed grade runs agraffe_isu with clk_dsp at 135.168 MHz (7.398 ns) and
clk_adc at 67.584 MHz (14.796 ns), 1.1 times the base grade, in the pins,
outline, port budgets and cycle counts of the base grade. One layout is
closed at the speed grade and signed off by two configurations,
agraffe_isu (122.88 MHz) and agraffe_isu_135. The derivative stays at the
base grade and is built from the same RTL.

1 Worst paths of release 1.4
============================

The worst setup paths of the release 1.4 layouts were read from the
sign-off sessions of func at the slow corner (scripts/path_parts.tcl on the
sign-off folders of clean clones of d0774ad). The table splits each path
into the arrival at its first point, the data path's cell and wire delay and
the capture register's setup time.

.. table:: Worst setup paths of release 1.4, func, slow corner

   ===========  ======  ============================================================  =======  =======  =======  ======
   Block        Slack   Path                                                          Cells    Wires    Setup    Net
   ===========  ======  ============================================================  =======  =======  =======  ======
   agraffe_isu  +0.151  u_capture.u_write.pointer_parity to u_lock.parity_falling     0.123    0.006    0.346    299 um
   agraffe_isu  +0.265  spectrum buffer B_DOUT[25] to u_spectrum_reorder.out_data     0.389    0.015    0.450    382 um
   agraffe_isu  +0.354  u_fft.u_rotator2.twiddle_cos[15] to imag_high[23], 32 cells    6.693    0.034    0.350    169 um
   derivative   +0.260  u_capture.u_write.gray_pointer[8] to u_pointer_sync            0.000    0.001    0.346    52 um
   derivative   +0.320  channel 0 sine[2] to u_mixer.result_i[12], 33 cells            6.738    0.036    0.337    136 um
   ===========  ======  ============================================================  =======  =======  =======  ======

The worst path of agraffe_isu is one of the ten lock sampler paths, which
crossings.tcl bounds at 1.0 ns whatever the period. Its parity sampler stood
280 um from its source, and the fall from +0.248 ns in release 1.3 is this
placement. The derivative places its samplers beside their sources and
reaches +0.26 ns on the same bound. The next paths are SRAM reads and the
FFT rotators' and the mixers' multipliers, which are all cells (under 1% of
their delay is wire). A spectrum reorder read takes a 0.39 ns buffer because
its capture register stands 380 um from the SRAM.

2 Study at placement
====================

The RTL of release 1.4 was synthesized and placed at the speed grade, with
scan flops, clock gates, 5% derates and the base grade's uncertainty, and
taken through the clock tree (make layout-timing-classes on the placed and
the tree stages). Every setup endpoint below zero at the slow corner falls
into one class.

.. table:: Failing setup endpoints at 7.398 ns, slow corner

   ==============  ===================  ===================
   Class           After placement      After the tree
   ==============  ===================  ===================
   memory reads    96, worst -0.098     33, worst -0.116
   arithmetic      0                    0
   fanout          0                    0
   long wires      0                    0
   crossings       0                    0
   ports           0                    0
   ==============  ===================  ===================

Repair at placement meets the multipliers, which had 0.35 ns to spare at the
base grade. The failing reads are those of the capture sample buffer, the
spectrum buffer and the time buffer, each captured by a register at the
SRAM's pins with no logic in between.

The memory bound follows from the Liberty of the two-port 512x32 SRAM at the
slow corner. Its read data follow the clock by 6.56 to 6.67 ns over the
loads and clock slews of the layout, 6.89 to 7.00 ns with the 5% late
derate. The scan flop that captures them needs about 0.33 ns of setup, and
the uncertainty is 0.25 ns, so 7.47 to 7.58 ns are needed against 7.398 ns.
No placement closes this. The read port's clock must reach the SRAM 0.1 to
0.2 ns before the capture register's, and 0.25 ns of margin is aimed at for
routing.

3 Plan
======

RTL. No path of the study calls for an RTL change, so the RTL of release 1.4
stays, and the latency stays 2,055 cycles (2,061 in the derivative). An RTL
change is made only for a path that a routed or globally routed layout of
the grade shows failing, and each one names that path.

Floorplan. Pins, outline, macro positions and the power grid stay as in
release 1.4.

Clock tree. After the tree and before repair, the read clock pin of each
512-word SRAM (B_CLK of the two-port, CLK of the single-port one) is moved
up its tree, one buffer or two inverters at a time, while its worst read
path at the slow corner is below 0.25 ns and the level above still arrives
no more than 0.55 ns before the latest register of its clock
(flow/macro_clocks.tcl). This leaves 0.05 ns of the 0.6 ns skew limit to
routing. In the study it took the three failing reads to +0.14, +0.22 and
+0.27 ns, two tree levels each. The write ports keep their place in the
tree. Their paths had about 5 ns to spare, and hold into the SRAMs gains.

Placement. The lock samplers of agraffe_isu stand beside their sources, as
in the derivative.

Repair. The margins of release 1.4 stay (setup 0.1 ns, hold 0.15 ns).

Fill. The grounded fill cost 102.8 ps of setup in the derivative. Its worst
filled path lost 245 ps on its own, 239 ps spread over 30 data nets and a
clock latency rise of about 0.2 ns at both ends. The fill is kept away from
the wires of the clock nets and of the nets on near-critical paths, and the
timing with grounded fill becomes an own check that fails on any negative
slack.

4 Risks and next attempts
=========================

Workload power at the speed grade may be at most 86.2 mW, 1.1 times release
1.4's 78.38 mW, so the larger cells that repair picks at 7.398 ns must be
paid for elsewhere. The base grade on the same layout may use up to
81.34 mW.

Setup at global routing has read about 0.6 ns worse than after the tree,
and the multipliers then carry the risk. If they fail after routing, the
next attempts are, in this order: a tighter setup margin in repair on those
paths alone, the multipliers' capture registers placed beside their last
stage, and a pipeline register in the rotator or mixer multiplier, taken
back in the time reorder's read offset so that the latency stays.
