.. ------------------------------------------------------------------
.. placement_repair.rst: setup repair ahead of legalization
.. ------------------------------------------------------------------

==================
Placement repair
==================

1 Run
=====

The placement stage now runs a setup repair after the slew and load repair and before detailed
placement, with ideal clocks. It was first run on the placement of tie_sharing (commit 7a5d735), and
then on the netlist of commit 15b4aa0, which carries a change of the clock controller (63,836
cells, 10,088 registers, 1,727,272 um² with the SRAMs). The second netlist keeps the outline of
2720 x 1660 um. The run ended at detailed placement, and it is the current layout.

2 Reports
=========

On the tie_sharing placement the repair found 21 failing endpoints, removed 1,625 buffers and
inserted 1,188. The placed timing then reported this line.

::

    clk_dsp period_min = 7.56 fmax = 132.35

On the netlist of 15b4aa0 the repair found 8 failing endpoints, all of them on paths from scan_in, and the
placed design reported these lines.

::

    u_fft.u_rotator3.data_2[2]$_DFF_P_/SCD (sg13g2_sdfrbpq_1) 2359.40 2376.98  -17.59 (VIOLATED)
    clk_dsp worst slack 0.357 tns 0.00 failing endpoints 0
    clk_adc worst slack 8.780 tns 0.00 failing endpoints 0
    u_spectrum_reorder.out_data[14]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.54    7.19    0.36 (MET)
    PASS utilization: 50.5% of the L core (1183598 um2 cells, 728915 um2 macros, core 3784973 um2)
    PASS dsp clock controller: at 1586 932, 13 um from the centroid of 9987 clk_dsp sinks at 1598 932

3 Diagnosis
===========

Of the 21 failing endpoints on the tie_sharing placement, 13 were functional paths, most of them on
the excision's power path, and the repair met all of them. The remaining 8 are the paths from scan_in to the
first register of each chain, which no repair can meet (section 3 of one_channel). The repair
spends part of its effort on them. On the netlist of 15b4aa0 the functional paths met before the
repair, and the worst clk_dsp path is now the spectrum SRAM's read into its data register, as the
plan expects for the 512x32 macros.

4 Outcome
=========

The repair stays in the placement stage. It takes about 6 s at 4 threads and takes 0.2% of the cell
area off, as it also sizes cells down where paths have slack. It also put 13 hold buffers on SRAM
inputs, which leaves the worst hold slack unchanged. The figures before and after are
listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - tie_sharing
     - placement_repair
   * - netlist
     - 7a5d735
     - 15b4aa0
   * - clk_dsp worst slack (ns)
     - -1.12
     - +0.36
   * - clk_dsp TNS (ns)
     - -6.96
     - 0.00
   * - worst hold at the SRAM inputs (ns)
     - -0.68
     - -0.68
   * - utilization after placement
     - 50.7%
     - 50.5%
   * - density of the west arm, south arm and body
     - 40.9%, 34.5%, 45.2%
     - 40.4%, 34.5%, 45.1%
   * - tie cells after placement
     - 2,480
     - 2,480
   * - longest chain (flops)
     - 1,427
     - 1,427

5 Not checked
=============

The design was not routed, so there is no routing overflow or DRC count yet. Hold is left to the
clock tree. The seven clk_dsp chains hold 1,421 to 1,427 flops each, over the limit of 1,200, so
the floorplan check fails on them until the RTL holds at most 8,400 clk_dsp flops.
