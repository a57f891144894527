.. ------------------------------------------------------------------
.. release_1_5.rst: sign-off runs of release 1.5
.. ------------------------------------------------------------------

=============
Release 1.5
=============

1 Runs
======

Release 1.5 adds the speed grade of agraffe_isu at 135.168 MHz (clk_adc 67.584 MHz). One layout of
agraffe_isu, synthesized and laid out at the grade, is signed off by agraffe_isu (122.88 MHz) and
agraffe_isu_135. The derivative stays at 122.88 MHz and is built from the same RTL, which is that of
release 1.4. Pins, outlines, die areas, function, latency and throughput are those of release 1.4.
The fill keeps clear of clock and near-critical nets (record fill_keep_out).

Two clean clones were placed beside the locked limits, each with an empty build folder:

* a clone of commit 99bcd49 ran ``make signoff-agraffe_isu SIGNOFF_FLAGS=--release`` in 1,940 s
  (32 min 20 s) and then ``make signoff-agraffe_isu_135 SIGNOFF_FLAGS=--release`` on the same
  layout in 1,574 s (26 min 14 s);
* a clone of commit 7d58cd1 ran ``make signoff-agraffe_isu_2ch SIGNOFF_FLAGS=--release`` in
  2,195 s (36 min 35 s), beside the first.

Commit 99bcd49 differs from 7d58cd1 in runs/signoff.csv (the figures of agraffe_isu at both grades,
recorded before the runs), the runs table, the floorplan picture, the integration notes and the
step table of tools/README.rst. No file
that the derivative's build or sign-off reads differs. Each run made synthesis, the layout to the
filled GDS on eight threads, the feed points of the IR analysis, the hand-off views of its grade, the
own checks, the comparison of the views with flat timing, the timing with grounded fill and the
sign-off command. The verdicts::

    SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agraffe_isu_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every make target ended with exit status 0, with every own check, the view comparison and the fill
timing passing. The drc check of a release over 10,000 cells leaves out the kit's extra rules, which
ran in the density runs below.

2 DRC with the density rules
============================

The density configuration of each block ran on GDS files whose content md5 equals that of the
signed GDS (section Hashes): agraffe_isu's on the working tree's build of the same layout (2,200 s),
the derivative's on the release 1.4 layout filled by the new fill stage (2,850 s). Both ended OPEN,
with only the pending rows of the density configurations failing: TopMetal2 (TM2.c, 0%), and
AFil.g2 and M1Fil.h to M5Fil.h in the two south-west windows of 800 um over the notch (one Metal5
window of agraffe_isu passes). Every other rule of the deck, the extra rules and the other density
rules included, passed with no marker::

    agraffe_isu-density      OPEN  drc  3 of 10 items passed, 2200 s
    agraffe_isu_2ch-density  OPEN  drc  3 of 10 items passed, 2850 s

The whole-L densities of the deck's log and the ratios inside the L that its markers give for the
two notch windows are listed in the following table.

===========  ==============  ==================  ==============  ==================
Layer        agraffe_isu     notch windows       agraffe_isu     notch windows
             whole L         inside the L        _2ch whole L    inside the L
===========  ==============  ==================  ==============  ==================
Activ        35.96%          39.6%, 36.5%        35.96%          39.4%, 36.8%
GatPoly      23.39%          passes              23.46%          passes
Metal1       44.33%          42.9%, 44.1%        44.14%          42.7%, 44.7%
Metal2       39.19%          43.6%, 42.9%        38.72%          47.9%, 44.6%
Metal3       39.38%          48.3%, 44.4%        38.82%          51.5%, 45.9%
Metal4       38.55%          49.6%, 42.5%        37.67%          52.3%, 43.7%
Metal5       48.57%          58.7% (one fails)   47.57%          62.9%, 53.1%
TopMetal1    40.02%          passes              40.22%          passes
TopMetal2    0.00%           not filled          0.00%           not filled
===========  ==============  ==================  ==============  ==================

3 Hashes
========

The md5 of each file of the release, and the md5 of the GDS content without the dates that the GDS
writer stores in its headers (scripts/gds_content_md5.py), are listed in the following table. Both
grades of agraffe_isu sign off the same files.

=================  ================================  ================================
File               agraffe_isu, both grades          agraffe_isu_2ch
=================  ================================  ================================
netlist synth.v    4c7b2730e62c74ef1ee085c1345fc39f  cdcfefe39be19d2355de312bc72838e4
final.def          3f15775f58ea4bf5e1a2382ab320081f  839d1f2f83e260dcf7f67a09db969b1c
final.gds          e51b5200399a8e20a4ab29e53674b2d5  327df63a162a298ee37119318eb54f3f
GDS content        5e6d8c6db7f25e6905ed80093af01c81  cc1b7862e6dd95c3b40efaba59b9c9bb
=================  ================================  ================================

The derivative's netlist and DEF equal those of release 1.4, so its layout repeats exactly, and
only the fill of its GDS is new. agraffe_isu's netlist and DEF equal those of the working tree's
run C of record speed_grade.

4 Figures
=========

The following table gives the figures of the release runs against release 1.4. Clock-tree power is
that of make clock-power-split, enable slack that of make enable-slack, the spare distance that of
make layout-spares, the windows those of make layout-windows, skew and insertion those of make
layout-clock-tree, and the fill cost that of make layout-fill-timing (slow corner, worst of the
modes).

================================  ============  ============  ============  ============  ============
Figure                            1.4           1.5           1.5           1.4           1.5
                                  agraffe_isu   agraffe_isu   _135          _2ch          _2ch
================================  ============  ============  ============  ============  ============
clk_dsp period (ns)               8.138         8.138         7.398         8.138         8.138
power_mw                          78.38         77.67         85.44         82.72         82.72
clock-tree power (mW)             13.70         12.89         14.18         14.99         14.99
setup_slack_ns                    +0.151        +0.163        +0.076        +0.260        +0.260
hold_slack_ns                     +0.066        +0.083        +0.083        +0.071        +0.071
least hold in shift, fast (ns)    +0.127        +0.094        +0.094        +0.122        +0.122
gate enable setup / hold (ns)     1.726/0.274   1.522/0.222   0.782/0.222   0.674/0.312   0.674/0.312
clk_dsp insertion / skew, slow    2.36 / 0.33   2.50 / 0.47   2.50 / 0.47   not listed    as 1.4
clk_shift skew, slow (ns)         0.48          0.47          0.47          not listed    as 1.4
grounded fill's setup cost (ps)   11.4          24.5          24.5          102.8         13.6
cell_area_um2                     1,098,113     1,087,319     1,087,319     1,285,586     1,285,586
wire_length_um                    3,192,124     3,258,124     3,258,124     3,938,747     3,938,747
empty windows of 200 um           0 of 652      0 of 652      0 of 652      0 of 815      0 of 815
farthest register from a spare    129.8         140.1         140.1         129.4         129.4
  flip-flop (um)
longest scan chain (cells)        1,200         1,200         1,200         1,391         1,391
ir_drop_pct                       0.072         0.041         0.045         0.046         0.046
views against flat timing (ps)    within 15     5.3           5.3           within 15     within 15
lines / branches (%)              98.8 / 97.9   98.8 / 97.9   98.8 / 97.9   99.0 / 98.1   99.0 / 98.1
mutants, all / control (%)        96.7 / 90     96.7 / 90     96.7 / 90     96.7 / 95     96.7 / 95
latency (cycles)                  2055          2055          2055          2061          2061
samples per kcycle                250           250           250           250           250
================================  ============  ============  ============  ============  ============

The fill cost of agraffe_isu's 24.5 ps is that of shift at the slow corner; in func it costs 2.4 ps
at the base grade and nothing at the speed grade (+4.0 ps). The fill costs of the derivative at
release 1.4 and of agraffe_isu at 1.5 are worst-to-worst differences of the block's slack.

Power at the speed grade is 85.44 mW against the aim of 86.2 mW, so energy per sample is 0.9% below
release 1.4's. At the base grade the layout of the speed grade uses 77.67 mW, below release 1.3's
81.34 mW, and the derivative's 82.72 mW is below release 1.3's 87.46 mW. Each of these stands as a
power goal in its configuration.

The farthest register from a spare flip-flop rose from 129.8 to 140.1 um
(u_spectrum_reorder.out_data[0]), because the read registers now stand at their SRAMs. It stays
within 150 um. Least hold in shift at the fast corner fell from +0.127 to +0.094 ns and stays above
+0.050 ns.

5 Not run
=========

The density runs are not part of the release runs. agraffe_isu's ran in the working tree on a GDS
of the same content, the derivative's on the new fill of its unchanged layout, whose content equals
the signed one. The stricter antenna deck was not run on release 1.5.
