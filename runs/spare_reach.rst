.. ------------------------------------------------------------------
.. spare_reach.rst: spare flip-flops within 150 um of every register
.. ------------------------------------------------------------------

=============
Spare reach
=============

1 Runs
======

The runs placed and routed both blocks from the netlists of commit bbb60cb with the spare cell step
changed (flow/spare_cells.tcl, commit 603ac7a), each judged at placement first. The final layouts are
those of commit 00beebd, built with ``make syn layout-final LAYOUT_CORES=4`` (and
``DESIGN=agraffe_isu_2ch``) in build/ and build/agraffe_isu_2ch/. The figures are those of ``make
layout-spares`` on the final DEFs.

2 Cause
=======

In release 1.3 the farthest registers were output registers of the spectrum reorder unit in the
channel between its SRAM and the excision unit's SRAM. The rows there run from y = 805.1 to 824.0
um in agraffe_isu, five rows of 3.78 um, so neither the box of 32 x 20 um nor the one of 20 x 32 um
fits. In agraffe_isu
the added sites also stopped at the chain limit, because the grid's 54 full clusters and 17 added ones
already put 140 spare flip-flops on the clk_dsp chains.

::

    Spare cells: 17 sites added for far registers, farthest register 262 um from a site
    largest distance from a register to the nearest spare flop 231.6 um (u_spectrum_reorder.out_data\[17\]$_DFF_P_)

3 Fix
=====

The step now measures the reach to the spare flip-flops themselves and makes four changes.

* A box of four rows (48 x 15.1 um) is tried on the row edges of low channels.
* Of the free boxes that serve the farthest register, the one that serves the most other far
  registers is taken, where the nearest box was taken before.
* Grid sites whose registers other clusters reach as well are dropped afterwards. Clusters that are
  alone in serving the fewest registers go next, only while the chains cannot take the flip-flops.
* The clusters at added sites are small, one cell of each kind and one spare flip-flop.

Every box starts on a site and a row, and its spare flip-flops are fixed there (FIRM), because
legalization had moved them. The reach is 140 um, which leaves 10 um for detailed placement.

The figures of release 1.3 and of the final layouts of commit 00beebd are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - agraffe_isu 1.3
     - agraffe_isu
     - agraffe_isu_2ch 1.3
     - agraffe_isu_2ch
   * - clusters (small)
     - 71 (0)
     - 74 (24)
     - 98 (0)
     - 80 (31)
   * - spare flip-flops
     - 142
     - 124
     - 196
     - 129
   * - spare cells
     - 1,775
     - 1,682
     - 2,450
     - 1,783
   * - spare area (um2)
     - 24,992 (0.74%)
     - 23,174 (0.68%)
     - 34,495 (0.89%)
     - 24,447 (0.63%)
   * - largest distance (um)
     - 231.6
     - 142.3
     - 232.6
     - 142.1
   * - mean distance (um)
     - 73.0
     - 72.5
     - 64.8
     - 71.3
   * - longest clk_dsp chain
     - 1,200
     - 1,198
     - 1,393
     - 1,383

::

    Spare cells: 54 grid sites, 24 added for far registers, 4 dropped, 123 of 140 free clk_dsp chain places, farthest register 140 um from a spare flop
    Spare cells: 74 clusters at a 220 um pitch, 24 of them small, 1682 cells, 23174 um2, cluster 73 on clk_adc
    Spare cells: 63 grid sites, 31 added for far registers, 14 dropped, 127 of 246 free clk_dsp chain places, farthest register 140 um from a spare flop

4 Failed attempts
=================

Each attempt was judged on the placed DEF (3_place.def) with the spare report. They are listed in the
following table.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Block
     - Result
   * - Low boxes, nearest free box, redundant sites dropped, reach 145 um, full clusters
     - agraffe_isu
     - 151.9 um, 71 clusters at the limit
   * - As above, box that serves the most far registers
     - agraffe_isu
     - 145.5 um, 70 clusters
   * - The same
     - agraffe_isu_2ch
     - 185.6 um, two spare flip-flops moved 41 and 71 um by legalization in the channel
   * - Spare flip-flops fixed
     - agraffe_isu_2ch
     - 151.7 um, a register moved 9 um in detailed placement
   * - Reach 140 um, full clusters, pitch 200, 220, 260 and 300 um
     - agraffe_isu
     - 166.2, 145.0, 145.5 and 164.6 um, 76 to 80 clusters wanted for 71 places

5 Scan
======

The spare flip-flops stay on the chains. The scan shift simulation of the routed netlists (``make
checks-scan SCAN_NETLIST=.../6_final.v``, with ``DESIGN=agraffe_isu_2ch`` for the derivative) flushed
every chain.

::

    4920 shift cycles, 30899 bits compared in all chains
    5660 shift cycles, 35520 bits compared in all chains

6 Unchecked
===========

The power check, the equivalence proof and the sign-off checks other than slack, clocks and
electrical (record shift_hold) were not run on these layouts. The spare area fell in both blocks, and the number of clocked spare flip-flops with it, but
the power of the spares was not measured. The fixed spare flip-flops and the small clusters were seen
by placement, routing, those three checks and the scan shift simulation only.

7 Release 1.4
=============

The first integrated build of both blocks (8f8110f, reach 140 um) measured the farthest register at
144.8 um in agraffe_isu and 154.3 um in the derivative, where a register had moved 21 um after the
spare step (140 um at global placement). The reach is therefore 125 um from cf8020e. With the wider
placement of agraffe_isu (record derivative_placement, section 6) and that reach, the sites needed
154 spare flops on clk_dsp chains with room for 139, and the step dropped sites until a register lay
188 um from a spare flop (log of the spare step: ``139 of 139 free clk_dsp chain places, farthest
register 188 um``). From cf8020e, full clusters that serve the fewest registers take one spare
flop instead of two before any site is dropped. The release 1.4 layouts (make layout-spares on the
final DEFs):

=====================  ==========================  ===========  ========  ===========  ==========
Block                  Clusters                    Spare flops  Cells     Area (um2)   Farthest
=====================  ==========================  ===========  ========  ===========  ==========
agraffe_isu            104 (53 small, 15 single)   140          2,214     29,226       129.8 um
agraffe_isu_2ch        117 (56 small)              178          2,533     34,477       129.4 um
=====================  ==========================  ===========  ========  ===========  ==========

The longest chains are 1,200 and 1,391 cells, within the limits of 1,200 and 1,400.
