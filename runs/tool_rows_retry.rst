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

2 Outcome
=========

Both rows stay in signoff/pending, with the retry written into each.
