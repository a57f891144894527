.. ------------------------------------------------------------------
.. release_1_3.rst: release sign-off of both blocks with spare cells
.. ------------------------------------------------------------------

=============
Release 1.3
=============

1 Runs
======

Release 1.3 is commit 5ae1a8a. It releases both blocks, agraffe_isu and agraffe_isu_2ch, with the
RTL of release 1.2 and spare cell clusters in the base layers (specification, section Spare cells).
Two clean clones of commit 5ae1a8a were placed beside the locked limits, so that the lock check
applies, each with an empty build folder, and both runs were started at once:

* ``make signoff SIGNOFF_FLAGS=--release`` for agraffe_isu, in 20 min 10 s;
* ``make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release`` for the derivative, in 25 min
  48 s.

Each run made synthesis, the layout to GDS on eight threads, the feed points of the IR analysis, the
hand-off views, the own checks (the spare cell report among them), the comparison of the views with
flat timing and the sign-off command. Both make targets ended with exit status 0. The signoff/pending
of the commit holds only rows under keys of the project's own, which name no check.

After its run, each clone ran the sign-off command's DRC alone with all 862 rules of the kit's
deck, on the GDS file that its release run had signed, into an output folder of its own:
``signoff run signoff/<design>.toml --only drc -j 6 --out <build>/signoff/drc862``.

2 Hashes
========

The following table gives the md5 of the files that the release runs built and signed.

===============  ===================  ================================
Design           File                 md5
===============  ===================  ================================
agraffe_isu      synthesized netlist  1b66a249b0d5cd79a65fa81c9321fb56
agraffe_isu      routed DEF           9cabe0557818da212668f9f11ed9dd0f
agraffe_isu      GDS                  98493f24520c5c708ad85f218d9e5528
agraffe_isu_2ch  synthesized netlist  cc1e209bda7acad3bed535d76e526818
agraffe_isu_2ch  routed DEF           7b69994d5bf9b7b8c9e872f424181c9a
agraffe_isu_2ch  GDS                  b2ca2b57d75fc39705439a241e4b45c3
===============  ===================  ================================

The netlists equal those of release 1.2, since the RTL is unchanged. The DEFs equal those of the
candidate builds in the working tree, whose figures runs/signoff.csv holds. The routed database of
each block is the start of release 1.3.1, which checks the DEF against the md5 above.

From commit acded17 release 1.3 is the base in the tree. ``make syn layout-final`` (with
``DESIGN=agraffe_isu_2ch`` for the derivative) builds it from the checkout alone into build/ and
build/agraffe_isu_2ch, and ``make signoff-config`` signs it off with signoff/agraffe_isu.toml and
signoff/agraffe_isu_2ch.toml, which add fft_saturation to the bench runs of release 1.3, as an extra
bench run for the derivative. Record
eco_configurations gives those runs and the hashes, which equal the table above except for the GDS
dates. The verdicts below are those of commit 5ae1a8a.

3 Verdicts
==========

agraffe_isu::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 14 s
    PASS  slack        63 of 63 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  gatesim      20 of 20 items passed, 465 s
    PASS  power        4 of 4 items passed, 476 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  lvs          13 of 13 items passed, 725 s
    PASS  rtl          7 of 7 items passed, 726 s
    PASS  drc          3 of 3 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults

agraffe_isu_2ch::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 19 s
    PASS  slack        63 of 63 items passed, 385 s
    PASS  gatesim      24 of 24 items passed, 825 s
    PASS  power        4 of 4 items passed, 863 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  lvs          13 of 13 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 952 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks of both runs (design, size, structure, placement, antenna, grid, crossings, equiv,
parasitics, electrical, corners, exceptions, clocks, constrained, sdc, macros, routing) passed too.
Every mode (func, shift, capture) was timed at the slow, typical and fast corners.

The DRC runs with all 862 rules, on the GDS files of the md5s above, passed with no marker::

    agraffe_isu      PASS  drc          3 of 3 items passed, 2340 s   (39 min 0 s)
    agraffe_isu_2ch  PASS  drc          3 of 3 items passed, 2916 s   (48 min 36 s)

Both noted that density was not checked in that run; the release runs checked it. The SRAM macros
are black boxes, as in every DRC run of the project.

4 Figures
=========

The following table gives the main figures of both release runs against release 1.2.

==============================  ============  ============  ============  ============
Figure                          1.2           1.3           1.2           1.3
                                agraffe_isu   agraffe_isu   _2ch          _2ch
==============================  ============  ============  ============  ============
power_mw                        80.94         81.34         85.59         87.46
setup_slack_ns                  +0.242        +0.248        +0.234        +0.248
hold_slack_ns                   +0.054        +0.024        +0.063        +0.072
cell_area_um2                   1,093,680     1,120,018     not recorded  1,338,819
wire_length_um                  3,017,429     3,066,300     4,496,091     4,518,138
ir_drop_pct                     0.055         0.051         0.059         0.074
lines / branches (%)            98.7 / 97.8   98.7 / 97.8   99.1 / 98.2   99.1 / 98.2
mutants, all / control          29 / 18       29 / 18       29 / 19       29 / 18
==============================  ============  ============  ============  ============

The least hold slack of agraffe_isu is in shift mode at the fast corner (+0.024 ns). In func and
capture it is +0.068 ns at the fast corner.

The spare cells take 0.79 mW in agraffe_isu and 1.07 mW in the derivative, which is 1.0% and 1.2%
of the workload power, by the power breakdown of the candidate runs (scripts/power_breakdown.py,
row spare cells). That is the internal power of the spare flip-flops' clock pins; the leaves of the
trees that drive them are counted under the clock tree. The workload power rose by 0.40 and 1.87 mW
against release 1.2.

The own checks of the same layouts gave the figures of the following table.

========================================  ====================  ====================
Figure                                    agraffe_isu           agraffe_isu_2ch
========================================  ====================  ====================
spare clusters / cells                    71 / 1,775            98 / 2,450
spare area                                24,992 um2 (0.74%)    34,495 um2 (0.89%)
largest distance to a spare flop          232 um                233 um
mean distance to a spare flop             73 um                 65 um
utilization placed / tree / routed        52.4 / 54.3 / 54.5%   53.0 / 54.9 / 55.1%
clk_dsp insertion / skew, func slow       2.18 / 0.32 ns        2.36 / 0.40 ns
clk_adc insertion / skew, func slow       1.43 / 0.26 ns        1.32 / 0.24 ns
clk_shift insertion / skew, slow          2.07 / 0.34 ns        2.21 / 0.40 ns
scan chains                               79 and 7 x 1,200      79, 6 x 1,393, 1,390
scan bits shifted, mismatches             30,945, 0             35,773, 0
views against flat timing                 9.5 ps                10.2 ps
========================================  ====================  ====================

The insertion delay is the latest sink's. Every mode passes the limits of 2.7 ns and 0.6 ns at both
corners of the own script.

5 Not checked
=============

The kit's stricter antenna deck was not run. The spare cells are not exercised by any simulation
beyond the scan shift of their chains, because their outputs drive nothing.
