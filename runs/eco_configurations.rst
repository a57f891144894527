.. ------------------------------------------------------------------
.. eco_configurations.rst: base and change signed off from one tree
.. ------------------------------------------------------------------

==============================
Base and change configurations
==============================

1 Change
========

Release 1.3.1 had changed rtl/ itself and reached release 1.3 only by ``git archive 5ae1a8a``, so a
checkout or hand-off tarball without history built neither release, and the blocks' own
configurations signed off the change while none signed off the base (review finding D4-12). From
commit acded17 the tree holds release 1.3 as the base and the HOLD change in eco/:

* rtl/ equals the RTL of release 1.3, and ``make syn layout-final`` builds release 1.3 of each block
  from the checkout alone.
* eco/hold.patch is the RTL change between 5ae1a8a and 98f6d28. ``make syn layout-final ECO=hold``
  applies it with no fuzz to a copy of rtl/ in build/hold/source (build/agraffe_isu_2ch/hold/source
  for the derivative), synthesizes the copy, and runs eco/hold.tcl on the base's routed database
  after checking its DEF md5.
* signoff/agraffe_isu.toml and signoff/agraffe_isu_2ch.toml sign off the base, with no frozen table.
  signoff/agraffe_isu_hold.toml and signoff/agraffe_isu_2ch_hold.toml sign off the change with their
  locked limits, the frozen table against the base's DEF built in the same tree, and goals of no
  cell added, removed, resized or moved and at most 15 rerouted nets. Their design descriptions
  name the patched RTL, which the rtl check compares with the final netlist, and the equiv check
  compares the final netlist with the patched RTL's synthesized netlist.
* ``make signoff`` signs off the four configurations, each block's base before its change.

The files that build or check the base differ from release 1.3 only as listed in the following
table. None of them changes a built file, which section Hashes confirms.

=============================  ===================================================================
File                           Difference from 5ae1a8a
=============================  ===================================================================
Makefile                       DESIGN and ECO select one of four configurations; make signoff runs
                               all four; proof targets, the CI's proof of the final netlist
                               (layout-proof) and the change's CI steps; clean removes build/hold
flow/flow.mk                   the stages up to routing are the base's only when ECO is unset, and
                               flow/eco.mk is read for a change; targets of the stricter antenna
                               deck
flow/gate.tcl                  the placement gate applies the global connection rules before it
                               counts open supply pins (D4-9)
tools/tools.mk                 RTL and synthesis of a change from its patched copy; the CI's
                               equivalence target proves the synthesized netlist alone
tools/checks.mk                extra bench runs of the selected configuration at gate level
design.json                    fft_saturation joins the ten bench runs of release 1.3
tests/cases, model/            the fft_saturation cases and their generator, and HOLD in the model;
                               every case of release 1.3 is written again byte for byte
signoff/agraffe_isu_2ch.toml   fft_saturation as the derivative's extra bench run
scripts/                       new scripts of own checks, proofs and pictures; the floorplan
                               picture colours the spare cells
.ci/run                        make clean between the blocks; the patch program is installed
=============================  ===================================================================

2 Bench runs
============

The base configurations run the bench runs of release 1.3 and fft_saturation, which was added after
release 1.3 and passes on its RTL, but not excision_hold, which the base fails by design. The change
of agraffe_isu runs twelve: those of its base and excision_hold. The derivative's base keeps its
twelve runs of release 1.2 with fft_saturation as an extra run, so its change runs excision_hold in
place of lock_falling. lock_falling reads and writes no register of the excision unit, so HOLD keeps
its reset value of 0 there and the threshold loop updates as in the base, and lock_rising makes the
same lock checks at the other edge. lock_falling and fft_saturation are the change's extra runs,
which count for coverage and mutants but not at a release (signoff/pending, row extra-runs-2ch).

A scratch copy of the change's design description with lock_falling as a thirteenth run was tried
at 5211db2 under ``signoff run ... --only design``, and failed as before::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

3 Release runs
==============

A clean clone of commit 137c5c3 was placed beside the locked limits, so that the lock check applies,
with an empty build folder, and ran ``make -j2 signoff SIGNOFF_FLAGS=--release``, which signs off
each block's base and then its change, the two blocks side by side. Each configuration made its
synthesis, its layout to GDS on eight threads, the feed points, the hand-off views, the own checks,
the comparison of the views with flat timing and the sign-off command. The times in the following
table run from the start of the whole run (base) or from the base's verdict (change) to the
configuration's verdict, and for agraffe_isu_2ch_hold over its second run, given below.

=====================  ===================================================  ============
Configuration          Verdict                                              Time
=====================  ===================================================  ============
agraffe_isu            SIGNOFF PASS agraffe_isu: 30 passed                  24 min 9 s
agraffe_isu_hold       SIGNOFF PASS agraffe_isu_hold: 31 passed             26 min 25 s
agraffe_isu_2ch        SIGNOFF PASS agraffe_isu_2ch: 30 passed              28 min 34 s
agraffe_isu_2ch_hold   SIGNOFF PASS agraffe_isu_2ch_hold: 31 passed         24 min 15 s
=====================  ===================================================  ============

The bases list frozen, rebuilt, levels and faults as not applicable, and the changes rebuilt, levels
and faults. The changes' frozen check kept base_layers, clock_tree, pins, pin_order and outline and
held TopVia1 and TopMetal1 against the base's DEF, and their goals passed::

    PASS  frozen       7 of 7 items passed, 254 s
    PASS  goals        9 of 9 items passed, 0 s
          cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each),
          nets_rerouted 15 (at most 15)

The derivative's change did not reach its verdict in that run. Its sign-off command was stopped by
the kernel's out-of-memory killer after its slack check (8.5 GB resident), because the 862-rule DRC
runs of both bases (section DRC with all rules) had been started beside the two change runs, and the make target ended
with exit status 2. The other three configurations had passed. ``make signoff-config
DESIGN=agraffe_isu_2ch ECO=hold SIGNOFF_FLAGS=--release`` then ran in the same clone, with only the
bases' DRC runs beside it. It made the change's final stage again from the same base, with the same
netlist and DEF, and signed it off (its time in the table above). Its frozen check and goals gave the
same figures as those of agraffe_isu_hold.

4 Hashes
========

The following table gives the md5 of the files that the release runs built and signed, against the
records of releases 1.3 and 1.3.1. The content md5 is that of scripts/gds_content_md5.py, with the
dates of the GDS headers set to zero, and its reference is a rebuild of the release commit in a
scratch folder, 5ae1a8a for the bases and 98f6d28 (which rebuilds 5ae1a8a inside) for the changes.

=====================  ==========  ================================  ================================
Configuration          File        md5 of this run                   record (release 1.3 or 1.3.1)
=====================  ==========  ================================  ================================
agraffe_isu            netlist     1b66a249b0d5cd79a65fa81c9321fb56  equal
agraffe_isu            DEF         9cabe0557818da212668f9f11ed9dd0f  equal
agraffe_isu            GDS         73ccfc173e6bd6e01d5628e482110d05  98493f24520c5c708ad85f218d9e5528
agraffe_isu            content     996a58853a654b0dd6074bc047d6da91  equal to the rebuild of 5ae1a8a
agraffe_isu_hold       netlist     080a0fdee0296711555c577ccec47c47  equal
agraffe_isu_hold       DEF         20d744c6e1e47d7664e76ecf14c19374  equal
agraffe_isu_hold       GDS         211cc1b79ffad6aeab19b0559ddd7496  0da432a26017aa9a6d3d0e45e6f4e37c
agraffe_isu_hold       content     c0f08ee69ca53b44815f8d9d6df97018  equal to the rebuild of 98f6d28
agraffe_isu_2ch        netlist     cc1e209bda7acad3bed535d76e526818  equal
agraffe_isu_2ch        DEF         7b69994d5bf9b7b8c9e872f424181c9a  equal
agraffe_isu_2ch        GDS         dbbf12d358fde0c3ecf6d79f17e12257  b2ca2b57d75fc39705439a241e4b45c3
agraffe_isu_2ch        content     0e080897008ebb6cb203d4529b0286e3  equal to the rebuild of 5ae1a8a
agraffe_isu_2ch_hold   netlist     cdcfefe39be19d2355de312bc72838e4  equal
agraffe_isu_2ch_hold   DEF         673a53da15c069fa35034917eb577945  equal
agraffe_isu_2ch_hold   GDS         0f22b638ac58b2555ced35ec96f53278  9b865377e6a0302b3ad2e3a0a1253a10
agraffe_isu_2ch_hold   content     caced7c56380691d5a63f5f40f3cf24e  equal to the rebuild of 98f6d28
=====================  ==========  ================================  ================================

Every netlist and DEF equals its record. Every GDS differs from its record, because the GDS writer
stores the time of writing in the library header and in each of the 515 (518) structure headers;
without those dates each equals the rebuild of its release commit. The GDS md5 therefore changes at
every build, and the 862-rule DRC records of releases 1.3 and 1.3.1 do not stand for the files
signed here (section DRC with all rules).

The recording run in the working tree, started at acded17, found that the change's build ran the
base's last stage again after the base's verdict, and the flow then wrote the base's GDS once more with new dates. Since e11fba8 the change
builds its base only when the base has no routed DEF. In this run the sha256 of each signed GDS in
the sign-off report equals that of the file on the disk after all four runs.

5 DRC with all rules
====================

Each signed GDS was checked after its own verdict by the sign-off command's DRC alone, with all 862 rules of the
kit's deck, into an output folder of its own: ``signoff run signoff/<configuration>.toml --only drc
-j 4 --out build/signoff/<configuration>_drc862``.

All four passed with no marker, as the following table shows. The sha256 of the GDS file in each
DRC report equals the one in the report of the release run that signed it.

=====================  ================================================  ==========================
Configuration          Result                                            Time
=====================  ================================================  ==========================
agraffe_isu            PASS  drc  3 of 3 items passed, 862 rules, 0      2391 s (39 min 51 s)
agraffe_isu_hold       PASS  drc  3 of 3 items passed, 862 rules, 0      2326 s (38 min 46 s)
agraffe_isu_2ch        PASS  drc  3 of 3 items passed, 862 rules, 0      3048 s (50 min 48 s)
agraffe_isu_2ch_hold   PASS  drc  3 of 3 items passed, 862 rules, 0      2894 s (48 min 14 s)
=====================  ================================================  ==========================

The bases' runs shared the machine with the change runs, and the changes' runs with the CI run of
137c5c3. The SRAM macros are black boxes, as in every DRC run of the project.

Every one of these runs, and the DRC check of every release run above, notes that density was not
checked. The sign-off command runs the kit's density rules only when the configuration sets them
(``[decks] density``), and no configuration of the project does. The records of releases 1.2, 1.3
and 1.3.1 say that their release runs checked density, which these runs do not bear out; their logs
were not kept, so that statement was not checked again.

A scratch copy of signoff/agraffe_isu.toml with ``[decks] density = true`` (not committed) then ran
the drc check on the signed base GDS of agraffe_isu. Its density deck ended after 821 s and printed
the densities of the following table, and the run was stopped in the extra rules, before its
verdict. The layout has no fill, and every minimum density below is broken, with fill rules
(M1Fil.h to M5Fil.h, AFil.g) marked as well::

    Activ      Density % = 28.57%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.57%  [Min = 15.00%]
    Metal1     Density % = 22.22%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 11.37%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 13.08%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 12.22%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  9.61%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  8.50%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The same run of the derivative was stopped before its density deck ended. The specification's
statement that the density rules pass without fill is therefore wrong for agraffe_isu, and fill is
open (README, open items). Activ fill lies in the base layers, so a metal-only change cannot add it.

6 Own checks and extra runs
===========================

Every configuration's own checks passed in the release run: four-state reset of its RTL (the patched
copy for a change), both clock controller netlists, the scan shift of every chain of the routed
netlist, the floorplan and scan check, the routed shapes inside the L, the spare cells, insertion
delay and skew, utilization, and the comparison of the views with flat timing. The changes also
compared their mask layers and LEF abstract with the base::

    layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing,
                        Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing
    LEF abstract equal to the base

After the release runs, ``make checks-extra DESIGN=agraffe_isu_2ch`` and ``make checks-extra
DESIGN=agraffe_isu_2ch ECO=hold`` simulated the derivative's extra runs in the same clone, on the RTL (the patched copy for the change) and on the synthesized and final netlists, and
all passed with ``BENCH PASS``. The change's target also requires the base's final netlist to fail
excision_hold::

    agraffe_isu_2ch_hold  rtl, synth, final  lock_falling    2296 output samples, 25841 cycles
    agraffe_isu_2ch_hold  rtl, synth, final  fft_saturation  4224 output samples, 20121 cycles
    agraffe_isu_2ch_hold  base final         excision_hold   BENCH FAIL: cycle 4117: response 8 on
                                                             stream 0, word 1 is 00000331, the model
                                                             has 00000333
    agraffe_isu_2ch       rtl, synth, final  fft_saturation  4224 output samples, 20121 cycles

The default mutant draws caught 29 of 30 and 18 of 20 in agraffe_isu and its change, 29 of 30 and 18
of 20 in the derivative's base and 29 of 30 and 19 of 20 in its change. The survivors are those of
record release_1_3_1: the write enable of the delay64 line's SRAM wrapper in every configuration,
block_discard never reset, the excision count's condition in agraffe_isu, and in the derivative's
base the loop filter's result gate mutant (signoff/pending, row result-gate-mutant-2ch). Coverage
was 98.8% of lines and 97.9% of branches in agraffe_isu and its change, 99.1% and 98.2% in the
derivative's base, and 99.0% and 98.1% in its change.

7 CI
====

The CI keeps its steps for the base of each block (lock, design, bench, coverage and mutants, the
flow through global placement with its gate and floorplan check, the proof of the synthesized
netlist, the equiv check of the final netlist, and early sign-off) and adds three for the change:
the patch applied to a copy of the RTL, the change's bench on the patched RTL with excision_hold
among its runs (``--only lock,design,bench``), and the equiv and frozen checks of the change's
layout. The first CI of acded17 failed at the change's bench, which ran before any target had made
the patched copy::

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 52 named files do not exist: build/hold/source/rtl/agraffe_pkg.sv, ...

Commit 5211db2 makes the bench wait for the copy. A clean clone of 5211db2 and one of 137c5c3, each
with an empty HOME and only PATH set, then ran ``.ci/run`` and passed. The build folder was measured
with du every 20 s, as in record ci_disk.

==========  ============  ==============================  ====================================
Commit      Time          Largest build, first / second   Machine shared with
==========  ============  ==============================  ====================================
5211db2     25 min 19 s   3.7 GB / 4.5 GB                 the recording run of all four
137c5c3     25 min 36 s   3.6 GB / 4.5 GB                 two 862-rule DRC runs
==========  ============  ==============================  ====================================

/tmp held at most 2 MB. The time and the disk stay near those of record ci_disk (21 to 26 min, 3.4
and 4.2 GB), since the change's build links the base's stage databases and its synthesis and final
stage replace the rebuild of release 1.3 that the CI made before.

8 Not checked
=============

The release runs were not repeated in a second clone. The equivalence checker's own proof of the
placed and final netlists ends inconclusive on the spare flip-flops (signoff/pending, row
own-layout-proof); the sign-off command's equiv check proves them. The derivative's change counts
lock_falling and fft_saturation only for coverage and mutants (row extra-runs-2ch).
