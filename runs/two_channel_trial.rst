.. ------------------------------------------------------------------
.. two_channel_trial.rst: first placement with two channels
.. ------------------------------------------------------------------

=====================
Two-channel trial
=====================

1 Run
=====

The trial placed the netlist of the top level with two canceller channels, as planned. Synthesis
gave 86,886 cells, 12,910 of them registers, and 2,130,933 um² with the eight SRAMs. The outline was
derived from that area with the scan growth, one tie cell for each tied pin and 7% for the clock
tree and repair, at 52% of the L-shaped core. This gave a bounding box of 3010 x 1900 um with a
notch of 1204 x 665 um, against the plan's first outline of about 2,400 x 1,500 um. The run ended at
detailed placement.

2 Reports
=========

The floorplan check reported these lines, among 157 that passed.

::

    PASS utilization: 49.4% of the L core (1568028 um2 cells, 808635 um2 macros, core 4815833 um2)
    FAIL dsp clock controller: at 929 1614, 921 um from the clk_dsp sink centroid at 1711 1127
    FAIL scan chain 1: 1830 clk_dsp flops, limit 1200
    FAIL scan chain 7: 1825 clk_dsp flops, limit 1200

3 Diagnosis
===========

The block holds about 2.6 times the plan's 33,000 cells, and each channel holds about 23,000 of
them. The outline, the chains and the clock tree all scale with it. 12,805 clk_dsp flops
need 11 chains of 1,200, and the design has seven. The dsp clock controller was fenced below the
north pin gap, while the sinks' centroid lies in the body, so the rule of about 100 um from the
centroid could not hold.

4 Outcome
=========

The top level was set to one channel after this trial, and the outline was derived again from the
new netlist (run one_channel). The figures of the trial are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two channels
   * - cells after synthesis
     - 86,886
   * - scan flops
     - 12,882
   * - outline (um)
     - 3010 x 1900
   * - utilization after placement
     - 49.4%
   * - clk_dsp worst slack (ns)
     - +0.35
   * - longest chain (flops)
     - 1,830

5 Not checked
=============

The scan ports had no delays in the constraints of that day, so their paths were not timed. The
design was not routed.
