.. ------------------------------------------------------------------
.. release_1_3_1.rst: metal-only change of both blocks for the HOLD bit
.. ------------------------------------------------------------------

===============
Release 1.3.1
===============

1 Change and runs
=================

Release 1.3.1 is commit 98f6d28. It adds the HOLD bit of the excision unit (CONTROL bit 1,
specification and interface document, excision registers) to both blocks as a metal-only change of
release 1.3. At that commit the RTL gained the bit in rtl/, and the layout was the routed layout of
release 1.3, rebuilt from commit 5ae1a8a and checked against its DEF md5, with the change made on
spare cells by connections alone (flow/eco.mk, flow/eco_hold.tcl of that commit). The build reached the release 1.3 layout by
``git archive 5ae1a8a`` into build/release_1_3 (build/agraffe_isu_2ch/release_1_3 for the derivative)
and ``make syn layout-final`` there, and copied its stages beside its own build.

From commit acded17 the change is built from eco/ on the base in the same tree. ``make syn
layout-final ECO=hold`` (with ``DESIGN=agraffe_isu_2ch`` for the derivative) applies eco/hold.patch to
a copy of rtl/, synthesizes it into build/hold/syn, builds the base in build/flow, checks its DEF
against the release 1.3 md5 and runs eco/hold.tcl (formerly flow/eco_hold.tcl) on its routed database
into build/hold/flow. ``make signoff-config ECO=hold`` signs it off with signoff/agraffe_isu_hold.toml
(signoff/agraffe_isu_2ch_hold.toml). Record eco_configurations gives those runs, whose netlists and
DEFs equal the hashes of section 4. The verdicts and figures below are those of commit 98f6d28, kept
as history.

Two clean clones of commit 98f6d28 were placed beside the locked limits, each with an empty build
folder, and both runs were started at once:

* ``make signoff SIGNOFF_FLAGS=--release`` for agraffe_isu, in 25 min 33 s;
* ``make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release`` for the derivative, in
  31 min 33 s.

Two earlier pairs of release runs were stopped before their verdicts. The first, of commit c44c0e7,
was stopped to add the CONTROL read at reset to excision_hold (review finding D4-10). The second, of
commit 491dd18, was stopped when its log showed the import of release 1.3 running a second time
ahead of the own checks, which copied release 1.3's final netlist over the change's (D4-8). The
derivative's run of 98f6d28 was started once more from a new empty build folder, because its first
start found files in its sign-off folder that a stopped run had left.

Each run rebuilt release 1.3 and checked its DEF md5, made the change, the final netlist, SPEF and
GDS, the hand-off views, the own checks (the layer comparison among them), the comparison of the
views with flat timing and the sign-off command with the frozen check. After its run, each clone ran
the sign-off command's DRC alone with all 862 rules on the GDS file that its release run had signed.

2 The change on spare cells
===========================

The change script takes the spare cluster nearest the cells that the change joins and uses five of
its cells, as listed in the following table. It changes connections only, so that each touched net
loses its wires and is routed again, and then checks fanout and antennas.

===============  ==================  ======================  ==============================================
Block            Instance            Cell                    Function
===============  ==================  ======================  ==============================================
agraffe_isu      spare_c32_flop0     sg13g2_sdfrbp_1         HOLD register, its reset on the unit's reset
agraffe_isu      spare_c32_mux0      sg13g2_mux2_1           load of request_wdata[1] with CONTROL
agraffe_isu      spare_c32_and0      sg13g2_and2_1           step_valid and not HOLD, into sum_valid
agraffe_isu      spare_c32_oai0      sg13g2_o21ai_1          read-back term of HOLD at offset 0x000
agraffe_isu      spare_c32_inv0      sg13g2_inv_1            polarity of the read-back term
agraffe_isu_2ch  spare_c35_flop0 to  the same five cells     the same functions
                 spare_c35_inv0
===============  ==================  ======================  ==============================================

The cluster stands 78.8 um (agraffe_isu) and 50.8 um (derivative) from the centroid of the
registers and gates that the change joins. The HOLD register's reset and scan enable are those that
its spare flop had in the base, and its scan data input stays on its chain, so the change leaves the
clock trees and the chains as they were. No buffer was needed: the worst path through the change at
the slow corner, from the change script's own extraction, runs from request_offset[7] through the
offset decode, the spare o21ai and inverter to reg_rdata[1], with +3.881 ns of setup slack
(agraffe_isu), and the worst hold through the change is the HOLD register's own load, +0.251 ns at
the fast corner (+3.931 and +0.259 ns in the derivative)::

    u_excision.u_registers.request_offset[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   2.458
    remap16364/X (sg13g2_or4_1)                                                3.117
    _062521_/Y (sg13g2_nor2_1)                                                 3.526
    _067315_/Y (sg13g2_nand4_1)                                                4.079
    _067316_/Y (sg13g2_inv_1)                                                  4.487
    _075272_/Y (sg13g2_a22oi_1)                                                4.832
    spare_c32_oai0/Y (sg13g2_o21ai_1)                                          4.983
    spare_c32_inv0/Y (sg13g2_inv_1)                                            5.190
    _075275_/Y (sg13g2_a21oi_1)                                                5.602
    slack (MET)                                                                3.881

The router's checker found no violation on the changed layout other than the 13 markers at the ADC
pins that every layout of the block has (record notch_markers), and check_antennas none, so no spare
diode and no jumper was needed. The base had every cell the change needed within 80 um.

3 Frozen check and masks
========================

The frozen check of both release runs compared the final DEF with the release 1.3 DEF of its block
(start, md5 in record release_1_3), keeping base_layers, clock_tree, pins, pin_order and outline, and
holding TopVia1 and TopMetal1, which carry the supply grid. It passed with the following figures::

    agraffe_isu      PASS  frozen  7 of 7 items passed   cells_added=0 cells_removed=0 cells_resized=0
                                                         cells_moved=0 nets_rerouted=15
    agraffe_isu_2ch  PASS  frozen  7 of 7 items passed   cells_added=0 cells_removed=0 cells_resized=0
                                                         cells_moved=0 nets_rerouted=15

Its layers key names the layers that must not change. A first trial that listed the signal metals
that the change uses, Metal1 to Metal5 and Via1 to Via4, failed on every rerouted net (review
finding D4-7). No except entry was needed.

The project's layer comparison (``make layout-layer-compare``, scripts/gds_layer_compare.py) of the
release 1.3 and 1.3.1 GDS files gives the same mask layers for both blocks::

    layers that differ: Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing,
                        Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing

Every other layer, TopVia1 and TopMetal1 among them, and every placement of a library cell are the
same; only the placements of via cells differ. Compared with itself, the release 1.3 GDS gives
``layers that differ: none``. Metal1 differs only by the landing pads of new Via1 cuts.

``make handoff-lef-compare`` built the hand-off views of release 1.3 in its rebuilt folder and
compared its LEF abstract with that of release 1.3.1 in each clone: ``LEF abstract equal to release
1.3`` for both blocks, so the pins, their shapes and the obstructions are unchanged.

4 Hashes
========

The following table gives the md5 of the files that the release runs built and signed.

===============  ===================  ================================
Design           File                 md5
===============  ===================  ================================
agraffe_isu      synthesized netlist  080a0fdee0296711555c577ccec47c47
agraffe_isu      routed DEF           20d744c6e1e47d7664e76ecf14c19374
agraffe_isu      GDS                  0da432a26017aa9a6d3d0e45e6f4e37c
agraffe_isu_2ch  synthesized netlist  cdcfefe39be19d2355de312bc72838e4
agraffe_isu_2ch  routed DEF           673a53da15c069fa35034917eb577945
agraffe_isu_2ch  GDS                  9b865377e6a0302b3ad2e3a0a1253a10
===============  ===================  ================================

The synthesized netlist is that of the 1.3.1 RTL, against which the equiv check compares the
changed layout's netlist. The DEFs equal those of the working tree's builds. Each run's rebuild of
release 1.3 passed its md5 check (``final.def: OK``).

5 Verdicts
==========

agraffe_isu::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  slack        63 of 63 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  frozen       7 of 7 items passed, 274 s
    PASS  power        4 of 4 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 584 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  lvs          13 of 13 items passed, 898 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 945 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu: 31 passed; not applicable: rebuilt, levels, faults

agraffe_isu_2ch::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  slack        63 of 63 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  frozen       7 of 7 items passed, 368 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  gatesim      24 of 24 items passed, 751 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  rtl          7 of 7 items passed, 1118 s
    PASS  lvs          13 of 13 items passed, 1154 s
    PASS  drc          3 of 3 items passed, 1181 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS agraffe_isu_2ch: 31 passed; not applicable: rebuilt, levels, faults

The other checks of both runs (design, size, structure, placement, antenna, grid, crossings,
parasitics, electrical, corners, exceptions, clocks, constrained, sdc, macros, routing) passed too.
Every mode was timed at the slow, typical and fast corners. The equiv check proved 8,368 of 8,368
register next states of agraffe_isu's final netlist equal to the resynthesized 1.3.1 netlist, the
HOLD register on its spare flip-flop among them, and the rtl check found no difference from the
RTL in 64 random runs of 20,000 cycles.

The DRC runs with all 862 rules, on the GDS files of the md5s above, passed with no marker::

    agraffe_isu      PASS  drc          3 of 3 items passed, 2309 s   (38 min 29 s)
    agraffe_isu_2ch  PASS  drc          3 of 3 items passed, 2890 s   (48 min 10 s)

Both noted that density was not checked in that run; the release runs checked it.

The main figures, against release 1.3, are given in the following table.

==============================  ============  ============  ============  ============
Figure                          1.3           1.3.1         1.3           1.3.1
                                agraffe_isu   agraffe_isu   _2ch          _2ch
==============================  ============  ============  ============  ============
power_mw                        81.34         81.34         87.46         87.46
setup_slack_ns                  +0.248        +0.248        +0.248        +0.248
hold_slack_ns                   +0.024        +0.024        +0.072        +0.072
synth_cells                     51,754        51,941        63,268        63,028
wire_length_um                  3,066,300     3,067,081     4,518,138     4,518,603
lines / branches (%)            98.7 / 97.8   98.8 / 97.9   99.1 / 98.2   99.1 / 98.2
mutants, all / control          29 / 18       29 / 18       29 / 18       29 / 19
==============================  ============  ============  ============  ============

The own checks gave the release 1.3 figures for insertion delay and skew (clk_dsp 2.18 / 0.32 ns and
2.36 / 0.40 ns at the slow corner), utilization (54.5% and 55.1% routed) and the scan chains (30,945
and 35,773 bits shifted with no mismatch), since cells, trees and chains are unchanged. The views lie
within 9.5 and 10.2 ps of flat timing.

6 Bench runs of the change
==========================

The released block runs excision_hold as one of its twelve bench runs, so the sign-off command's
bench and gatesim checks simulate it on the RTL and on the synthesized and final netlists. The
derivative keeps the twelve runs of release 1.2, the most that the bench takes, and runs
excision_hold and fft_saturation as extra bench runs of its configuration, which the sign-off command
counts for coverage and mutants but not at a release (signoff/pending, row extra-runs-2ch). The
project's ``make checks-extra DESIGN=agraffe_isu_2ch`` simulates both on the RTL, the synthesized
netlist and the final netlist, and requires the release 1.3 netlist to fail excision_hold:

In the derivative's release clone after its run, all six runs passed (``BENCH PASS``)::

    rtl, synth, final  fft_saturation  4224 output samples checked, 20121 cycles
    rtl, synth, final  excision_hold   1792 output samples checked, 10393 cycles
    release 1.3 final  excision_hold   BENCH FAIL: cycle 4117: response 8 on stream 0, word 1 is
                                       00000331, the model has 00000333

The netlist runs start from X with the kit's cell models and no delays.

Five directed HOLD mutants in scratch copies of the RTL (HOLD reset to 1, not read back, ignored by
the loop, stuck at 1, loaded from bit 0) each fail excision_hold on both blocks. The first, a HOLD that
resets to 1, passed every run of both blocks until the case read CONTROL at its reset value, because
every case writes CONTROL before the loop's first update.

The default draws of the release runs caught 29 of 30 and 18 of 20 (agraffe_isu) and 29 of 30
and 19 of 20 (derivative), with survivors that release 1.3 had too (an SRAM wrapper's write enable
of the delay64 line, block_discard never reset, and in agraffe_isu the excision count's bin_valid
condition). No drawn mutant lies in the HOLD logic.

7 Stricter antenna deck
=======================

After the release, ``make layout-antenna-strict`` ran the kit's antenna rules with diffusion counted
layer by layer on the final GDS of builds of commit 8b61339, whose DEFs have the md5 of release 1.3.1
(20d744c6e1e47d7664e76ecf14c19374 and 673a53da15c069fa35034917eb577945). The runs took 1026 s and
1282 s on one core. Their reports follow, with the GDS paths written relative to the checkout; at
that commit the change was built in build/flow, where the base is built from commit acded17 on::

    Stricter antenna deck on build/flow/final.gds (top agraffe_isu)
    categories reported: 31
    PASS no violation in any category

    Stricter antenna deck on build/agraffe_isu_2ch/flow/final.gds (top agraffe_isu_2ch)
    categories reported: 31
    PASS no violation in any category

``make layout-antenna-strict-faults`` passed: the kit's deck found no violation on the drawn fault
and the stricter deck found Ant.b_Metal1 to Ant.b_TopMetal2 (project checks, section Stricter
antenna deck).

8 Not checked
=============

The own proof of the final netlist by the equivalence checker ends inconclusive on spare flip-flops
(Flow tools, section Equivalence); the sign-off command's equiv check proves it.
