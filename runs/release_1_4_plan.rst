.. ------------------------------------------------------------------
.. release_1_4_plan.rst: plan of release 1.4 of both blocks
.. ------------------------------------------------------------------

===================
Release 1.4 plan
===================

1 Scope
=======

Release 1.4 is the next base of agraffe_isu and agraffe_isu_2ch, built in full from RTL to GDS. Pins,
outlines, die areas, latency, throughput and function stay those of release 1.3.1, HOLD included.
The base layers may change, so the findings of releases 1.3 and 1.3.1 that a metal-only change could
not fix are fixed here at their causes. Each change is judged at placement or after the clock tree,
and only a layout that is nearly closed is routed. A target that three well-founded attempts miss
is listed in signoff/pending with the best figure and its limit.

2 Changes
=========

The planned changes are listed in the following table, with the figure that each must reach.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Item
     - Change
     - Method
     - Target
   * - 1
     - HOLD in the RTL
     - The RTL change of release 1.3.1 is applied to rtl/. The metal-only change (eco/) and its two
       sign-off configurations leave the tree, and excision_hold counts at the release in both
       blocks. The derivative's twelfth run stays the one that release 1.3.1 chose (lock_falling
       extra).
     - Bench, coverage and mutants pass. Releases 1.3 and 1.3.1 stay buildable from commit bbb60cb
       with their md5s.
   * - 2
     - Even placement of the derivative
     - The cause of the empty east part between the two code memories is read from the placed DEF
       first: the channel regions, the placement density and the memories' nets. The regions are
       then reshaped or dropped.
     - Every 200 x 200 um window of the standard-cell area outside the macros and halos holds logic
       cells, measured by an own script on the placed DEF. Wire length below 4,518,138 um, setup
       not below release 1.3's.
   * - 3
     - Larger clock-gate clusters
     - The gate copies per leaf (944 and 1,103) are replaced by fewer copies, each driving a subtree
       that the tree builder builds below it, with the gated branches balanced against the free
       ones.
     - Clock-tree power at the workload 15% below release 1.3's, counted as record power_breakdown
       counts it. Enable timing met in func and capture at every corner, insertion at most 2.7 ns
       and skew at most 0.6 ns, total power not above 81.34 and 87.46 mW.
   * - 4
     - Spares near every register
     - The spare report measures the farthest register. The site grid, the cluster size and the
       chains' share of spare flip-flops are changed so that more sites fit within the chain limits.
     - At most 150 um from every register to a spare flip-flop, chains within 1,200 and 1,400 cells.
   * - 5
     - Hold margin in shift mode
     - The fast-corner shift paths of release 1.3 are read to find why repair left them below its
       margin. Repair then sees the shift mode's clocking, or the cause is removed.
     - Hold slack at least +0.050 ns in every mode at the fast corner.
   * - 6
     - Fill
     - A scripted stage after routing fills Activ, GatPoly, Metal1 to Metal5 and TopMetal1 with the
       kit's fill rules. TopMetal2 stays unfilled, because the chip runs its straps there. The
       sign-off configurations set the kit's density deck.
     - The density rules pass on every layer that the block owns. DRC, LVS, routing and IR of the
       release configurations run on the filled layout. The timing effect of the metal fill is
       either in sign-off's extraction or measured and recorded.
   * - 7
     - Release
     - Both blocks are signed off with --release from clean clones beside the locked limits, and the
       862-rule DRC runs on each signed GDS.
     - SIGNOFF PASS in every mode at the slow, typical and fast corners, every other figure within
       the specification's limits, record release_1_4 with the md5s.

3 Order
=======

Items 1 and 6 do not depend on the layout and are made first. Items 2 to 5 are tried side by side
on separate build folders of the same base, each judged at placement or after the tree, and merged
one at a time, each merge followed by a full layout of both blocks. The release runs start once a
merged layout of both blocks closes timing at global route.

4 Risks
=======

* Fewer gate copies raise each gate's fanout and the insertion delay below it. The enable paths then
  start later relative to the gate's clock, so enable setup shrinks.
* More spare sites add flip-flops to the chains, which are at 1,200 and 1,393 cells of 1,200 and
  1,400.
* Fill adds capacitance to every net beside it. Without a margin the least setup slack (+0.248 ns)
  may fall.
* Fill and the 862-rule DRC lengthen each release run, and two release runs beside two DRC runs ran
  out of memory in the runs of 137c5c3.
