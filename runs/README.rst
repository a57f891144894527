.. ------------------------------------------------------------------
.. README.rst: table of the layout runs
.. ------------------------------------------------------------------

=============
Layout runs
=============

1 Runs
======

Every run takes a synthesized netlist of agraffe_isu through floorplan, global placement and
detailed placement (stage 3_place), with the scan cells swapped in and eight chains stitched. The
first four runs stopped there; their timing is read on the placed design with ideal clocks,
estimated wires, 5% on-chip variation and the specification's uncertainties, setup at the slow
corner and hold at both corners. The later runs went to GDS (stage 6_final). For the two sign-off
runs, WNS and hold are the sign-off command's worst slack over the three modes and the three corners,
with extracted parasitics, and DRC is the kit's deck.

The table below lists the runs in the order in which they were made. WNS and TNS count the paths
that clk_dsp launches and captures, ports included. clk_adc kept more than 8 ns of slack in every
run. Overflow is the placer's final density overflow, and area is the cell and macro area of the
placed design. Utilization is that area over the L-shaped core.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 8 8 8 9 8 8 9

   * - Run
     - Netlist
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
     - Utilization
   * - two_channel_trial
     - two channels, 86,886 cells
     - 3_place
     - +0.35
     - 0.00
     - -0.67
     - 0.100
     - not routed
     - 2.377
     - 49.4%
   * - one_channel
     - 7a5d735, 63,756 cells
     - 3_place
     - +0.08
     - 0.00
     - -0.67
     - 0.099
     - not routed
     - 1.917
     - 49.6%
   * - tie_sharing
     - 7a5d735, 63,756 cells
     - 3_place
     - -1.12
     - -6.96
     - -0.68
     - 0.100
     - not routed
     - 1.917
     - 50.7%
   * - placement_repair
     - 15b4aa0, 63,836 cells
     - 3_place
     - +0.36
     - 0.00
     - -0.68
     - 0.099
     - not routed
     - 1.913
     - 50.5%
   * - slimmed_netlist
     - 84dba67, 53,247 cells
     - 6_final
     - +0.17
     - 0.00
     - see record
     - 0 (global route)
     - not run
     - 1.714
     - 51.6%
   * - first_full_signoff
     - 5982fe8, 53,247 cells
     - 6_final
     - +0.115
     - 0.00
     - +0.019
     - 0 (global route)
     - 0
     - 1.747
     - 51.6%
   * - outline_trial
     - 5982fe8, 2570 x 1560 um
     - 6_final
     - +0.14
     - 0.00
     - not run
     - 0 (global route)
     - 13 router markers
     - 1.762
     - 52.5%
   * - final_signoff
     - 9d29e5a, 53,247 cells
     - 6_final
     - +0.178
     - 0.00
     - +0.032
     - 0 (global route)
     - 0
     - 1.752
     - 51.7%
   * - closure_signoff
     - a092b30, 53,247 cells
     - 6_final
     - +0.178
     - 0.00
     - +0.032
     - 0 (global route)
     - 0
     - 1.752
     - 51.7%
   * - release_1_0
     - 3a611b7, 53,247 cells
     - 6_final
     - +0.178
     - 0.00
     - +0.032
     - 0 (global route)
     - 0
     - 1.752
     - 51.7%
   * - derivative_layout A
     - b54bb34, agraffe_isu_2ch, 65,732 cells
     - 6_final
     - +0.240
     - 0.00
     - +0.041
     - 0 (global route)
     - 13 router markers
     - not kept
     - 51.65%
   * - derivative_layout B
     - 1f957b6 without port buffer move
     - 6_final
     - +0.268 (flow)
     - 0.00
     - +0.068 (flow)
     - 0 (global route)
     - 13 router markers
     - not kept
     - 51.93%
   * - derivative_layout C
     - 1f957b6
     - 6_final
     - +0.176
     - 0.00
     - +0.006
     - 0 (global route)
     - 13 router markers
     - 1.990
     - 52.02%
   * - derivative_layout E
     - 955e592, chains stitched again
     - 6_final
     - +0.076
     - 0.00
     - −0.002
     - 0 (global route)
     - 13 router markers
     - 1.990
     - not read
   * - derivative_layout F
     - 286347e, hold margin 0.15 ns
     - 6_final
     - +0.126
     - 0.00
     - +0.045
     - 0 (global route)
     - 13 router markers
     - 1.990
     - 52.2%
   * - derivative_signoff
     - 286347e, agraffe_isu_2ch, 65,724 cells
     - 6_final
     - +0.126
     - 0.00
     - +0.045
     - 0 (global route)
     - 0
     - 1.990
     - 52.2%
   * - derivative_layout D
     - C with a channel 1 region, not committed
     - 6_final
     - −0.338 (flow)
     - −2.96 (flow)
     - +0.078 (flow)
     - not read
     - 13 router markers
     - 1.994
     - 52.30%
   * - release_1_1
     - 89937a3, agraffe_isu_2ch, 65,724 cells, held pin buffers
     - 6_final
     - +0.192
     - 0.00
     - +0.050
     - 0 (global route)
     - 0
     - 1.990
     - 52.1%
   * - gated_first_tree
     - gated RTL, agraffe_isu, gates where placement left them, not committed
     - 6_final
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - gated_no_regions D
     - gated RTL, agraffe_isu_2ch, no channel regions
     - 6_final
     - +0.146
     - 0.00
     - +0.041
     - not read
     - not run
     - 2.108
     - not read
   * - release_1_2
     - 9ad7097, agraffe_isu, 51,754 cells, 119 clock gates
     - 6_final
     - +0.242
     - 0.00
     - +0.054
     - not read
     - 0
     - 1.823
     - 53.8%
   * - release_1_2 D
     - 9ad7097, agraffe_isu_2ch, 63,268 cells, 135 clock gates, channel regions
     - 6_final
     - +0.234
     - 0.00
     - +0.063
     - not read
     - 0
     - 2.105
     - 54.0%
   * - spare_grid_only
     - 9ad7097 RTL, agraffe_isu, 54 spare clusters on the grid alone
     - 6_final
     - +0.233
     - 0.00
     - +0.056
     - not read
     - not run
     - 1.840
     - 54.3%
   * - spare_repeated_sites D
     - 9ad7097 RTL, agraffe_isu_2ch, 124 spare clusters
     - 3_place
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - spare_port_enable
     - 9ad7097 RTL, agraffe_isu, 71 clusters, spare scan enables on the scan_en port net
     - 3_place
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - release_1_3
     - 5ae1a8a, agraffe_isu, 51,754 cells, 71 spare clusters
     - 6_final
     - +0.248
     - 0.00
     - +0.024
     - not read
     - 0
     - 1.849
     - 54.5%
   * - release_1_3 D
     - 5ae1a8a, agraffe_isu_2ch, 63,268 cells, 98 spare clusters
     - 6_final
     - +0.248
     - 0.00
     - +0.072
     - not read
     - 0
     - 2.147
     - 55.1%
   * - frozen_signal_layers
     - HOLD change on release 1.3, agraffe_isu, frozen layers Metal1 to Metal5 and Via1 to Via4
     - 6_final
     - not read
     - not read
     - not read
     - not read
     - not run
     - 1.849
     - 54.5%
   * - release_1_3_1
     - 98f6d28, agraffe_isu, release 1.3 with HOLD on 5 spare cells
     - 6_final
     - +0.248
     - 0.00
     - +0.024
     - not read
     - 0
     - 1.849
     - 54.5%
   * - release_1_3_1 D
     - 98f6d28, agraffe_isu_2ch, release 1.3 with HOLD on 5 spare cells
     - 6_final
     - +0.248
     - 0.00
     - +0.072
     - not read
     - 0
     - 2.147
     - 55.1%
   * - eco_configurations base
     - 137c5c3, agraffe_isu, release 1.3 built as the base in the tree
     - 6_final
     - +0.248
     - 0.00
     - +0.024
     - not read
     - 0
     - 1.849
     - 54.5%
   * - eco_configurations base D
     - 137c5c3, agraffe_isu_2ch, release 1.3 built as the base in the tree
     - 6_final
     - +0.248
     - 0.00
     - +0.072
     - not read
     - 0
     - 2.147
     - 55.1%
   * - eco_configurations hold
     - 137c5c3, agraffe_isu, release 1.3.1 built from eco/ on the base
     - 6_final
     - +0.248
     - 0.00
     - +0.024
     - not read
     - 0
     - 1.849
     - 54.5%
   * - eco_configurations hold D
     - 137c5c3, agraffe_isu_2ch, release 1.3.1 built from eco/ on the base
     - 6_final
     - +0.248
     - 0.00
     - +0.072
     - not read
     - 0
     - 2.147
     - 55.1%
   * - derivative_placement 1 D
     - 1d13eb3, agraffe_isu_2ch, no channel regions, target density 0.488
     - 6_final
     - +0.210
     - 0.00
     - +0.037
     - not read
     - 13 router markers
     - 2.143
     - 55.0%
   * - derivative_placement 2 D
     - regions sized to the named cells at the memories, lock samplers moved, not committed
     - 3_place
     - +0.36 (flow)
     - 0.00 (flow)
     - not read
     - not read
     - not routed
     - not read
     - not read
   * - derivative_placement 3 D
     - b8f8487, agraffe_isu_2ch, attempt 1 with the lock samplers beside the write pointer
     - 6_final
     - +0.241
     - 0.00
     - +0.068
     - not read
     - 13 router markers
     - 2.143
     - 55.0%
   * - clock_gate_clusters 1
     - 99c4e70, agraffe_isu, copies of up to 64 registers within 150 um, each with a subtree
     - 6_final
     - +0.247
     - 0.00
     - +0.008
     - not read
     - not read
     - not read
     - not read
   * - clock_gate_clusters 1 D
     - 99c4e70, agraffe_isu_2ch, as attempt 1
     - 6_final
     - +0.091
     - 0.00
     - +0.057
     - not read
     - not read
     - not read
     - not read
   * - clock_gate_clusters 2
     - 0f4b3dc, agraffe_isu, subtrees of small buffers kept as built
     - 6_final
     - +0.240
     - 0.00
     - +0.018
     - not read
     - not read
     - not read
     - not read
   * - clock_gate_clusters 2 D
     - 0f4b3dc, agraffe_isu_2ch, as attempt 2
     - 6_final
     - +0.247
     - 0.00
     - +0.068
     - not read
     - not read
     - not read
     - not read
   * - clock_gate_clusters merged
     - eddc964, agraffe_isu, attempt 2 on the main line with HOLD
     - 6_final
     - +0.028
     - 0.00
     - +0.065
     - not read
     - not read
     - not read
     - not read
   * - clock_gate_clusters merged D
     - eddc964, agraffe_isu_2ch, attempt 2 on the main line with HOLD
     - 6_final
     - +0.277
     - 0.00
     - -0.006
     - not read
     - not read
     - not read
     - not read
   * - release_1_4
     - d0774ad, agraffe_isu, HOLD in the RTL, 51,941 cells, 104 spare clusters, filled GDS
     - 6_final
     - +0.151
     - 0.00
     - +0.066
     - not read
     - 0
     - not read
     - 53.9%
   * - release_1_4 D
     - d0774ad, agraffe_isu_2ch, HOLD in the RTL, 63,028 cells, 117 spare clusters, filled GDS
     - 6_final
     - +0.260
     - 0.00
     - +0.071
     - not read
     - 0
     - not read
     - 53.8%
   * - release_1_5
     - 99bcd49, agraffe_isu at 122.88 MHz on the layout of the speed grade, 52,166 cells, filled GDS
     - 6_final
     - +0.163
     - 0.00
     - +0.083
     - not read
     - 0
     - 1.087
     - not read
   * - release_1_5 135
     - 99bcd49, agraffe_isu_135 at 135.168 MHz, the same layout
     - 6_final
     - +0.076
     - 0.00
     - +0.083
     - not read
     - 0
     - 1.087
     - not read
   * - release_1_5 D
     - 7d58cd1, agraffe_isu_2ch, the DEF of release 1.4 with the new fill
     - 6_final
     - +0.260
     - 0.00
     - +0.071
     - not read
     - 0
     - 1.286
     - not read
   * - speed_grade A
     - 7398 ps clk_dsp, 512-word read clocks one tree level early, read registers at their SRAMs
     - 6_final
     - +0.020
     - 0.00
     - +0.083
     - not read
     - not read
     - not read
     - not read
   * - speed_grade C
     - as A, a level past the skew bound padded back to it with delay cells
     - 6_final
     - +0.076
     - 0.00
     - +0.083
     - not read
     - not read
     - not read
     - not read

The rows named derivative_layout, derivative_signoff, release_1_1 and release_1_2 D are runs of the
two-channel derivative agraffe_isu_2ch (records of the same names; release_1_2 holds both blocks).
Run gated_first_tree is the first layout of the gated RTL. The tree builder built no tree behind
the gates, which stood up to 400 um from their registers, and the own clock tree check failed with
1.25 ns of skew and 2.87 ns of insertion at clk_dsp (slow corner); review finding D3-4 gives the fix.
Run gated_no_regions D is the derivative's gated layout without channel regions, against which
release_1_2 D kept them (specification, section Two-channel derivative); its figures come from the
sign-off command's checks other than DRC, LVS, coverage and mutants, in the working tree. The record power_breakdown gives the power of releases 1.0 and 1.1 by unit and group and the load
duty of their register groups, from which release 1.2 chose its clock gates. The record derivative_signoff also gives the
released block's whole sign-off of commit d654898, whose netlist and DEF equal those of release 1.0.
The layout of release_1_1 is the one with held pin buffers of the analysis record views_cmd_ready
(commit 56ba6db), made again byte for byte, and its record also gives the released block's run of the
same commit. Their WNS and hold come from the sign-off command's slack check over all modes and
corners, except where the flow's own figure is marked.

Run spare_grid_only placed the spare clusters on the 220 um grid alone, and its farthest register lay
305 um from a spare flop (review finding D4-2); its figures come from the sign-off command's checks
other than DRC, coverage and mutants. Run spare_repeated_sites D added sites for far registers but
repeated the same free box, so its 124 clusters filled the chains to 1,400 cells (D4-3). Run
spare_port_enable hung the spare flops' scan enables on the scan_en port net, which then drove 143
pins, and the floorplan check failed (D4-4). Both were judged at placement and not routed. Record
release_1_3 holds both blocks of release 1.3. Run frozen_signal_layers is the first frozen check of
the change, which held the signal metals and their vias and failed on every rerouted net, so the
check holds TopVia1 and TopMetal1 instead (D4-7). Record release_1_3_1 holds both blocks of the
metal-only change; its cells and places are those of release 1.3. Record eco_configurations holds
the four configurations that sign off release 1.3 as the base in the tree and release 1.3.1 as the
change of eco/, with the same netlists and DEFs as those two releases. Record derivative_placement
drops the derivative's channel regions and lowers its target density, so that logic reaches the east
body between the code memories; its attempt 2 was judged at placement alone, with the flow's placed
timing under ideal clocks. Record clock_gate_clusters lets each register clock gate drive a
subtree of up to 64 registers, which cut the clock-tree power at the workload by 17 to 25% against
release 1.3. Its runs read WNS and hold from the sign-off command's slack and power checks alone, and
its merged D run misses hold by 6 ps in shift mode on the capture lock path.

The two-channel trial was timed under the constraints of its day, which gave the scan ports no
delay. Every hold miss lies at an SRAM input (data, address and enables), and the worst are those at
the slow corner. These get their delay cells after the clock tree. Each run has a record of its own
in this folder.

runs/signoff.csv holds the main figures of the last recorded whole sign-off, written by the
sign-off command under ``make signoff SIGNOFF_FLAGS=--record``; every later whole sign-off compares
its figures with it.

2 Analysis runs
===============

The runs below read or varied a signed-off layout, whose DEF the closure and release runs rebuilt
byte for byte, or the flow and checks around it, and each settled one question, as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Record
     - Layout
     - Outcome
   * - sram_antenna
     - fa89c6e
     - with every antenna repair off, 111 nets violate and none ends at an SRAM input; the kit's SRAM
       LEFs already carry gate areas, so no LEF copy is used
   * - notch_markers
     - 9303676
     - the 13 router markers are ADC pins abutting the notch edge; no shape enters the notch; new
       outline check, seen to fail on a wire moved into the notch
   * - ir_strap_pitch
     - 9303676
     - block drop under 1% at chip strap pitches up to 960 um and with north and east feeding only;
       the required pitch stays 120 um
   * - worst_paths
     - 9d29e5a
     - worst setup and hold path of each mode and corner, with the parts of the delay
   * - handoff_views
     - 9dd572c
     - clock-to-output arcs lacked the derates and TopMetal2 was obstructed; after the fixes every
       view lies within 11.2 ps of flat timing and the abstract passes
   * - views_cmd_ready
     - 286347e, then 56ba6db (derivative)
     - the derivative's views were 28.7 ps fast at cmd_ready because the router's timer leaves pins
       held by case analysis out of a gate's output slew and sign-off's timer counts them; with the
       held test control pins buffered, every view lies within 9.4 ps of flat timing
   * - ci_disk
     - 834c18a, 141d57b, 194a154
     - the CI of 834c18a ran out of disk space with both blocks' builds on the disk (10 GB here at
       its end); with release 1.3's stage databases linked and a clean between the blocks, the CI
       held at most 4.2 GB and passed
   * - antenna_strict
     - 8b61339 (release 1.3.1 DEFs)
     - the kit's antenna rules with diffusion counted layer by layer find no violation in either
       block; a drawn fault that the kit's deck passes is found
   * - tool_rows_retry
     - 834c18a
     - both 'tool:' rows tried again: a thirteenth bench run still fails, and the equivalence
       checker's spare keys need a reset on every register; both rows stay
   * - fill_density
     - release 1.3 layouts, then release 1.4 (d0774ad)
     - fill of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 in the GDS passes every rule of the
       layers that the block draws but the windows over the notch (and one Metal4 window over the
       derivative's macros); TopMetal2 is the chip's; grounded fill costs 13.5 ps of setup
   * - tool_rows_retry 1.4
     - release 1.4 tree
     - both 'tool:' rows tried again: a thirteenth bench run still fails design, and the equivalence
       checker ends INCONCLUSIVE on the final netlist (unmatched registers); both rows stay
   * - fill_keep_out
     - release 1.4 (derivative)
     - fill kept 1.0 um from clock nets and nets within 0.3 ns of the worst setup slack, and 0.5 um
       from them above and below; grounded fill then costs 1.0 ps of setup in func and 13.6 ps in
       shift (102.8 and 87.6 ps before), and every density stays within the kit's limits
   * - release_1_4_paths
     - release 1.4 (d0774ad)
     - worst setup paths of both blocks with their cell and wire parts; agraffe_isu's +0.151 ns is
       the parity lock sampler 280 um from its source, a 1.0 ns bound that no period sets
   * - fft_spread
     - release 1.4 (d0774ad)
     - the FFT's stages follow the data flow as one loop in the east, with a 1.6 mm jump inside
       rotator 1; the nets between stages and memories make 14% of the wire, and no path between
       stages is critical at either grade
   * - speed_grade_plan
     - release 1.4 RTL at 7.398 ns
     - after placement and the tree only reads of the 512-word SRAMs fail (96 and 33 endpoints,
       worst -0.116 ns); the plan of the speed grade
   * - speed_grade
     - 3d38250 and later
     - three layout runs at 135.168 MHz; with the read clocks taken early and the read registers at
       their SRAMs, setup +0.076 ns at the grade and +0.163 ns at the base grade, power 85.44 mW
   * - release_1_5
     - 99bcd49 and 7d58cd1
     - all three configurations SIGNOFF PASS with --release from clean clones; density runs open only
       on the pending rows; md5s and a table against release 1.4
   * - short_reset
     - 1704d2e and eea72c3
     - a dsp_rst_n pulse between two clk_dsp edges reset every unit but the command unit; the mended
       reset gives cmd_ready low in cycle n + 3 and the filler word in n + 6, and the old one fails
       the short dsp reset simulation
   * - release_1_6
     - c51484f and dd1010c
     - three layouts at the speed grade: the builder's clock slew aim split the leaf clusters and
       missed the power goal by 0.52 mW; leaves at 0.1 ns and every level for the read clocks meet it
       (85.00 mW, +0.131 ns); all three configurations SIGNOFF PASS with --release from clean clones
   * - release_1_6, section 5
     - a655b2f
     - after three register statements of the documents were mended, CI passed on a clean clone
       with an empty HOME in 30 min 50 s
   * - tool_rows_retry, a655b2f
     - a655b2f
     - both 'tool:' rows tried again: a thirteenth bench run still fails design, and the equivalence
       checker ends INCONCLUSIVE on the placed netlist (342 registers without a partner); both rows stay
