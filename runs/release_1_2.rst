.. ------------------------------------------------------------------
.. release_1_2.rst: release sign-off of both blocks with clock gating
.. ------------------------------------------------------------------

=============
Release 1.2
=============

1 Runs
======

Release 1.2 is commit 9ad7097. It releases both blocks, agraffe_isu and agraffe_isu_2ch, with the
register groups that load in at most half of the cycles behind clock gates, the FFT's register
delay lines as gated register files, and the layout changes of the review findings D3-1 to D3-8.
Two clean clones of commit 9ad7097 were placed beside the locked limits, so that the lock check
applies, each with an empty build folder, and both runs were started at once:

* ``make signoff SIGNOFF_FLAGS=--release`` for agraffe_isu, in 17 min 31 s;
* ``make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release`` for the derivative, in 21 min
  29 s.

Each run made synthesis, the layout to GDS on eight threads, the feed points of the IR analysis, the
hand-off views, the own checks, the comparison of the views with flat timing and the sign-off
command. Both make targets ended with exit status 0, so every own check and both comparisons of the
views passed. The signoff/pending of the commit holds only rows under keys of the project's own,
which name no check.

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
agraffe_isu      routed DEF           4dd4bbfba5dbe7997f5c20cd2697581e
agraffe_isu      GDS                  2b8a0b4ac2e341879186e064d3ba095d
agraffe_isu_2ch  synthesized netlist  cc1e209bda7acad3bed535d76e526818
agraffe_isu_2ch  routed DEF           d8842fb37ce6e91dbd5a88b2ae934fd8
agraffe_isu_2ch  GDS                  3382e547f80f9a2d4b6528f83dca8afc
===============  ===================  ================================

The netlists and DEFs equal those of the candidate builds in the working tree, whose figures
runs/signoff.csv holds.

3 Verdicts
==========

agraffe_isu::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        15 of 15 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  slack        63 of 63 items passed, 161 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  gatesim      20 of 20 items passed, 473 s
    PASS  lvs          13 of 13 items passed, 655 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  rtl          7 of 7 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  drc          3 of 3 items passed, 711 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults

agraffe_isu_2ch::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  slack        63 of 63 items passed, 213 s
    PASS  power        4 of 4 items passed, 456 s
    PASS  lvs          13 of 13 items passed, 772 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  gatesim      24 of 24 items passed, 795 s
    PASS  rtl          7 of 7 items passed, 798 s
    PASS  drc          3 of 3 items passed, 826 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks of both runs (design, size, structure, placement, antenna, grid, crossings, equiv,
parasitics, electrical, corners, exceptions, clocks, constrained, sdc, macros, routing) passed too;
every mode (func, shift, capture) was timed at the slow, typical and fast corners.

The DRC runs with all 862 rules, on the GDS files of the md5s above, passed with no marker::

    agraffe_isu      PASS  drc          3 of 3 items passed, 1766 s   (29 min 28 s)
    agraffe_isu_2ch  PASS  drc          3 of 3 items passed, 2254 s   (37 min 37 s)

Both noted that density was not checked in that run; the release runs checked it. The SRAM macros
are black boxes, as in every DRC run of the project.

4 Figures
=========

The following table gives the main figures of both release runs against the releases before them.

==============================  ============  ============  ============  ============
Figure                          1.0           1.2           1.1           1.2
                                agraffe_isu   agraffe_isu   _2ch          _2ch
==============================  ============  ============  ============  ============
power_mw                        101.48        80.94         108.80        85.59
setup_slack_ns                  +0.178        +0.242        +0.192        +0.234
hold_slack_ns                   +0.032        +0.054        +0.050        +0.063
synth_cells                     53,240        51,754        65,724        63,268
wire_length_um                  2,799,270     3,017,429     not recorded  4,496,091
ir_drop_pct                     0.067         0.055         0.052         0.059
lines / branches (%)            98.6 / 97.5   98.7 / 97.8   99.0 / 98.0   99.1 / 98.2
mutants, all / control          29 / 19       29 / 18       29 / 19       29 / 19
==============================  ============  ============  ============  ============

Release 1.0's figures come from runs/signoff.csv of its commit and 1.1's from its record
release_1_1. The wire length of release 1.1 was not recorded.

The power by group of each release run is given in the following table in mW, against release 1.0
and 1.1 (record power_breakdown).

==========================  =======  =======  =======  =======
Group                       1.0      1.2      1.1      1.2 _2ch
==========================  =======  =======  =======  =======
sequential                  53.95    34.36    59.92    36.92
clock tree                  18.35    17.35    18.46    18.53
logic                       12.51    13.74    13.10    14.47
SRAMs                       16.66    15.48    16.80    15.66
leakage                     0.01     0.02     0.02     0.02
Total                       101.48   80.94    108.80   85.59
==========================  =======  =======  =======  =======

Both blocks meet their power targets (at most 86.0 and 92.5 mW). The wire length of the derivative
is 19% longer than that of the same RTL without channel regions (3,774,300 um in the working tree's
run), which the better setup slack and lower power outweigh (specification, section Two-channel
derivative).

5 Mutant draws
==============

The default draw of agraffe_isu left two survivors over all modules and control logic together
(u_fft.u_delay64.read_select stuck at 1, block_discard never reset) and one in the excision threshold
loop, listed in the verification chapter, section Clock-gated RTL. In the derivative's release run the
mutants check set aside the gate-enable mutant of the loop filter's result gate by rule and drew
another, so the derivative's control draw caught 19 of 20; in the working tree's run with four jobs the
same mutant was left a survivor. It is listed as open in the verification chapter.

6 Not run
=========

* The kit's stricter antenna deck, any chip flow with the views, and silicon.
* The probe draw of mutants with seed 2 on the gated RTL. The draw of seed 3 was run by hand in the
  working tree (verification chapter, section Clock-gated RTL).
