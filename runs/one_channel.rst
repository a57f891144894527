.. ------------------------------------------------------------------
.. one_channel.rst: first placement with one channel
.. ------------------------------------------------------------------

=============
One channel
=============

1 Run
=====

The run placed the netlist of commit 7a5d735 with one canceller channel (NUM_CHANNELS = 1). Synthesis
gave 63,756 cells, 10,088 of them registers, and 1,725,346 um² with seven SRAMs. The outline was
derived as in the two-channel trial, still with one tie cell for each tied pin, and came out at
2710 x 1700 um with a notch of 1084 x 595 um. The flow was otherwise the one of the trial. The run
ended at detailed placement.

2 Reports
=========

The floorplan check and the placed timing reported these lines.

::

    PASS utilization: 49.6% of the L core (1188129 um2 cells, 728915 um2 macros, core 3866947 um2)
    FAIL macro u_excision.u_power_buffer.u_macro: MX at 50.4 892.08; its logic lies behind the north pin edge
    FAIL dsp clock controller: at 930 1436, 772 um from the clk_dsp sink centroid at 1565 996
    FAIL scan chain 1: 1427 clk_dsp flops, limit 1200

    u_fft.u_rotator3.data_3[3]$_DFF_P_/SCD (sg13g2_sdfrbpq_1) 2359.21 2377.22  -18.01 (VIOLATED)

3 Diagnosis
===========

The failing macro row was a fault of the check. It took the centroid of every cell on a macro's
nets, the clock and tie nets included, so all seven macros had their logic at the block's middle.
The power buffer's logic lies east of it, and that point fell below its north pin edge.

The dsp clock controller stayed in its fence below the north gap, 772 um from its sinks. The
centroid lies in the open body, so the controller can sit at it, and the wire from the clock pin
counts in the insertion delay.

The floorplan gave 9,016 tie cells, one for each tied pin, and global placement placed them all.
Repair then merged 6,311 of them, which left 2,697. The outline had counted 7,549 tied pins at one
cell each, and it had missed the SRAM bus pins, which synthesis ties through concatenations.

The whole-design WNS of -18 ns comes from paths from scan_in to the first scan input of each
chain. The constraints give scan_in a delay on clk_shift in the functional mode, and clk_shift has
no common period with clk_dsp or clk_adc. Paths within clk_dsp met with +0.08 ns.

4 Fix
=====

The check now leaves out nets of more than 32 pins when it places a macro's logic. The other
faults were taken up in the tie_sharing run. The scan_in paths are a matter of the constraints and
stand open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-channel trial
     - One channel
   * - cells after synthesis
     - 86,886
     - 63,756
   * - outline (um)
     - 3010 x 1900
     - 2710 x 1700
   * - utilization after placement
     - 49.4%
     - 49.6%
   * - tie cells after placement
     - 3,059
     - 2,697
   * - clk_dsp worst slack (ns)
     - +0.35
     - +0.08
   * - longest chain (flops)
     - 1,830
     - 1,427

5 Not checked
=============

The design was not routed, and hold was left to the clock tree.
