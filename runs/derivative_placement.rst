.. ------------------------------------------------------------------
.. derivative_placement.rst: logic over the whole east body
.. ------------------------------------------------------------------

=======================
Derivative placement
=======================

1 Runs
======

The netlist of agraffe_isu_2ch of release 1.3 (63,276 cells, the same synth.v byte for byte) was
placed four times on four threads (``make layout-place DESIGN=agraffe_isu_2ch LAYOUT_CORES=4``): once
unchanged as the base, and once for each of three attempts. Attempts 1 and 3 were routed
(``make layout-final``) and timed by the sign-off command (``signoff run signoff/agraffe_isu_2ch.toml
--only slack -j 4``), and the workload power of attempt 3 was read by its power check (``--only
power``). The base placement on four threads gave the placed DEF of release 1.3 byte for byte but
for its header line, so the routed figures of release 1.3 (record release_1_3) stand for it. Attempt
3 is commit b8f8487, attempt 1 is commit 1d13eb3, and attempt 2 was not committed. Placed again from
commit b8f8487, the derivative gave the placed DEF of attempt 3 byte for byte, and the released block
gave the same placed DEF as with the flow scripts of commit bbb60cb. The wire length is the router's
total in the log of stage 5_2_route, which is the figure wire_length_um of the sign-off command.

2 Cause
=======

``make layout-windows`` on the placed DEF of release 1.3 finds 62 of 815 windows of 200 um without a
logic cell, all in the east body between the two code memories (x 2160 to 2710 um, y 361 to 1361 um).
The spare cell grid still puts its clusters there, far from any register. The global placement log
shows why.

::

    Channel regions: channel 0, 1974 cells in 920 x 637 um
    Channel regions: channel 1, 1974 cells in 920 x 637 um
    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0019] Utilization:                    59.259 %
    [INFO GPL-0014] Region name: channel_0_region.
    [INFO GPL-0019] Utilization:                    15.075 %
    [INFO GPL-1004] Minimum Feasible Density        0.6156 (cell_area / free_area)

The placer handles a region apart and keeps every other cell out of it. The two channel regions
(x 1,800 um to the east edge, from each code memory to the middle between them) took 1.17 mm² of the
2.88 mm² of rows, but held only the channels' named cells, 87,500 um² each. The rest of each channel
has no hierarchical name after synthesis and was placed with the top level. In the regions the named
cells packed to the target density of 0.60 toward their fanin in the west, and logic fell from 40%
of the area at x = 1,800 um to 3% or less east of x = 2,300 um. The top level meanwhile filled the
remaining rows at 59% under the same target, above what the target allows. The code memories pull
little to the east: each has 187 two-pin nets, whose registers lie along its pin edge, and no net joins the
two memories but the gated clock.

The released block has no regions, and its window check passes, but the same target of 0.60 over
rows that its cells fill to 41% leaves holes. Its sparsest window, below its code memory, holds
7 logic cells (0.2% of the window). The placed DEF of the released block that main built from commit
c2be437 (HOLD in the RTL) during this work fails the check with 5 empty windows at the same place
(x 2260 to 2510 um, y 961 to 1261 um).

3 Attempts
==========

Attempt 1 dropped the regions and set the derivative's target density from the rows' fill (flow
setting PLACE_DENSITY_LB_ADDON = 0.1, which gives 0.488 over a lower bound of 0.420). Every window
held logic, and the routed wire fell by 10.8%, but sign-off setup fell to +0.210 ns on the frame lock
paths of the capture unit, which are bounded at 1.0 ns::

    0.2095 u_capture.u_write.pointer_parity$_DFFE_PP_ u_capture.u_lock.parity_falling$_DFF_NP0_
    0.2200 u_capture.u_write.gray_pointer[5]$_DFFE_PP_ u_capture.u_lock.u_pointer_sync.first_stage[5]$_DFF_PP0_

Clock to output and setup take 0.79 ns of the bound. The parity sampler stood 121 um from its source
(19 um in release 1.3), and the longer wire raised the load on the source to 19.7 fF, against 15.5 fF
at the worst lock path of release 1.3. Channel 1 lay in the middle and north of the body, up to
1.2 mm from its code memory, and hold at that memory's inputs fell to +0.037 ns at the fast corner.

Attempt 2 brought the regions back, each sized to its named cells at the target density (417 x
452 um against its memory's pin edge), and moved the lock samplers beside their sources. Each channel
then sat at its memory and every window held logic, but the placed wire length rose to 4,591,347 um
(4,047,727 um in release 1.3), 29% above attempt 1. The picture shows the cause: the regions held
the channels' named registers in the corners by the memories, while the logic that feeds them and
the channels' unnamed cells stayed in the middle of the body. It was not routed.

Attempt 3 is attempt 1 with the lock samplers beside their sources (flow setting
LOCK_SAMPLERS_AT_SOURCES, script flow/lock_samplers.tcl). The lock paths keep +0.288 ns or more, and
the least setup slack moved to a path of the FFT's third delay line::

    0.2413 u_fft.u_line3.g_file.pointer[3]$_DFF_PP0_ u_fft.u_line3.g_file.g_word[20].word[17]$_DFF_P_

The flow's own report reads no path of that layout below +0.292 ns, so repair, which works to a
margin of 0.1 ns, left the path alone, and sign-off extraction reads it at least 0.05 ns worse.

4 Result
========

The figures of release 1.3 and of the three attempts are listed in the following table.

==================================== ============ ============ ============ ============
Figure                               1.3          Attempt 1    Attempt 2    Attempt 3
==================================== ============ ============ ============ ============
channel regions (um)                 2 x 920x637  none         2 x 417x452  none
target density                       0.60         0.488        0.479        0.488
top-level utilization in placement   59.3%        41.2%        40.4%        41.2%
empty windows of 815                 62           0            0            0
sparsest window                      0.0%         27.5%        23.9%        27.6%
placed wire length (um)              4,047,727    3,566,849    4,591,347    3,566,779
worst slack placed, ideal (ns)       +0.31        +0.33        +0.36        +0.33
routed wire length (um)              4,518,138    4,029,760    not routed   4,029,588
setup / hold, flow (ns)              +0.249 /     +0.213 /     not routed   +0.292 /
                                     +0.081       +0.059                    +0.084
setup / hold, sign-off (ns)          +0.248 /     +0.210 /     not routed   +0.241 /
                                     +0.072       +0.037                    +0.068
router markers                       13           13           not routed   13
workload power, sign-off (mW)        87.46        not run      not routed   90.26
clock tree power, sign-off (mW)      19.12        not run      not routed   22.49
spare clusters, farthest register    98, 232.6    93, 233.9    not routed   93, 232.0
utilization routed                   55.13%       55.02%       not routed   55.01%
==================================== ============ ============ ============ ============

The placed wire length is the detailed placer's final HPWL, and the sparsest window gives the share
of the window that logic cells take. The 13 router markers are the ADC pin edges at the notch, as in
every release. The lock sampler move leaves hold in shift mode at +0.068 ns at the fast corner, on
the same lock paths.

Attempt 3 meets the window and wire length targets and misses the setup target by 7 ps. It is the
change of this record. The FFT path that limits it gained wire when the lower target density spread
the FFT into the south-east corner.

The spread also costs power. The workload power rose by 2.80 mW, of which 3.37 mW is the clock tree,
while logic and registers fell by 0.57 mW. The tree of clk_dsp has fewer buffers (2,228 against
2,738 clock buffers in all) but larger ones over longer wires, and their internal power rose from
8.09 to 10.69 mW. The gate copies made after global placement rose by 60 to 1,165, because the
registers of each gate lie farther apart. The derivative stays below its limit of 92.5 mW.

The own checks that read the layout pass on attempt 3: the floorplan and scan check (165 items,
chains of 79, 6 x 1,392 and 1,386 cells against 1,400), the routed shapes inside the L, and the clock
trees, whose clk_dsp insertion and skew at the slow corner are 2.32 and 0.33 ns (2.36 and 0.40 ns in
release 1.3). The spare report finds its farthest register 232.0 um from a spare flop, in the spectrum
reorder, as before.

5 Not checked
=============

IR drop, DRC, LVS and every sign-off check but slack and power were not run on attempts 1 and 3, and
neither were the view comparison, the simulations of the own checks and the utilization reports after
placement and the clock tree. The layout without regions at the target density of 0.60, and any target
between 0.488 and 0.60, were not tried, so it is not known how much of the fill and of the clock power
each of the two changes of attempt 1 brings. The released block was not laid out again with the lower
target density or the lock samplers, although its least setup slack (+0.248 ns) lies on the same lock
paths, because the derivative showed the clock power that the spread costs. The runs used the RTL of
release 1.3, not the RTL with HOLD of commit c2be437.

6 Integrated builds of release 1.4
==================================

Two integrated builds of both blocks followed on the main line, with HOLD in the RTL, the clock gate
clusters, the spare step and the shift mode in repair, on eight threads (``make syn layout-final``,
``make layout-windows``, ``make layout-spares`` and ``signoff run ... --only
slack,power,clocks,electrical``).

The first, at 8f8110f, kept the fixed target density of 0.60 in agraffe_isu. Its derivative held
logic in all 815 windows, but agraffe_isu left 5 of 652 windows empty, below its code memory, where
only spare cells stood, as in the picture of release 1.3. The second, from cf8020e on, sets the target
density 0.1 above the rows' lower bound in both blocks (0.479 in agraffe_isu). Both blocks then hold
logic in every window, and these are the release 1.4 layouts (record release_1_4):

============================  ===============  ===============  ===============  ===============
Figure                        agraffe_isu,     agraffe_isu,     agraffe_isu_2ch  agraffe_isu_2ch
                              8f8110f          cf8020e                           cf8020e
============================  ===============  ===============  ===============  ===============
empty windows                 5 of 652         0 of 652         0 of 815         0 of 815
routed wire (um)              not read         3,192,124        not read         3,938,747
setup slack (ns)              +0.082           +0.151           +0.174           +0.260
hold slack (ns)               +0.060           +0.066           +0.060           +0.071
workload power (mW)           76.79            78.38            83.03            82.72
clock-tree power (mW)         12.70            13.70            15.25            14.99
============================  ===============  ===============  ===============  ===============

The wider spread of agraffe_isu cost 1.0 mW of clock-tree power and gained 0.069 ns of setup; its
worst path at 8f8110f ran from the FFT's line 3 pointer to gated words of its register file. The
derivative's setup at cf8020e (+0.260 ns) is above release 1.3's +0.248 ns, and its wire 13% below
release 1.3's 4,518,138 um. Its first integrated build (+0.174 ns) had the capture lock's Gray
pointer paths, padded for shift hold, as its worst; the worst path of the cf8020e layout was not read.
