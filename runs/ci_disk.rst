.. ------------------------------------------------------------------
.. ci_disk.rst: disk use of the CI with the rebuild of release 1.3
.. ------------------------------------------------------------------

==================
CI disk space
==================

1 Failed run
============

The CI of commit 834c18a stopped after 844 s, in the derivative's rebuild of release 1.3, while its
placement stage wrote a DEF::

    [ERROR ODB-0172] Cannot write DEF file .../build/agraffe_isu_2ch/release_1_3/build/agraffe_isu_2ch/flow/results/ihp-sg13g2/agraffe_isu_2ch/base/3_place.def: No space left on device (os error 28)
    make: *** [flow/eco.mk:29: eco-base] Error 2

The first block's whole build was still on the disk. A clean clone of the same commit, run here
with an empty HOME and only PATH, ran every target to the derivative's early sign-off (its exit code
was not kept) in 24 min 20 s and held 4.5 GB (du -m) once the first block
had finished and 10 GB at its end: 2.3 GB for the derivative's release 1.3 rebuild and 2.3 GB for
its change build, which held a copy of every stage database of that rebuild.

2 Fix and runs
==============

Commit 141d57b links the stage databases of release 1.3 into the change's build instead of copying
them (the whole flow deletes the links before its first stage), and the test command runs ``make
clean`` between the blocks. The build folder was measured with du every 15 s in two CI runs from
clean clones, with an empty HOME and only PATH.

============ ========== ========================= =========================== ================
Commit       Result     Largest build, first       Largest build, derivative   Run time
                        block
============ ========== ========================= =========================== ================
834c18a      ran here   4.5 GB, kept               10 GB with the first        24 min 20 s
141d57b      pass       3.4 GB                     4.2 GB                      26 min 28 s
194a154      pass       3.4 GB                     4.2 GB                      21 min 22 s
============ ========== ========================= =========================== ================

The run of 141d57b shared the machine with equivalence trials; /tmp stayed at 30 MB in the run of
194a154. The final DEFs of the 141d57b run, and the derivative's of the 194a154 run, have the md5 of
release 1.3.1. The CI's own disk limit is not known; the failed run reached it at about 5.3 GB of
build, as estimated from the stages it had written (review finding D4-11).
