.. ------------------------------------------------------------------
.. fill_density.rst: density fill of both blocks on the release 1.3 layouts
.. ------------------------------------------------------------------

==============
Density fill
==============

1 Cause
=======

No configuration set the kit's density rules, and the layouts had no fill. A scratch run after the
release runs of 137c5c3 found every minimum density broken on agraffe_isu (record eco_configurations).
That run measured over the bounding box, since the GDS carried no prBoundary, so the empty notch
counted as 14% of the die.

2 Method
========

The fill stage (flow/fill_shapes.py, target 7_fill.gds of ``make layout-final``) reads the final GDS
and adds fill on datatype 22 in the top cell on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, in
tiles of 200 um on the given number of processes. It writes the L as prBoundary (189/0), so that the
density deck measures the block. Fill takes the room that keeps its space from all drawn shapes,
less a grid of cuts, and drops pieces that break the least width or the fill space. The settings and
their reasons are in the specification, section Density fill. TopMetal2 stays empty. The DEF is not
changed, so routing, grid, IR and the extraction of sign-off read the routed database as before.

The stage ran on copies of the routed release 1.3 databases of both blocks (copied from the main
build, 6_final.gds md5 4aed48a48c4a33d92cf8b267f80965e2 for agraffe_isu), at commit 32e6856 but for
the place of one comment::

    make $PWD/build/flow/results/ihp-sg13g2/agraffe_isu/base/7_fill.gds LAYOUT_CORES=3
    make $PWD/build/agraffe_isu_2ch/flow/results/ihp-sg13g2/agraffe_isu_2ch/base/7_fill.gds \
         DESIGN=agraffe_isu_2ch LAYOUT_CORES=2

The filled GDS was then copied to final.gds beside the unchanged final.def, as layout-final does.

================ ========= ============ ============ =================
Block            Processes Run time     GDS before   GDS after
================ ========= ============ ============ =================
agraffe_isu      3         722 s        81.4 MB      117.2 MB
agraffe_isu_2ch  2         1522 s       101.1 MB     139.6 MB
================ ========= ============ ============ =================

Two earlier attempts on agraffe_isu are not kept. Fill cells on a fixed raster (fill_region) took 17
minutes and reached only 22% to 27% of Metal2 to Metal5, because a raster box seldom fits between
routed wires. Its GatPoly bands also met the cut grid and were lost, so the first run of the present
method placed no GatPoly fill.

3 Densities
===========

The densities of agraffe_isu over its L are given in the following table, before fill (measured by
the first run of the stage) and after fill (the stage's report, 7_fill.rpt). The kit's deck in the
sign-off run below printed the same whole-die figures within 0.01 points::

    Activ      Density % = 36.24%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 23.38%  [Min = 15.00%]
    Metal1     Density % = 45.59%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 42.39%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 43.47%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 42.55%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 52.68%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 43.61%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

=========== ========= ============= ========= ============= ============= =========
Layer       Before,   Before, least After,    After, least  After, most   Pieces
            whole L   window        whole L   window        window
=========== ========= ============= ========= ============= ============= =========
Activ       33.20%    29.56%        36.23%    34.68%        39.67%        9,842
GatPoly     22.76%    16.78%        23.38%    17.66%        26.63%        4,625
Metal1      25.82%    23.76%        45.58%    42.92%        48.60%        80,347
Metal2      13.22%    6.18%         42.39%    36.00%        45.32%        92,884
Metal3      15.21%    7.10%         43.47%    35.19%        48.64%        83,327
Metal4      14.21%    5.48%         42.55%    32.50%        49.91%        91,521
Metal5      11.17%    3.47%         52.68%    46.59%        59.78%        125,910
TopMetal1   9.88%     9.62%         43.61%    43.38%        44.32%        14,842
=========== ========= ============= ========= ============= ============= =========

The stage's windows are clipped to the L. The derivative's after fill are given in the following
table (7_fill.rpt of agraffe_isu_2ch).

=========== ========= ============= ============= =========
Layer       Whole L   Least window  Most window   Pieces
=========== ========= ============= ============= =========
Activ       36.28%    30.12%        39.96%        11,214
GatPoly     23.37%    18.13%        33.71%        4,935
Metal1      45.07%    39.77%        54.50%        89,906
Metal2      41.16%    26.50%        68.87%        103,079
Metal3      42.10%    26.13%        68.17%        88,894
Metal4      40.45%    22.74%        61.04%        92,495
Metal5      50.39%    39.28%        63.01%        135,332
TopMetal1   43.85%    43.22%        44.09%        17,144
=========== ========= ============= ============= =========

4 DRC
=====

``signoff run signoff/agraffe_isu.toml --only drc -j 3 --out build/signoff/density`` (sign-off
command 1.6d, commit ea03e5d with the filled build/flow/final.gds) ran the main and extra rules and
the density deck on the filled GDS. Every one of the kit's other rules passed, the fill rules of the
main and extra decks (AFil, GFil, MnFil, TM1Fil and the off-grid rules) included, and the GDS was
found to be the database's. Only density items failed::

    FAIL  drc          3 of 10 items passed, 2442 s
          fail rule/AFil.g2: 2 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 ...
                at (400.00, 400.00) in agraffe_isu, (800.00, 400.00) in agraffe_isu
          fail rule/M1Fil.h to rule/M4Fil.h: the same two windows
          fail rule/M5Fil.h: 1 of ... at (400.00, 400.00) in agraffe_isu
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

Every whole-die rule of the layers that the block draws passed. The window markers are the two
south-west windows, which lie 69% and 54% in the notch. The deck's window rules divide by the whole
window, while its own marker text divides by the part inside the L and gives 36.4% to 59.8%, above
the minimum of 25%. These windows are open items (signoff/pending) and are the chip's to close with
its shapes in the notch.

The check took 2442 s, against 2391 s for the same check with the extra rules and without density
on the unfilled GDS (record eco_configurations, another load on the machine), so fill and the density
deck added about 2%. The density deck itself took 566 s of that time, running beside the other
decks.

For the derivative only the kit's density deck ran (klayout -b with density.drc and the switches of
sign-off's density run, on build/agraffe_isu_2ch/flow/final.gds), in 772 s. Every whole-die rule of
the layers that it draws passed (Activ 36.30%, GatPoly 23.37%, Metal1 to Metal5 40.45% to 50.39%,
TopMetal1 43.85%). Its two south-west windows fail AFil.g2 and M1Fil.h to M5Fil.h as in agraffe_isu,
at 37.3% to 63.0% inside the L. The notch of 1092 um also reaches the windows from x = 800 um, where
Metal2 to Metal4 fail the full-window rule at 26.1% to 33.1% inside the L. One window fails inside
the L as well: Metal4 holds 22.7% from (800, 400) to (1600, 1200) um, where the macros draw Metal4
and are not filled on it. Filling Metal4 closer to the macros or with a narrower space, and a full
sign-off DRC of the derivative, are open.


5 Extraction and timing
=======================

Sign-off does not count the fill. Its parasitics check extracts layout/final.odb, which it makes by
reading [files] def, and the fill lies in the GDS alone (parasitics/slow_1p08V_125C.tcl of a sign-off
run: read_db of that database, then extract_parasitics with the kit's IHP_rcx_patterns.rules).

``make layout-fill-timing`` (commit 32e6856) measured the fill's effect on agraffe_isu. It writes the
metal fill of final.gds as 700,041 boxes, adds them to a copy of 6_final.odb as the special net
fill_ground (sigType GROUND), and extracts the database with and without them by the same command as
sign-off. Each mode is then timed at both corners with either SPEF under the mode's own constraints.
Grounded fill couples more than floating fill, so the change is an upper bound. The figures come
from the flow's libraries and corners, without sign-off's port drivers and loads, so they compare
the two extractions and do not restate sign-off's slack::

    net capacitance (1 PF): 432.1 without fill, 496 with grounded fill, +14.79% over 64493 nets

    mode     corner     setup     setup   change      hold      hold   change
                        plain    filled              plain    filled
    capture  fast      0.7014    0.6963  -0.0051    0.0988    0.1263  +0.0275
    capture  slow      0.2544    0.2409  -0.0135    0.2306    0.3026  +0.0720
    func     fast      0.7014    0.6963  -0.0051    0.0988    0.1263  +0.0275
    func     slow      0.2544    0.2409  -0.0135    0.2306    0.3026  +0.0720
    shift    fast      2.7074    2.6394  -0.0680    0.0771    0.0825  +0.0054
    shift    slow      1.9954    1.8455  -0.1499    0.3092    0.3241  +0.0149

The fill costs the least setup slack 13.5 ps in func and capture at the slow corner, and 150 ps of
the 2.0 ns of shift, and hold slack rises in every mode. Func and capture give the same worst paths.

6 Not checked
=============

* The derivative's DRC with the density deck through the sign-off command did not run in the time
  of this work; only the kit's density deck ran on its filled GDS, by the command that sign-off
  uses. Its timing with fill was not measured.
* LVS, routing and IR were not run on the filled layouts. Routing and IR read the DEF, which fill
  does not change. LVS extracts the filled GDS, whose fill pieces keep at least 0.45 um from all
  metal and join no net.
* No full layout was rebuilt from RTL with the stage in ``make layout-final``; the stage ran as a
  file target on copied databases.

7 Release 1.4
=============

From commit ff5f771 the fill stage is part of ``make layout-final``, which copies the filled GDS to
final.gds, and the release configurations' DRC, LVS and frozen-layer checks read it. The density
rules run in configurations of their own, signoff/agraffe_isu_density.toml and
signoff/agraffe_isu_2ch_density.toml, which include the release configurations and set ``[decks]
density``; ``make density`` runs their DRC. An earlier commit of the fill branch (ea03e5d) set the
density rules in the release configurations themselves; that would have left each release OPEN on the
TopMetal2 and notch rows, so it was not kept.

From aacbd7a the stage measures the densities after fill per tile and per window in parallel. On the
release 1.4 layout of agraffe_isu the report and the filled GDS are the same as before, and the stage
took 316 s on eight processes (489 s before the change, the first 284 s of it placing the fill).
The derivative's stage took 468 s at commit 31eab18 (599 s before). The stage stops when the tiles
of the sum do not cover the outline. This guard was seen to fire once: the densities of agraffe_isu's
filled GDS were asked for with one tile left out, from a scratch script that imports the stage, and
the stage stopped with ``fill_shapes: the tiles do not cover the outline``. With every tile it gave
Metal1 44.56%, as in the report.

The density runs on the signed GDS of both blocks are in record release_1_4, section DRC with the
density rules. On the release 1.4 layouts only the two south-west windows of each block and the
TopMetal2 minimum fail; the derivative's Metal4 window over its macros, which failed on release 1.3's
layout at 22.7%, passes.

``make layout-fill-timing LAYOUT_CORES=2`` (commit 18b4301) measured the fill on the release 1.4
layouts of both blocks, in the working tree's builds, whose final DEFs have the release md5s. Grounded
fill remains an upper bound of its coupling::

    agraffe_isu      net capacitance (1 PF): 431.2 without fill, 507.2 with grounded fill, +17.62%
    agraffe_isu_2ch  net capacitance (1 PF): 536.7 without fill, 625.4 with grounded fill, +16.53%

    block            mode           corner  setup plain  filled  change   hold plain  filled  change
    agraffe_isu      func, capture  slow    0.1554       0.1440  -0.0114  0.2320      0.3120  +0.0800
    agraffe_isu      func, capture  fast    0.6574       0.6532  -0.0042  0.0786      0.1255  +0.0469
    agraffe_isu      shift          slow    2.2780       2.1815  -0.0965  0.3536      0.3392  -0.0144
    agraffe_isu      shift          fast    2.8318       2.7987  -0.0331  0.1244      0.1255  +0.0011
    agraffe_isu_2ch  func, capture  slow    0.2647       0.1619  -0.1028  0.2303      0.3187  +0.0884
    agraffe_isu_2ch  func, capture  fast    0.7042       0.7028  -0.0014  0.0937      0.1269  +0.0332
    agraffe_isu_2ch  shift          slow    2.1561       2.0685  -0.0876  0.3450      0.3188  -0.0262
    agraffe_isu_2ch  shift          fast    2.7557       2.7344  -0.0213  0.1117      0.1269  +0.0152

In agraffe_isu grounded fill costs 11.4 ps of setup in func and capture at the slow corner. In the
derivative it costs 102.8 ps there, which would leave about +0.16 ns of the sign-off's +0.260 ns if
the fill coupled as a grounded net; the path that loses it was not read. Hold rises at the fast corner
in every mode; it falls by 14 and 26 ps in shift at the slow corner, where it stays above +0.31 ns.
Sign-off timing does not include the fill.
