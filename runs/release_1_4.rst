.. ------------------------------------------------------------------
.. release_1_4.rst: sign-off runs of release 1.4
.. ------------------------------------------------------------------

=============
Release 1.4
=============

1 Runs
======

Release 1.4 is commit d0774ad. It is a full build of both blocks from RTL to GDS, with HOLD in the
RTL, the density fill in the GDS, the derivative placed without channel regions, clock gates that
each drive a subtree, spare flip-flops within 150 um of every register, and timing repair that sees
the shift mode. Pins, outlines, die areas, function, latency and throughput are those of release
1.3.1.

Two clean clones of commit d0774ad were placed beside the locked limits, so that the lock check
applies, each with an empty build folder, and both runs were started at once:

* ``make signoff-agraffe_isu SIGNOFF_FLAGS=--release``, in 2,199 s (36 min 39 s);
* ``make signoff-agraffe_isu_2ch SIGNOFF_FLAGS=--release``, in 2,562 s (42 min 42 s).

Each run made synthesis, the layout to the filled GDS on eight threads, the feed points of the IR
analysis, the hand-off views, the own checks, the comparison of the views with flat timing and the
sign-off command. The verdicts::

    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both make targets ended with exit status 0, every own check and the comparison of the views with flat
timing passing. The drc check of a release over 10,000 cells leaves out the kit's extra rules; all
rules ran in the density runs below. signoff/pending holds no row under a release configuration's
name.

Attempts before these runs, all on the same layouts:

* Clean clones of commit 31eab18 ran the same targets (1,723 s and 1,953 s). Every check passed but
  record, because runs/signoff.csv still held release 1.3's figures (agraffe_isu: power 78.384 mW
  against 81.338, timed endpoints 56,890 against 58,713, wire 3.19 m against 3.07 m; the derivative
  also cell area and wire, 3.94 m against 4.52 m). ``--release --record`` is refused by the command
  ("write it in a run of your own"), so each clone then ran ``signoff run signoff/<design>.toml
  --only bench,size,placement,routing,power,slack,constrained,exceptions --record``, which renewed
  the recorded figures of that build, and runs/signoff.csv with those rows is part of commit d0774ad.
  Commit d0774ad changes nothing else against 31eab18, and its final DEFs are those of 31eab18.

2 DRC with the density rules
============================

After its release run, each clone of 31eab18 ran the density configuration on its filled GDS
(``make density``: ``signoff run signoff/<design>_density.toml --only drc -j 4``), which runs every
one of the kit's rules, the extra ones included, and the density rules. The GDS content (section
Hashes) is the same as that of the release builds of d0774ad.

Both runs ended OPEN, with only items of the density configurations' pending rows failing: the
TopMetal2 minimum (TM2.c, 0%), and AFil.g2 and M1Fil.h to M5Fil.h in the two south-west windows of
800 um, which lie mostly in the notch. Every other rule of the deck, the extra rules and the other
fill and density rules included, passed with no marker::

    agraffe_isu-density      OPEN  drc  3 of 10 items passed, 2018 s
    agraffe_isu_2ch-density  OPEN  drc  3 of 10 items passed, 2505 s

Whole-L densities from the deck's log, with the ratio inside the L that the deck's markers give for
the two failing windows:

===========  ==============  ==================  ==============  ==================
Layer        agraffe_isu     notch windows       agraffe_isu     notch windows
             whole L         inside the L        _2ch whole L    inside the L
===========  ==============  ==================  ==============  ==================
Activ        36.01%          39.4%, 36.8%        35.96%          39.4%, 36.8%
GatPoly      23.33%          passes              23.46%          passes
Metal1       44.57%          43.5%, 43.2%        44.39%          42.7%, 45.0%
Metal2       39.93%          44.8%, 41.1%        39.56%          47.9%, 45.5%
Metal3       40.88%          50.0%, 43.4%        40.31%          51.7%, 47.7%
Metal4       40.09%          51.4%, 43.0%        39.34%          52.3%, 45.7%
Metal5       51.86%          60.9% (one fails)   50.15%          63.1%, 56.6%
TopMetal1    43.61%          passes              43.85%          passes
TopMetal2    0.00%           not filled          0.00%           not filled
===========  ==============  ==================  ==============  ==================

They shared the machine with the release runs of d0774ad; the SRAM macros are black boxes, as in every DRC run of
the project.

3 Hashes
========

The md5 of each file of the release, and the md5 of the GDS content without the dates that the GDS
writer stores in the library and structure headers (scripts/gds_content_md5.py):

=================  ================================  ================================
File               agraffe_isu                       agraffe_isu_2ch
=================  ================================  ================================
netlist synth.v    080a0fdee0296711555c577ccec47c47  cdcfefe39be19d2355de312bc72838e4
final.def          d8a849f30923ef084b50c3099a6be8b8  839d1f2f83e260dcf7f67a09db969b1c
final.gds          04cc1d37a72a7c6a9ee2858f48eca3e6  5ef583fce573d6a78c8482eec85e3b6c
GDS content        b48421d03500905feca648bf59278027  675db911a5499fd0d9836a0a14dae982
=================  ================================  ================================

The GDS file md5 differs at every build (the dates); the density runs checked GDS files of the
clones of 31eab18 (file md5 c33e300e7cb4f0bfe007a5ec88955fe3 and 455e64f82dc6ca4dc8bbeb8a4de743fe)
whose content md5 equals that of the signed GDS.

The synthesized netlists equal those of release 1.3.1 (080a0fdee0296711555c577ccec47c47 and
cdcfefe39be19d2355de312bc72838e4), whose change added the same HOLD logic as the RTL of release 1.4.
The final DEFs equal those of the working tree's builds at cf8020e to 31eab18, so the layouts repeat
exactly at eight threads.

4 Figures
=========

The following table gives the figures of the release runs against release 1.3. The clock-tree power
is counted as the power breakdown record counts it (make clock-power-split), the enable slack is that
of make enable-slack, the spare distance that of make layout-spares, and the windows those of make
layout-windows.

==============================  ============  ============  ============  ============
Figure                          1.3           1.4           1.3           1.4
                                agraffe_isu   agraffe_isu   _2ch          _2ch
==============================  ============  ============  ============  ============
power_mw                        81.34         78.38         87.46         82.72
clock-tree power (mW)           16.87         13.70         19.12         14.99
setup_slack_ns                  +0.248        +0.151        +0.248        +0.260
hold_slack_ns                   +0.024        +0.066        +0.072        +0.071
least hold in shift, fast (ns)  +0.024        +0.127        not recorded  +0.122
gate enable setup / hold (ns)   not recorded  1.726/0.274   not recorded  0.674/0.312
cell_area_um2                   1,120,018     1,098,113     1,338,819     1,285,586
wire_length_um                  3,066,300     3,192,124     4,518,138     3,938,747
empty windows of 200 um         not measured  0 of 652      62 of 815     0 of 815
farthest register from a spare  231.6         129.8         233           129.4
  flip-flop (um)
longest scan chain (cells)      not recorded  1,200         not recorded  1,391
ir_drop_pct                     0.051         0.072         0.074         0.046
lines / branches (%)            98.7 / 97.8   98.8 / 97.9   99.1 / 98.2   99.0 / 98.1
mutants, all / control          29 / 18       29 / 18       29 / 18       29 / 19
latency (cycles)                2055          2055          2061          2061
samples per kcycle              250           250           250           250
==============================  ============  ============  ============  ============

Setup slack of agraffe_isu fell from +0.248 to +0.151 ns. It meets the limit. The release's setup aim
(not below release 1.3) is the derivative's, which keeps +0.260 ns against +0.248 ns. The worst path
of agraffe_isu's release layout was not read; in the integrated build of 8f8110f (+0.082 ns) it ran
from the FFT's line 3 pointer to gated words of its register file.

5 Not run
=========

* The fill timing (make layout-fill-timing) is measured outside the sign-off command, on the
  working tree's builds of the same DEFs (record fill_density, section 7): grounded fill costs 11.4
  ps of setup in agraffe_isu and 102.8 ps in the derivative at the slow corner.
* The equivalence checker of the flow tools is not run on the final netlists (signoff/pending, row
  own-layout-proof); the sign-off command's equiv check proves them.
