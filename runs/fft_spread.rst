.. ------------------------------------------------------------------
.. fft_spread.rst: FFT stage placement of release 1.4
.. ------------------------------------------------------------------

=====================================
FFT stage spread, agraffe_isu 1.4
=====================================

Scope
=====

All figures come from release 1.4 of agraffe_isu, final DEF
build/flow/final.def of a clean clone of d0774ad (md5 d8a849f30923ef084b50c3099a6be8b8), and from the
sign-off timing session func, slow_1p08V_125C, of the same release. Coordinates are in um.

Only registers, macros and their tie cells keep hierarchical names in the layout. The unnamed logic
and the repair buffers have flat names. Each unnamed logic cell is therefore given the group of the
nearest named register or macro it feeds, found by a backward search that ignores clock, reset and
scan pins. Buffers and delay cells are not counted in any group, and the nets joined through them
are treated as one net. Tie cells are left out.

Groups
======

The groups are the name prefixes below, listed in data-flow order from ``rtl/fft.sv``. A stage
shares its step with its delay line, and the delay memories belong to the step of their line. The
RTL has no separate butterfly or twiddle table instances in the layout. They are flattened into
``u_stage<N>`` and ``u_rotator<N>``.

============== ===================================== ======
Group          Prefix                                Step
============== ===================================== ======
window         u_window.                             0
excision       u_excision.                           0
fft_select     u_fft.select_*, u_fft.position_break  1
fft_input      u_fft.input_*                         1
stage<N>       u_fft.u_stage<N>.                     N+1
line<N>        u_fft.u_line<N>.                      N+1
delay128       u_fft.u_delay128.                     2
delay64        u_fft.u_delay64.                      3
rotator1..3    u_fft.u_rotator<N>.                   4, 7, 10
fft_output     u_fft.output_*                        13
reorder units  u_spectrum_reorder., u_time_reorder.  14
============== ===================================== ======

Placement of the stages
=======================

The following table gives the cells of each group, the registers among them, the centroid of the
cell centres and the bounding box of the cells. The memory rows give the middle of the macro's
signal pins as centroid.

================ ==== ===== ====== ============ =========================
Group            Step Cells  Regs  Centroid     Box x0,y0 - x1,y1
================ ==== ===== ====== ============ =========================
fft_select       1     170     43  667, 1063    294,745 - 854,1247
fft_input        1     102     42  483, 1184    329,790 - 862,1259
stage1           2     320     44  635, 1232    355,1077 - 864,1312
line1            2     577    200  570, 1285    12,854 - 1480,1523
delay128         2      35      1  443, 1501    50,1251 - 835,1565
stage2           3     326     44  709, 1170    577,809 - 934,1247
line2            3     663    200  623, 1245    45,1145 - 863,1349
delay64          3       6      1  443, 1376    50,1274 - 835,1440
rotator1         4    5410    379  1099, 843    786,567 - 2145,1119
stage3           5    1297     44  2294, 1001   1992,616 - 2499,1308
line3            5    1702   1138  2303, 1028   2083,790 - 2548,1323
stage4           6     794     44  2268, 641    2002,518 - 2485,756
line4            6    1075    568  2288, 644    2132,491 - 2536,794
rotator2         7    5443    379  2370, 313    2001,49 - 2550,605
stage5           8     508     44  2168, 136    1986,42 - 2315,548
line5            8     651    283  2196, 109    2040,15 - 2385,234
stage6           9     460     44  1932, 160    1792,53 - 2040,548
line6            9     537    138  1932, 118    1789,19 - 2033,215
rotator3         10   5418    379  1784, 374    1297,125 - 2062,639
stage7           11    372     44  1367, 463    1271,370 - 1574,662
line7            11    371     69  1357, 419    1247,344 - 1467,480
stage8           12    353     44  1346, 588    1269,507 - 1426,699
line8            12    414     32  1344, 567    1267,488 - 1439,639
fft_output       13    105     42  1302, 674    1216,631 - 1421,737
================ ==== ===== ====== ============ =========================

The four clusters are steps 1 to 3 beside the delay memories in the north-west, steps 5 and 6 on
the east edge, steps 7 to 9 in the south-east corner and steps 11 to 13 south of the middle.
Within and between the three eastern clusters the placement follows the data flow as one loop,
east, then south, then back west. It does not follow it in two places. Rotator 1 is stretched over
1.36 mm from x 786 to x 2145 to bridge the 1.6 mm jump from stage 2 to stage 3, and the output
at 1302, 674 is 0.8 mm from the spectrum reorder logic at 670, 876 and 0.5 mm from the time
reorder at 1343, 1169. The input side also comes from afar, since the window sits at 1103, 532.

Wire between the groups
=======================

The table below gives, for each step of the data flow, the nets from one group to the next, the
sum and the largest of their half perimeters, the routed length of the same nets and the distance
between the two centroids. A net that reaches a stage and its delay line appears in both rows.

============================== ==== ======= ======= ======= ========
Pair                           Nets HPWL    Largest Routed  Centroid
============================== ==== ======= ======= ======= ========
window -> fft_select             41   18443     977   18362      967
excision -> fft_select           41    2609     437    2677       22
fft_select -> fft_input          42    3564     438    3665      303
fft_input -> stage1              41    6119     538    6441      199
line1 -> delay128                72   30091     948   43731      344
delay128 -> line1                68   17263     729   40856      344
stage1 -> stage2                 39    9934     665   10771      136
line2 -> delay64                 72   21197     629   22206      312
delay64 -> line2                 65    5934     518    5671      312
stage2 -> rotator1               42    9922     917    9753      717
rotator1 -> stage3               42   21936     854   22724     1353
stage3 -> stage4                 34    7796     392    8502      386
stage4 -> rotator2               42    6315     383    6349      430
rotator2 -> stage5               39    6422     668    6873      379
stage5 -> stage6                 41    9685     433   10406      260
stage6 -> rotator3               42    3078     192    3134      362
rotator3 -> stage7               38    5078     479    5351      506
stage7 -> stage8                 33    4409     284    4756      146
stage8 -> fft_output             42    3107     167    3268      130
fft_output -> spectrum_reorder   42   13237     772   13604      834
fft_output -> time_reorder       42   13237     772   13604      536
============================== ==== ======= ======= ======= ========

Counted once a net, the totals are as follows. The shares are of the block's routed signal wire,
3.19 m summed over the DEF's routed segments, and of its half perimeter total of 2.62 m.

============================== ====== ======= ======= ====== ======== =======
Nets                            Count    HPWL  Routed  Share Centroid    Line
============================== ====== ======= ======= ====== ======== =======
between steps of the FFT          515  103418  109246  3.4 %   225100  122180
stage and its own delay line     3115  171651  190009  6.0 %   148608  171651
stage and delay memory            279   77746  120806  3.8 %    92285   27827
FFT and neighbour units           126   36980   37484  1.2 %    91306   33234
all of these                     4035  389796  457545 14.3 %   557299  354893
============================== ====== ======= ======= ====== ======== =======

The column Centroid sums, over the nets, the half perimeter of the centroids of the groups a net
touches. The column Line does the same for a placement in data-flow order along one line, with
each step a square of its logic area at 70 % density and the steps end to end. There a memory sits
against its delay line's step at half a step's width, the input units before step 1 and the
reorder units after step 13. Nets within one step keep their measured length. The line is 3.3 mm
long and may be folded, as only the distances along it count.

By the centroid measure the line saves 0.10 m between the steps and 0.06 m at the memories, about
0.2 m in all. The measured lengths tell a smaller story. The nets between the steps are already
103 mm long, less than the line model's 122 mm, because the placer put each output register at the
edge of its cluster next to the following stage. The stretch is inside rotator 1 instead. The real
saving is at the delay memories, 78 mm of half perimeter and 121 mm routed against 28 mm, and on the
input side. A line placement would save about 50 to 90 mm of routed wire, 2 to 3 % of the block.

Timing between the groups
=========================

The worst setup path of each pair was taken from the session, with scan shift ends left out. The
table gives its slack at 8.138 ns and at 7.398 ns, the clock latencies at launch and capture, and
the data path split into clock to output, logic cells, buffers and wire. The butterfly of stage N
lies between the output register of the previous group and the output register of stage N, so the
crossing paths are the stages' own logic and the paths within one group only hold its control.

======================== ====== ====== ====== ======= ====== ====== ====== ======
Pair                     Slack  7.398  Launch Capture ClkQ   Logic  Buffer Wire
======================== ====== ====== ====== ======= ====== ====== ====== ======
fft_input -> stage1      1.904  1.164  2.352  2.119   0.646  4.860  0.000  0.028
line1 -> stage1          1.963  1.223  2.318  2.077   0.444  4.991  0.000  0.017
delay128 -> line1        1.275  0.535  2.136  2.089   5.475  0.000  0.638  0.047
delay64 -> line2         2.136  1.396  2.168  2.091   5.469  0.000  0.000  0.001
line1 -> delay128        4.632  3.892  2.367  1.932   0.362  0.969  1.191  0.042
stage1 -> stage2         1.104  0.364  2.361  2.147   0.400  5.405  0.500  0.018
line2 -> stage2          1.643  0.903  2.364  2.147   0.385  5.376  0.000  0.020
stage2 -> rotator1       4.414  3.674  2.351  2.125   0.360  2.076  0.637  0.012
rotator1 -> rotator1     0.538  -0.203 2.366  2.106   0.401  5.044  1.393  0.028
rotator1 -> stage3       2.363  1.623  2.384  2.120   0.723  3.814  0.418  0.036
line3 -> stage3          1.024  0.284  2.379  2.120   0.387  5.296  0.641  0.050
stage3 -> stage4         1.727  0.987  2.345  2.131   0.459  4.959  0.333  0.031
stage4 -> rotator2       5.711  4.971  2.369  2.119   0.502  1.179  0.000  0.009
rotator2 -> rotator2     0.354  -0.386 2.347  2.131   0.432  5.789  0.904  0.034
rotator2 -> stage5       1.915  1.175  2.379  2.132   0.540  4.924  0.000  0.028
stage5 -> stage6         1.402  0.662  2.341  2.092   0.489  4.950  0.569  0.021
stage6 -> rotator3       6.468  5.728  2.354  2.120   0.494  0.518  0.000  0.005
rotator3 -> rotator3     0.428  -0.312 2.289  2.079   0.562  5.332  1.077  0.033
rotator3 -> stage7       1.789  1.049  2.341  2.124   0.469  5.211  0.000  0.025
stage7 -> stage8         1.254  0.514  2.313  2.107   0.408  5.760  0.000  0.018
stage7 -> line8          0.955  0.215  2.313  2.134   0.408  5.819  0.392  0.021
stage8 -> fft_output     4.058  3.318  2.343  2.129   0.511  2.880  0.000  0.011
fft_output -> spectrum   4.775  4.035  2.353  2.116   0.789  1.641  0.000  0.056
======================== ====== ====== ====== ======= ====== ====== ====== ======

No path that crosses from one step to the next is critical at 8.138 ns. The worst are stage 7 to
the delay line of stage 8 at 0.955 ns, line 3 to stage 3 at 1.024 ns and stage 1 to stage 2 at
1.104 ns. At 7.398 ns all of them keep a positive slack, the smallest being 0.215 ns. What fails at
7.398 ns lies inside the rotators, rotator 2 at -0.386 ns, rotator 3 at -0.312 ns and rotator 1 at
-0.203 ns, besides the spectrum memory read, 0.265 ns now and -0.475 ns then. The slack at
7.398 ns is the slack at 8.138 ns less 0.74 ns, as the period enters only at the capture edge.

Wire delay is below 0.08 ns on every one of these paths. The distance shows up as buffers instead,
up to 1.4 ns in rotator 1 and 0.64 ns on the delay128 read, where one sg13g2_buf_1 carries the read
data. The capture clock arrives 0.2 to 0.3 ns earlier than the launch clock on every pair, and the
pessimism removal gives back 0.1 to 0.2 ns of that.

Commands
========

::

  TIMING_DIR=build/signoff/agraffe_isu/timing/func/slow_1p08V_125C \
  OUT_DIR=build/fft_spread \
    openroad -threads 4 -no_init -exit scripts/unit_spread_timing.tcl
  python3 scripts/unit_spread.py --out build/fft_spread

The tables are ``stage_cells.tsv``, ``group_nets.tsv``, ``wire_totals.tsv``, ``line_model.tsv``,
``macros.tsv``, ``timing_pairs.tsv``, ``timing_split.tsv`` and the full paths in
``timing_paths.rpt``.

Not measured
============

The groups hold the unnamed logic by a rule, not by the netlist's hierarchy, so the cell counts
and centroids of the stages are estimates. The line model was not placed or routed, and it ignores
the fixed macros and the other units in the way. Buffer removal in a line placement, and so its
gain in slack, was not estimated. Only the slow corner of the functional mode was timed, hold was
not looked at, and the 7.398 ns figures shift the slack and do not rerun the timer with the new
period.
