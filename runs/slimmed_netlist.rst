.. ------------------------------------------------------------------
.. slimmed_netlist.rst: the slimmed netlist taken to GDS
.. ------------------------------------------------------------------

=================
Slimmed netlist
=================

1 Run
=====

The run took the netlist of commit 84dba67 (53,247 cells, 8,350 registers, one channel) through
placement, the clock tree, routing and the finish stages to GDS with ``make layout-final``. The
channel had been cut from 2,821 to 1,293 flip-flops and the FFT's five alignment registers were
removed, because the earlier netlist put 1,427 cells into each clk_dsp scan chain.

2 Reports
=========

The floorplan check, the flow's final report and the insertion and skew script gave these lines.

::

    PASS scan chain 1: 1178 clk_dsp flops, limit 1200
    PASS utilization: 50.6% of the L core (985125 um2 cells, 728915 um2 macros, core 3389894 um2)
    worst slack max 0.17
    func  slow clk_dsp  8270  1.633  1.833  1.881  0.248  PASS
    shift slow clk_shift 8339 1.427  1.694  1.763  0.337  PASS
    utilization 51.55% (cells and macros over the L-shaped core)

3 Result
========

The table compares the run with the placement of the previous netlist.

============================ ================= =================
Figure                       placement_repair  slimmed_netlist
============================ ================= =================
cells after synthesis        63,836            53,247
longest clk_dsp chain        1,427             1,178
setup slack, clk_dsp         +0.36 (placed)    +0.17 (routed)
utilization                  50.5% (placed)    51.6% (routed)
============================ ================= =================

Hold after the tree, DRC, LVS, IR drop and the sign-off timing of this database were not run; they
stand in the pending list.
