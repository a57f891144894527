.. ------------------------------------------------------------------
.. tool_rows_retry.rst: the two 'tool:' pending rows tried again
.. ------------------------------------------------------------------

=====================
'tool:' rows retried
=====================

1 Runs
======

Both rows whose reason starts with 'tool:' were tried again on commit 834c18a, with the sign-off
command 1.6d and the tool versions of the flow tools document.

extra-runs-2ch
    A scratch copy of the derivative's design description with excision_hold as a thirteenth bench
    run, under ``signoff run signoff/agraffe_isu_2ch.toml --only design,bench``::

        FAIL  design       13 of 14 items passed, 2 s
                fail bench/runs: 13 runs (at most 12)
        PASS  bench        18 of 18 items passed, 14 s

own-layout-proof
    The equivalence checker's layout job on the final netlist of the CI build of 834c18a (release
    1.3.1 layout) ended inconclusive again, with the unused spare flops as registers without a
    partner. The keys that let such registers go were refused with registers paired and free, in
    three modes; the key that they ask for needs plain clock controls, and with both the candidate
    was refused because 8,301 of its 9,453 storage cells have no reset (Flow tools, section
    Equivalence).

Retry at a655b2f
----------------

Both rows were tried again on 2026-12-25 at a655b2f, with the same sign-off command (1.6d) and
equivalence checker (0.14.0) as at release 1.6.

extra-runs-2ch
    The scratch copy with lock_falling as a thirteenth run::

        FAIL  design       13 of 14 items passed, 1 s
                fail bench/runs: 13 runs (at most 12)
        PASS  bench        18 of 18 items passed, 9 s

own-layout-proof
    The layout job on agraffe_isu's placed netlist (md5 74097b43…) ended INCONCLUSIVE with unmatched
    registers: 342 registers without a partner, 141 spare flip-flops and 115 cloned clock gates
    among them, and 110 points not compared in full. The proof of the synthesized netlist
    (4d47ea76…) against the RTL in the same run ended EQUIVALENT.

2 Outcome
=========

Both rows stay in signoff/pending, with the retries written into each.
