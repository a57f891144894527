.. ------------------------------------------------------------------
.. release_1_6.rst: short dsp reset, clock trees and release runs
.. ------------------------------------------------------------------

==========================================
Release 1.6: short dsp reset and new trees
==========================================

Release 1.6 mends the command unit's reset for a dsp_rst_n pulse that no clk_dsp edge samples
(record short_reset), and lays out both blocks again from that RTL. agraffe_isu is closed at the
speed grade and signed off at both grades, as in release 1.5, and the derivative at 122.88 MHz.

1 Layout runs
=============

Three layouts of agraffe_isu were made from the mended RTL. Each was judged by the sign-off
command's slack and power checks of agraffe_isu_135 on the routed layout, and by the fill timing.
Release 1.5 was built again from commit 99bcd49 for the comparison. It gave the released netlist and
DEF (4c7b2730e62c74ef1ee085c1345fc39f, 3f15775f58ea4bf5e1a2382ab320081f). The following table gives
the figures at 135.168 MHz. Setup and hold are the worst of every mode and corner, and clock-tree
power is that of make clock-power-split.

=====  ========================================  ========  ========  ========  ========  =========  ======
Run    Tree                                      Setup     Hold      Power     Clock     Main tree  Leaves
                                                 (ns)      (ns)      (mW)      (mW)      buffers
=====  ========================================  ========  ========  ========  ========  =========  ======
1.5    builder's slew aim, release 1.5           +0.076    +0.083    85.44     14.18     792        637
A      builder's slew aim                        +0.141    +0.071    86.72     15.74     1,081      889
B      leaves at 0.1 ns                          +0.004    +0.024    84.84     13.91     732        611
C      leaves at 0.1 ns, every level for reads   +0.131    +0.046    85.00     13.93     732        611
=====  ========================================  ========  ========  ========  ========  =========  ======

Run A (commit 0b0122d) met timing but missed the speed grade's power goal of 86.2 mW by 0.52 mW. Its
main tree of clk_dsp held 289 more buffers than release 1.5's with nearly the same sinks (8,419 against
8,414) and the same spread of registers (6.5 registers in each occupied square of 40 um in both). The
builder aims at 83.6 ps of clock slew at the registers where the rows have room, and it split the
clusters of eight registers to meet that aim. Release 1.5's tree had 534 full leaves and reached
99.7 ps at its registers, while run A's had 75 and reached 91.2 ps. The derivative showed the same
(1,085 buffers, 115 full leaves, 15.94 mW against 14.99 mW).

Run B gave the leaves an aim of 0.1 ns (CTS_LEAF_SLEW). The leaves filled again and the clock power
fell by 1.8 mW, but the spectrum buffer's read fell to +0.004 ns. Its read clock was not moved,
because the buffer just above its leaf gained nothing: the capture registers stand on the same leaf
and arrived earlier with the pin (read slack -0.061 ns at the leaf, -0.068 ns one level up, +0.023 ns
two levels up and +0.120 ns three levels up with three delay cells, at the placement estimate). The
fill timing of run B also wrote its filled setup slack in func as -0.0000 and passed it. The rows
now keep six decimals, and a slack rounded to zero from below counts as negative.

Run C tries every level up the tree for each read clock (flow/macro_clocks.tcl). All four reads kept
0.19 ns or more at the placement estimate (code buffer +0.297, sample buffer +0.273, spectrum buffer
+0.219 and time buffer +0.194 ns). Its layout is the release layout.

The derivative's first layout lost 28.0 ps of setup to the grounded fill in shift (record
fill_keep_out, section 5), and the fill now keeps 1.5 um from the critical nets. With the leaf aim its
tree took 931 buffers and 14.83 mW of clock power.

2 Figures of the release layouts
================================

The figures of run C and of the derivative with the new trees are given in the following table. The
fill cost is that of make layout-fill-timing at the slow corner, worst of the modes.

================================  ==============  ==============  ==============
Figure                            agraffe_isu     agraffe_isu     agraffe_isu
                                                  _135            _2ch
================================  ==============  ==============  ==============
clk_dsp period (ns)               8.138           7.398           8.138
power_mw                          77.27           85.00           82.58
clock-tree power (mW)             12.67           13.93           14.83
setup_slack_ns                    +0.131          +0.131          +0.147
hold_slack_ns                     +0.046          +0.046          +0.037
grounded fill's setup cost (ps)   12.3 (shift)    12.3 (shift)    11.6 (shift)
wire_length_um                    3,206,783       3,206,783       3,911,477
synth_cells                       52,152          52,152          63,320
================================  ==============  ==============  ==============

The worst setup path of agraffe_isu at both grades is the parity lock sampler's bound of 1.0 ns, which
does not depend on the period. The least hold of agraffe_isu (+0.046 ns) is in shift at the fast corner,
from u_capture.u_write.gray_pointer[6] to its synchronizer, and that of the derivative (+0.037 ns) is in
func at the fast corner. Both are below the aim of +0.050 ns of record shift_hold, and above zero after
the 0.05 ns of hold uncertainty that the constraints take off every hold slack.

3 Release runs
==============

Two clean clones of commit c51484f were placed beside the locked limits with empty build folders. The
first ran ``make signoff-agraffe_isu SIGNOFF_FLAGS=--release`` in 2,044 s (34 min 4 s), was then
brought to commit dd1010c, whose only change that a build reads is the recorded figures of
agraffe_isu_135 (runs/signoff.csv), and ran ``make signoff-agraffe_isu_135 SIGNOFF_FLAGS=--release``
on the same layout in 1,380 s (23 min 0 s). The second ran ``make signoff-agraffe_isu_2ch SIGNOFF_FLAGS=--release``
in 2,330 s (38 min 50 s), beside the first. Each target made synthesis, the layout to the filled GDS,
the hand-off views and the project's own checks (four-state reset, short dsp reset, both controllers
at the configuration's periods, scan shift, floorplan, windows, outline, spares, clock trees,
utilization, views against flat timing and the fill timing), and each passed. The sign-off command
ended as follows::

   SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agraffe_isu_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The builds are identified by the md5 of the following files. The GDS content md5 leaves out the
dates that the GDS records (scripts/gds_content_md5.py).

================  ================================  ================================  ================================  ================================
Block             synth.v                           final.def                         final.gds                         GDS content
================  ================================  ================================  ================================  ================================
agraffe_isu       4d47ea76891bd682a60bd078bcaa9227  bf05f9799ac0f4980cc387bb11fb64ec  dc3b33893369a8ce363a3776511489cb  0932b2f5cf9cde3d6be1db1c78f49d32
agraffe_isu_2ch   d2c238e9728178e0079151acda273cd1  2321d80c8f654c21ea60e720673c22ae  46a8ce54d6c301d675c40e284c558667  e6910ca50e288d887d7c4518f6b01200
================  ================================  ================================  ================================  ================================

The own checks of the release runs gave the figures in the following table.

================================  ==============  ==============
Figure                            agraffe_isu     agraffe_isu_2ch
================================  ==============  ==============
clk_dsp insertion / skew, slow    2.37 / 0.49 ns  2.51 / 0.31 ns
farthest register from a spare    131.6 um        133.7 um
  flip-flop
spare cell clusters               104             122
longest scan chain (cells)        1,200           1,391
views against flat timing         within 15 ps    within 15 ps
================================  ==============  ==============

4 After the release
===================

``make layout-antenna-strict`` ran on the release GDS of each clone and found no violation in any of
its 31 categories (agraffe_isu in 19 min 53 s, the derivative in 24 min 49 s). A clean clone of
dd1010c ran ``.ci/run`` with an empty HOME in 39 min 1 s and passed. ``make density`` ran on the
release GDS of each clone and ended OPEN, with only the pending rows failing (TopMetal2 and the two
windows over the notch), in 2,345 s and 2,832 s. Inside the L those windows hold 39.4% and 36.8%
Activ and 40.0% to 61.3% of Metal1 to Metal5 in agraffe_isu, and 39.5% and 36.8% and 42.5% to
63.1% in the derivative (the deck's own marker text). The short dsp reset is simulated
on the RTL only.

5 Documents after the release
=============================

Commit a655b2f changes three register statements of the documents (channel count register 0x0F0,
channel status bit 8, capture LOCK_STATUS reset value) and a comment of the short dsp reset
testbench; no RTL or layout changes. ``make checks-short-reset`` passed again, and a clean clone of
a655b2f ran ``.ci/run`` with an empty HOME and only PATH set in 30 min 50 s and passed, with the
proofs of both final netlists and the early check of all three configurations. The placed netlist
of agraffe_isu in that clone has the md5 74097b4339b4562eb86c7fd0c9d49319, the same as the
machine's own build of the release layout. A clean clone of 90687ac (records of these runs, one interface row
reworded, the controller runs redone when the periods' source changes) ran ``.ci/run`` the same way
in 34 min 16 s and passed.
