.. ------------------------------------------------------------------
.. antenna_strict.rst: stricter antenna deck on the release 1.3.1 layouts
.. ------------------------------------------------------------------

======================
Stricter antenna deck
======================

1 Runs
======

``make layout-antenna-strict`` (commit 8b61339) runs the kit's antenna rules with diffusion
counted layer by layer (project checks, section Stricter antenna deck) on the final GDS. It ran on
builds of commit 8b61339 whose DEFs have the md5 of release 1.3.1 (20d744c6e1e47d7664e76ecf14c19374
and 673a53da15c069fa35034917eb577945), on one core each:

================= ========================================== ========
Block             Result                                     Run time
================= ========================================== ========
agraffe_isu       31 categories reported, no violation       1026 s
agraffe_isu_2ch   31 categories reported, no violation       1282 s
drawn fault       kit's deck: none; stricter deck:           5 s for
                  Ant.b_Metal1 to Ant.b_TopMetal2            both
================= ========================================== ========

Before the script existed, the same stricter deck, made at the command line, ran on the final GDS of the two CI builds
of commit 141d57b (the same DEF md5s) in 22 min 17 s and 22 min 11 s, also with no violation.

2 Outcome
=========

At no layer does a gate of either block exceed the limit without a diode while its net does not yet
reach diffusion. The check is not part of ``make signoff``; record release_1_3_1 gives the report
lines.
