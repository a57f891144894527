.. ------------------------------------------------------------------
.. README.rst: metal-only changes on the frozen release 1.3 design
.. ------------------------------------------------------------------

=====================
Metal-only changes
=====================

1 HOLD bit, release 1.3.1
=========================

The change hold adds bit 1 of the excision unit's CONTROL register, HOLD, which drops the threshold
loop's update of each block while it is set (interface document, excision registers). It makes
release 1.3.1 of both blocks from release 1.3, which stays in the tree as the base. rtl/ equals the
RTL of release 1.3, and the scripts build the same netlists and routed DEFs as release 1.3. The layout change uses five spare cells of one cluster and the signal metals only.

The change consists of the files listed in the following table.

=============================  ====================================================================
File                           Content
=============================  ====================================================================
hold.patch                     the RTL change, made with ``git diff`` between the RTL of release 1.3
                               (5ae1a8a) and that of release 1.3.1 (98f6d28)
hold.tcl                       the change script, run on the base's routed database
agraffe_isu_hold.json          design description of agraffe_isu with the patched RTL and twelve runs
agraffe_isu_2ch_hold.json      the same for the derivative
=============================  ====================================================================

The sign-off configurations signoff/agraffe_isu_hold.toml and signoff/agraffe_isu_2ch_hold.toml use
these files with the limits of the specification, a frozen table that holds the change to its base,
and goals on the cells and nets that it may touch.

2 Build
=======

``make syn layout-final ECO=hold`` (with ``DESIGN=agraffe_isu_2ch`` for the derivative) builds the
change in build/hold (build/agraffe_isu_2ch/hold). The steps are as follows:

1. rtl/ is copied to build/hold/source/rtl and the patch is applied with no fuzz, so a patch that no
   longer applies exactly fails the build.
2. The patched copy is synthesized from its own folder, so its netlist is the one that the equiv
   check compares with the change's final netlist.
3. The base is built in build/flow (build/agraffe_isu_2ch/flow) when no routed DEF is there, and its
   routed DEF is checked against the md5 of release 1.3. Its stages up to routing are linked beside
   the change's build.
4. hold.tcl rewires the spare cells on the base's final database, and the flow's last steps write
   the final netlist, DEF, SPEF and GDS.

3 Bench runs
============

The bench takes at most twelve runs in a design description. agraffe_isu runs the eleven of its base
and excision_hold. The derivative's base already has twelve, so its change runs excision_hold in place
of lock_falling, and lock_falling and fft_saturation stand as extra runs of the change's
configuration. lock_falling is the run that the change can least reach. It never writes or reads a
register of the excision unit, so HOLD keeps its reset value of 0 and the threshold loop updates as
in the base, and lock_rising makes the same lock checks at the other edge. Extra runs count for coverage
and mutants but not at a release, so ``make checks-extra DESIGN=agraffe_isu_2ch ECO=hold`` simulates
both on the patched RTL and both netlists of the change.
