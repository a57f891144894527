.. ------------------------------------------------------------------
.. speed_grade.rst: closing agraffe_isu at 135.168 MHz
.. ------------------------------------------------------------------

====================================
Closing agraffe_isu at 135.168 MHz
====================================

agraffe_isu is synthesized and laid out at the speed grade (clk_dsp 7.398 ns,
clk_adc 14.796 ns) from the RTL of release 1.4, which no path called to
change. The study and the plan are in record speed_grade_plan. Three layout
runs were made. Each one was judged after the tree and at global routing,
then by the sign-off command's slack, clocks, electrical and power checks of
both configurations on the routed layout
(``signoff run signoff/agraffe_isu_135.toml --only slack,clocks,electrical,power``
and the same for agraffe_isu).

1 Runs
======

The following table gives each run's setting of the read clocks and its
results. Setup and hold are the worst of every mode at the slow, typical
and fast corners. Skew is that of the clock tree check (make
layout-clock-tree) over every sink, SRAMs included.

.. table:: Layout runs at the speed grade

   ===  ==========================================  ========  ========  ======  ========  ========  =====
   Run  Read clocks                                 Setup     Setup     Hold    Power     Power     Skew
                                                    7.398 ns  8.138 ns          7.398 ns  8.138 ns
   ===  ==========================================  ========  ========  ======  ========  ========  =====
   A    whole tree levels, 0.50 ns from the latest  +0.020    +0.162    +0.083  85.34 mW  77.58 mW  0.474
   B    whole tree levels, 0.55 ns from the latest  as A      as A      as A    as A      as A      as A
   C    a level past the bound padded back to it    +0.076    +0.163    +0.083  85.44 mW  77.67 mW  0.470
   ===  ==========================================  ========  ========  ======  ========  ========  =====

Run A met the grade at the first attempt. Its worst paths were the reads of
the time buffer (B_DOUT to u_time_reorder.out_data, +0.020 ns), with no
cell and under 1 ps of wire between SRAM and register, since the read
registers now stand beside their SRAMs. Each read clock had moved one tree
level, because the next level would have arrived more than 0.50 ns before
the latest sink of clk_dsp.

The latest sink at the tree's placement estimate (2.81 ns at the slow
corner) lay 0.3 ns later than extraction gave it on the routed layout
(2.50 ns), so the bound was widened to 0.55 ns for run B. Its tree came out
identical to A's, because a whole level of the tree is 0.15 to 0.3 ns and
the next one still passed the bound. Run B was stopped before routing.

Run C keeps a level that overshoots the bound and pads the pin back within
it with sg13g2_buf_2 delay cells, where the read gains by it. The sample
buffer and the time buffer moved a second level with one delay cell each,
and the worst read rose from +0.020 to +0.076 ns. The spectrum buffer's next
level gave no gain after padding and stayed where run A had put it.

.. table:: Read clocks of run C (report 4_macro_clocks, placement estimate)

   ============================================  ======  ======  ======  ========  ========  ===========
   SRAM                                          Pin     Read    Read    Arrival   Arrival   Latest sink
                                                         before  after   before    after
   ============================================  ======  ======  ======  ========  ========  ===========
   g_channel[0].u_channel.u_code_buffer          A_CLK   +0.199  +0.310  2.505     2.383     2.781
   u_capture.u_sample_buffer                     B_CLK   -0.043  +0.194  2.570     2.309     2.798
   u_spectrum_reorder.u_spectrum_buffer          B_CLK   -0.095  +0.073  2.533     2.360     2.810
   u_time_reorder.u_time_buffer                  B_CLK   -0.074  +0.141  2.536     2.300     2.810
   ============================================  ======  ======  ======  ========  ========  ===========

2 Clock trees of run C
======================

The read clocks taken early are a recorded decision. The earliest sink of
clk_dsp is now the code buffer's clock (2.034 ns at the slow corner against
a mean of 2.411 ns), and the skew over every sink stays within the 0.6 ns
limit in every mode. The following table gives the clock tree check of the
final layout.

.. table:: Clock tree check of run C, final layout (insertion limit 2.7 ns, skew limit 0.6 ns)

   =======  ======  =========  ========  =======  =======  =======
   Mode     Corner  Clock      First     Mean     Last     Skew
   =======  ======  =========  ========  =======  =======  =======
   func     slow    clk_dsp    2.034     2.411    2.501    0.466
   func     fast    clk_dsp    0.887     1.040    1.076    0.189
   func     slow    clk_adc    1.057     1.204    1.228    0.171
   shift    slow    clk_shift  1.879     2.255    2.349    0.470
   shift    fast    clk_shift  0.822     0.974    1.011    0.189
   capture  slow    clk_dsp    2.034     2.411    2.501    0.466
   =======  ======  =========  ========  =======  =======  =======

In shift the adc tree's input is still delayed against the dsp tree for the
crossing paths, bounded by the shift skew with the SRAM pins counted. Least
hold in shift at the fast corner is +0.094 ns in the release runs (+0.127 ns
in release 1.4), above the +0.050 ns limit.

3 Power
=======

The speed grade's workload power on run C is 85.44 mW against the aim of
86.2 mW (1.1 times release 1.4's 78.38 mW), so energy per sample is 0.9%
below release 1.4's. Clock-tree power is 14.18 mW at the grade and
12.89 mW at the base grade. At the base grade the same layout uses 77.67 mW, below
release 1.3's 81.34 mW and release 1.4's 78.38 mW. The difference to
release 1.4 was not broken down by unit.

4 Not done
==========

No RTL change was made, so the pipeline and its latency are those of
release 1.4. The multipliers of the FFT rotators and the canceller mixers
met the grade by repair at placement. Reading the capture registers'
setup with a non-scan flop, and a tree built to a lower latest sink, were
not tried.
