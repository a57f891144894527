.. ------------------------------------------------------------------
.. release_1_1.rst: release sign-off of the two-channel derivative
.. ------------------------------------------------------------------

=============
Release 1.1
=============

1 Runs
======

Release 1.1 is commit 89937a3. It releases the two-channel derivative agraffe_isu_2ch and leaves
release 1.0 of agraffe_isu (commit 3a611b7) as it is. Two clean clones of commit 89937a3 were placed
beside the locked limits, so that the lock check applies, each with an empty build folder and with
signoff/pending holding no row, and both runs were started at once:

* ``make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release`` for the derivative, in 22 min 46 s;
* ``make signoff`` for the released block, in 42 min 0 s.

Each run made synthesis, the layout to GDS on eight threads, the feed points of the IR analysis, the
hand-off views, the own checks, the comparison of the views with flat timing and the sign-off
command. Both make targets ended with exit status 0, so every own check and both comparisons of the
views passed.

2 Derivative
============

Hashes
------

================================== ==================================
File                               md5
================================== ==================================
synthesized netlist                e4678a1c4fc4a492ef163f41425ca48e
routed DEF                         9c5e02da8107d729824269001d7a783f
================================== ==================================

The netlist is the one of the signed-off run of commit 286347e. The DEF is that of the layout with
held pin buffers (record views_cmd_ready), made again byte for byte.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 25 s
    PASS  slack        63 of 63 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  routing      6 of 6 items passed, 556 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 855 s
    PASS  lvs          13 of 13 items passed, 897 s
    PASS  drc          3 of 3 items passed, 897 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 928 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt; the other 17 checks passed as well. The goals are the throughput, the
latency, the latency spread and the die area of at most 4,641,000 um². The record check compared the
run's figures with runs/signoff.csv, written by the recorded sign-off of commit 286347e.

Before the command the comparison of the views with flat timing passed::

    slow   setup                      232      -9.4 ps  adc_rst_n      rise clk_adc:rise
    slow   clock to output, late      240      +2.7 ps  scan_out[4]    fall clk_dsp:rise
    typ    clock to output, late      240      -2.4 ps  cmd_ready      rise clk_dsp:rise
    views largest difference within 15 ps
    122 signal pins; abstract passed

Figures
-------

============================== =========================================================
Figure                         Result
============================== =========================================================
bench                          12 runs pass; 250 samples per 1,000 cycles; latency 2,061, spread 0
coverage, lines / branches     99.0% (2,159 of 2,180) / 98.0% (1,075 of 1,097)
mutants, all / control         29 of 30 / 19 of 20 (default draw)
gate-level check               24 of 24 items, both netlists, three random starts and all ones
setup, func and capture        +0.192 slow, +0.545 typical, +0.710 fast (ns)
hold, func and capture         +0.308 slow, +0.191 typical, +0.080 fast (ns)
setup / hold, shift            +1.677 / +0.050 ns (worst corner)
DRC                            0 markers, 590 rules of the kit's deck
LVS                            match
antenna, routing               0, 0 shorts and 0 violations
static IR, VDD / VSS           0.051% / 0.052%
power, workload                108.8 mW at the typical corner
cells (size check)             63,923 of at most 132,000 (65,724 from synthesis)
die area                       4,641,000 um² of at most 4,641,000 um²
views against flat timing      largest 9.4 ps (adc_rst_n, setup, slow) against 15 ps
insertion delay / skew         2.05 ns / 0.29 ns clk_dsp, 1.32 / 0.24 ns clk_adc, 1.92 / 0.37 ns
                               clk_shift (slow, latest sink)
utilization of the L core      51.1% placed, 52.0% after the tree, 52.1% routed
scan chains                    77 and 1,361 to 1,363 cells; 35,024 bits compared, 0 mismatches
============================== =========================================================

3 Released block
================

The released block is not changed by release 1.1. Its run at commit 89937a3 rebuilt the synthesized
netlist (md5 c3799824f041514ec6694e153030d129) and the routed DEF (md5
f6c09b661f4d94570592604777e74868) of release 1.0 byte for byte, and ran every DRC rule of the kit's
deck, 862 of them, since it was made without the release bars.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 9 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  slack        63 of 63 items passed, 204 s
    PASS  gatesim      20 of 20 items passed, 417 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  lvs          13 of 13 items passed, 791 s
    PASS  drc          3 of 3 items passed, 2140 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lines above are an excerpt; the other 20 checks passed as well. The views stayed within 15 ps of
flat timing (largest 11.2 ps, adc_rst_n, setup, slow), as in release 1.0, and the abstract passed.

The layout figures equal those of release 1.0 (record release_1_0): setup +0.178 ns and hold +0.032 ns
at their worst, 0 DRC markers, LVS match, IR drop 0.060% (VDD) and 0.067% (VSS), power 101.5 mW and
51,530 cells in the size check. The bench figures moved only through the cases added for this
release (the third start of the aiding run, the register loads and events, the frame stop, the
arrivals on the other edge in the lock runs and the test session in the dsp_reset run), as the
following table shows.

============================== ======================= =======================
Figure                         Release 1.0 run         This run
============================== ======================= =======================
bench runs                     10 pass                 10 pass
throughput, latency, spread    250, 2,055, 0           250, 2,055, 0
line coverage                  97.8%                   98.6% (2,149 of 2,180)
branch coverage                96.7%                   97.5% (1,070 of 1,097)
mutants, all / control         29 of 30 / 19 of 20     29 of 30 / 19 of 20
gate-level check               20 of 20 items          20 of 20 items
============================== ======================= =======================

4 Not checked
=============

With over 10,000 cells the derivative's release run leaves out the kit's extra DRC rules and ran 590
of them. The same routed DEF was then checked with all 862 rules by a DRC-only run of the sign-off
command in the working tree at commit 89937a3 (``signoff run signoff/agraffe_isu_2ch.toml --only drc
-j 4``), on a GDS streamed there by the same flow::

    PASS  drc          3 of 3 items passed, 2296 s
            note: density was not checked

It found no marker. That run leaves the density rules out, which the release run checked; the two
GDS files differ in their bytes and were not compared shape by shape.
The kit's stricter antenna deck, any use of the views in a chip and any silicon result are outside
these runs.
