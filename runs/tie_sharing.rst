.. ------------------------------------------------------------------
.. tie_sharing.rst: shared tie cells and the controller at its sinks
.. ------------------------------------------------------------------

=============
Tie sharing
=============

1 Run
=====

The run placed the same netlist as one_channel (commit 7a5d735, 63,756 cells) with three changes
made after global placement. Tie cells are shared by up to eight nearby pins, the dsp clock
controller is fenced at the centroid of its sinks, and the outline counts the tie cells that the
flow now leaves. It was made in three steps, each restarted from the stage that it changed.

2 Reports
=========

The first step shared every tied pin, those of the SRAMs included, on the outline of 2670 x 1680 um.
Repair then added 1,389 tie cells, which left 2,512 after placement.

::

    Tie share: 7846 pins of sg13g2_tiehi on 981 ties, 7846 before
    Tie share: 1162 pins of sg13g2_tielo on 146 ties, 1162 before

The last step, with SRAM pins on ties of their own and the outline of 2720 x 1660 um, reported these
lines.

::

    Tie share: 7419 pins of sg13g2_tiehi on 928 ties, 7419 before, 427 SRAM pins on ties of their own
    Tie share: 48 pins of sg13g2_tielo on 6 ties, 48 before, 1114 SRAM pins on ties of their own
    PASS utilization: 50.7% of the L core (1188307 um2 cells, 728915 um2 macros, core 3784973 um2)
    PASS dsp clock controller: at 1609 943, 1 um from the centroid of 9987 clk_dsp sinks at 1608 944
    u_excision.high_q[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.52    8.65   -1.12 (VIOLATED)

3 Diagnosis
===========

Repair gives every tied SRAM input a tie cell of its own, so 1,541 of the 9,016 tied pins cannot
share. The other 7,475 fit on 934 ties. The outline now counts both kinds, and its search takes
the smallest outline on the 10 um and 20 um steps within 3% of the aspect ratio, where it took the
first width before. Together these brought the expected final utilization from 51.3% to 51.9%.

The controller moved about 770 um, from below the north gap to the body, and the check's rule of
100 um from the centroid now holds. The clock pin stays in the north gap, so its wire to the
controller counts in the insertion delay.

The new placement missed clk_dsp by 1.12 ns on the excision's power path. The read-data register of
the spectrum reorder sits in the corridor west of its strip (x = 26 um), and its output runs about
1 mm through two minimum-size cells to the excision's multiplier (1.10 ns of slew). Repair fixes
only slew and load limits, which these nets kept, so no buffer was added. The one_channel placement
had met the same kind of path (u_excision.high_i[22]) with +0.18 ns, so the margin rests on where
the placer happens to put the excision.

4 Fix
=====

The tie step excludes SRAM pins, and the outline takes the figures from the netlist. The timing
miss was met by a setup repair ahead of legalization (run placement_repair). The figures before and
after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - one_channel
     - tie_sharing
   * - outline (um)
     - 2710 x 1700
     - 2720 x 1660
   * - tie cells at the floorplan
     - 9,016
     - 9,016
   * - tie cells after placement
     - 2,697
     - 2,480
   * - utilization after placement
     - 49.6%
     - 50.7%
   * - controller to sink centroid (um)
     - 772
     - 1
   * - clk_dsp worst slack (ns)
     - +0.08
     - -1.12
   * - longest chain (flops)
     - 1,427
     - 1,427

5 Not checked
=============

Global placement still sees 9,016 tie cells (65,000 um²), because the sharing needs locations. The
insertion delay with the longer clock wire is not known until the clock tree is built.
