.. ------------------------------------------------------------------
.. design_review.rst: findings against the plan and their fixes
.. ------------------------------------------------------------------

=====================
Agraffe-ISU review
=====================

1 Scope
=======

The plan was read against the requirements before design work, by readers who took no part in
writing it. Each finding below was worked as a concrete case through the plan. A second reading of
the plan later added the cases in section 3. Every row names the test or run that covers it; the
runs are described in the verification plan.

2 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An interferer whose data bit changes at period boundaries is cancelled with the previous
       period's sign, which doubles it in those periods.
     - serious
     - The replica is held at zero for the first D samples of each period. The partial prompt over
       those samples, against the previous prompt, decides the sign for the rest of the period.
       Aiding can supply the bit instead.
     - bench run with sign changes and no aiding
   * - DR-2
     - Excision ahead of the canceller removes part of a spread interferer, and the full-band
       replica puts that part back into the zeroed bins.
     - serious
     - The channels work on the block read stream ahead of the window. Each sample is correlated
       on its first read and the same replica is subtracted on both reads.
     - bench run with a tone inside the interferer's band; unit test of equal replicas
   * - DR-3
     - The Gray pointer changes inside the synchronizer's window at lock, so the frame moves by one
       cycle from one reset to the next.
     - serious
     - The lowest pointer bit is also sampled on the falling edge. A register selects which edge
       decides the lock (see R2-1). The per-frame check allows one cycle and reports a slip
       without locking again.
     - bench run with the extra synchronizer cycle forced both ways
   * - DR-4
     - An adc-only reset either changes many Gray bits at once or, just after a wrap, changes
       none, so the dsp side misses the restart.
     - serious
     - The adc reset state crosses as a level through its own synchronizer, and the pointer is
       cleared two clk_adc cycles later. Any pointer step other than 0 or +1 is a restart.
     - bench run with adc resets at several pointer values, one just after a wrap
   * - DR-5
     - SRAM contents after reset feed recursive state (bin power, overlap-add partner).
     - serious
     - The first block after a lock writes power without reading, with zeroing and the threshold
       loop held. out_valid stays low until the first half-block whose partner was produced after
       the lock.
     - four-state reset simulation; gate-level runs from random and all-ones states; dsp reset run
   * - DR-6
     - A dsp-only reset in mid-packet loses framing, and an asynchronous reset drops cmd_ready in
       mid-cycle.
     - serious
     - Packets end with cmd_last and rsp_last. After reset the parser drops words up to the first
       cmd_last and the first response is a reset notice. The command unit uses a reset that is
       asserted and released at clock edges.
     - bench run with dsp resets in mid-packet and between packets
   * - DR-7
     - The time reorder reads sample 7 of a half-block one cycle before its sum is written.
     - serious
     - The read starts 197 plus the add-and-write depth plus one cycle after the first inverse
       output, derived in the specification.
     - bit-exact comparison of every output sample
   * - DR-8
     - adc_rst_n toggles during shift and clears chain 0.
     - serious
     - In test modes both domains take their reset from dsp_rst_n, and every asynchronous reset is
       held inactive while scan_en is high.
     - scan shift simulation with adc_rst_n toggling
   * - DR-9
     - Sizing the outline from the first synthesis ignores scan, tree and repair growth.
     - serious
     - The outline is sized from synthesis area plus 14.5 um² per flip-flop plus 7 percent, and
       utilization is measured after placement, after the tree and after routing (50.6, 51.5 and
       51.7 percent in the final sign-off run).
     - floorplan check; utilization script; runs table
   * - DR-10
     - Controller registers on the ungated root clock see far less clock delay than the leaves.
     - serious
     - They are clocked from a delayed branch matched to the leaves, under half a period.
     - insertion and skew measurement in every mode and corner
   * - DR-11
     - The clk_dsp sink centroid lies under the time reorder macro.
     - minor
     - The dsp controller sits near the centroid, and the pin wire counts in the insertion delay
       (see R3-1).
     - insertion measurement
   * - DR-12
     - The west arm alone would hold the FFT at about 72 percent density.
     - minor
     - The FFT extends into the body, and the floorplan check bounds density in each arm.
     - floorplan check; placement density map
   * - DR-13
     - 128 coefficients give the symmetric Hann window, whose overlap-add ripples.
     - minor
     - 129 coefficients are stored, with 1.0 exact.
     - model test that the window sums to one; bit-exact bench
   * - DR-14
     - test_mode changing at an arbitrary phase shortens a clock pulse.
     - minor
     - test_mode changes only while dsp_rst_n is asserted and is retimed in each controller.
     - controller netlist simulations
   * - DR-15
     - An error or slip report that finds the response queue full has no defined action.
     - minor
     - Error responses stall the command stream like reads. A slip sets a sticky bit and a counter.
     - bench run with rsp_ready held low during errors
   * - DR-16
     - test_trigger is budgeted against clk_shift but feeds synchronizers on both fast clocks.
     - minor
     - The path into each first synchronizer stage is a bounded asynchronous input with a written
       reason.
     - constraint checks in capture mode

3 Second review
===============

The cases of the second reading are listed in the following table, with the outcome for the
design as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Two pointer changes, one just after a rising edge and one just before a falling edge, give
       the same rising and falling samples but need different lock cycles. No fixed rule over both
       edge samples gives the same lock cycle at every clock phase.
     - serious
     - The lock edge is a register bit, calibrated once by the processor against the measured
       phase and written after every reset. The capture unit does not lock until it is written.
     - bench run with the lock edge set for each forced phase
   * - R2-2
     - After an adc-only reset the channels resume with NCOs far from the interferer and subtract
       an uncorrelated replica from valid output.
     - serious
     - At every relock all channels stop, pending aiding is discarded, the sample count restarts
       at zero and a restart notice is sent.
     - adc reset run
   * - R2-3
     - A one-word reset notice completes an interrupted read response and is taken as its data.
     - serious
     - After a dsp reset the response stream sends one filler word with rsp_last, then the notice
       as its own packet. The notice voids the packet before it.
     - dsp reset run
   * - R2-4
     - The first packet after a dsp reset is both accepted and dropped under the two reset rules.
     - serious
     - The processor sends a one-word no-operation packet after every dsp reset. Acceptance in the
       first cycle means the handshake.
     - dsp reset run
   * - R2-5
     - cmd_ready stays high for a clock edge after the parser has been reset asynchronously.
     - serious
     - The whole command unit takes the clock-aligned reset, so the handshake and the logic
       behind it reset in the same edge.
     - dsp reset run
   * - R2-6
     - Aiding that arrives after its sample count has been read on its first read but before the
       re-read changes the replica between the two reads.
     - serious
     - The sample count is compared on first reads only. Aiding whose count has been read changes
       nothing and gets a late error response.
     - late aiding run

4 Findings of the layout runs
=============================

The layout runs showed the faults of the plan listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The plan puts the dsp controller below the north pin gap and within about 100 um of the
       clk_dsp sink centroid. After placement the centroid lies in the body, about 770 um from the
       gap, so both rules cannot hold.
     - minor
     - The controller sits at the centroid, where the tree's root belongs. The clock pin stays in
       the gap, and its wire counts in the 2.7 ns insertion delay.
     - floorplan check; insertion and skew script
   * - R3-2
     - Flip-flops without a reset each get a tie cell on their reset pin, about 9,000 cells.
     - minor
     - Placement shares one tie among up to eight nearby pins, and the outline sizing counts them.
     - tie sharing run
   * - R3-3
     - The design has about 10,000 flip-flops against the plan's 7,600, so the seven clk_dsp chains
       exceed 1,200 cells.
     - serious
     - The canceller channel was cut from 2,821 to 1,293 flip-flops, which leaves 8,350 in all
       and chains of 77 and 1,177 to 1,178 cells.
     - floorplan and scan check


5 Two-channel derivative
========================

The plan was read again against the two-channel derivative ``agraffe_isu_2ch`` (specification, section
Two-channel derivative). The faults that the derivative shows in the plan are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D2-1
     - The plan's chain limit of 1,200 cells cannot hold the 9,539 clk_dsp flip-flops of the derivative
       in seven chains, which need 1,363 cells each.
     - serious
     - The limit of the derivative is 1,400 cells, with the same eight chains and scan pins. A load
       takes 16% longer.
     - floorplan check; scan shift simulation
   * - D2-2
     - The outline rule's 7% growth sizes the derivative from above. The first routed run filled
       51.65% of the L core.
     - minor
     - The measured growth of 5.5% gives an outline of 2730 x 1700 um, which fills 52.17% routed.
     - layout run records
   * - D2-3
     - The plan leaves the port buffers to the placer, which put them next to the logic, up to 1 mm
       from their pins, with pin slews of up to 1.08 ns.
     - minor
     - The derivative moves every port buffer next to its pin. The released block keeps its layout,
       whose pin slews reach 0.73 ns.
     - sign-off electrical checks; view comparison
   * - D2-4
     - The plan puts channel 1 by its code memory, but only its code interface sits there. A region
       that forces the channel there cost 0.338 ns of setup slack.
     - minor
     - None. The specification states the placement.
     - floorplan picture
   * - D2-5
     - No bench run of either block places a code aiding between the first sample of a period and the
       update of the period before.
     - serious
     - The channels run of the derivative places one in each channel, and the third start of the
       released block's aiding run places one in its channel.
     - channels run; aiding run
   * - D2-6
     - The views of the derivative miss flat timing by 28.7 ps (cmd_ready, clock to output, slow
       corner), beyond the bound of 15 ps.
     - serious
     - Fixed at its cause, finding D2-9.
     - view comparison
   * - D2-7
     - The plan keeps synchronizer first stages off the chain ends but not the sources of the
       crossings. Stitched by location, the derivative's clk_adc chain ended on the Gray write
       pointer, so scan_out[0] read the pointer beside its synchronizer.
     - serious
     - The stitcher keeps every register that feeds a synchronizer's first stage off the chain
       ends. The released block's chains end on no such register, and its layout is unchanged.
     - sign-off crossings check
   * - D2-8
     - Sign-off reads hold into the SRAM inputs up to 45 ps worse than the flow at the fast corner,
       more than the flow's margin leaves after routing in the derivative (−0.002 ns).
     - minor
     - Hold margin of 0.15 ns in the derivative's timing repair.
     - sign-off slack check
   * - D2-9
     - test_mode and scan_en, held by case analysis in functional mode, reach 20 functional gates
       with slow edges (up to 0.74 ns). Sign-off's timer merges a held pin's slew into the gate's
       output slew and the router's timer, which writes the views, leaves it out, so the views were
       28.7 ps fast at cmd_ready (scan_en at a nor2 on its path, the dsp clock mux's select on its
       clock path).
     - serious
     - The derivative gives every such held pin a buffer of its own beside the gate. cmd_ready's
       arcs then lie within 1.5 ps, and the largest difference is 9.4 ps (adc_rst_n). The released
       block shows the same at 17 gates, within 11.2 ps, and keeps its layout.
     - view comparison
   * - D2-10
     - The interface document gave out_valid low from cycle t + 4 after a write in cycle t that
       clears LOCK_ENABLE. The time reorder's read pipeline is cleared only from cycle t + 3 and the
       output stage adds two registers, so a pulse can come in cycle t + 5. The released block's
       frame stop lay at a phase with its last pulse in t + 3; the derivative's lies at t + 5, and
       its lock runs failed the quiet check there.
     - minor
     - Documents and model corrected to low from cycle t + 6; the RTL is unchanged.
     - lock_rising and lock_falling of both blocks


6 Power recovery
================

The power of both blocks was broken down by unit and group (runs/, record ``power_breakdown``), and
the plan was read again for release 1.2, which gates the idle register groups. The faults found are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D3-1
     - Every register is clocked on every cycle. Registers take 53.9 of the 101.5 mW of release 1.0
       and the clock tree 18.3 mW, while the command unit, the configuration and aiding registers
       and the channel's loops load in under 20% of the cycles.
     - serious
     - Clock gates on every group of 16 bits or more whose load condition is false in at least half
       of the cycles, with the group's own load condition as enable.
     - sign-off power check, load duty
   * - D3-2
     - The shift-register delay lines of FFT stages 3 to 8 are the largest single group (15.7 mW):
       every word loads and most bits toggle on every cycle, and their load condition is always true.
     - serious
     - Stages 3 to 7 are register files with a write pointer and one clock gate a word.
     - bench, equivalence proof
   * - D3-3
     - The single-port SRAM wrappers drove the read enable as the inverted write enable and the
       write enable unmasked, so both pins were active in cycles without an access.
     - minor
     - Both enables carry the chip enable. The code memory's power fell from 0.61 to 0.10 mW.
     - load duty, sign-off power check
   * - D3-4
     - The tree builder leaves the nets behind a clock gate unbuilt unless they are named, and the
       placer puts a gate where its enable logic is, up to 400 um from its registers. The first
       gated layout had 1.25 ns of skew at clk_dsp (slow corner).
     - serious
     - Gates are moved to the centroid of their registers after global placement and copied until
       each copy drives at most 8 registers within 60 um, and the leaf buffers behind the copies are
       built ahead of the main trees, which balance them. Skew is 0.35 ns.
     - clock tree report
   * - D3-5
     - A gated group whose reset value is not zero loaded it only at a clock edge in the simulator,
       which sees no falling reset edge when dsp_rst_n is low from time zero. The errors run failed.
     - minor
     - The three such gates are also open while the dsp reset is asserted.
     - errors run
   * - D3-6
     - The released block's command and output registers lay 400 to 950 um from their pins, so
       cmd_ready had a slew of 0.73 ns at the slow corner.
     - minor
     - The interface registers are fenced at their pins during global placement, and the port
       buffers stand at the pins, as in the derivative. cmd_ready's slew is 0.15 ns.
     - port report
   * - D3-7
     - The released block kept the held test-control pins on functional gates (finding D2-9), and its
       views lay within 11.2 ps of flat timing.
     - minor
     - Held-pin buffers in the released block too. Its views lie within 9.9 ps.
     - view comparison
   * - D3-8
     - With scan_en high in func, the period gate of a channel opens on every cycle and its aiding
       queue is cleared in each cycle that is not an active sample. The ungated RTL cleared it only
       at a start. This is no mode of the block.
     - minor
     - None. scan_en is held low in func and capture, and only the chains' contents matter in shift.
     - not covered


7 Spare cells and the metal-only change
=======================================

Release 1.3 adds spare cells to the base layers, and release 1.3.1 makes the excision unit's HOLD bit
on them in the metal layers alone. The faults found while building both are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D4-1
     - Releases 1.0 to 1.2 hold no spare cell, so any change of the function needs new base masks.
     - serious
     - Clusters of 26 spare cells (two scan flip-flops, gates, muxes, buffers, a delay cell, two
       diodes and their ties) on a 220 um grid, with more beside far registers.
     - spare cell report, release 1.3
   * - D4-2
     - On the grid alone the farthest register lay 305 um from a spare flop, in the strips beside the
       SRAMs of the west arm, where no 32 um box fits.
     - minor
     - Sites are added at the free box nearest the farthest register, wide or tall, while the
       clk_dsp chains stay within their limit. The farthest register then lies 232 um away.
     - spare cell report
   * - D4-3
     - The first added sites repeated the same free box while its register stayed beyond the reach,
       and filled the derivative's chains to 1,400 cells with 124 clusters.
     - minor
     - A register that its nearest free box leaves beyond the reach gets no further site, and no
       site may overlap another. The derivative has 98 clusters.
     - spare cell report, scan chain report
   * - D4-4
     - The spare flip-flops' scan enable was the scan_en port net, which then drove 143 pins. The
       port is held by case analysis, so repair left it, and the floorplan check failed.
     - serious
     - Scan enable and reset come from the branch of a nearby flop that has room for both spare
       flops of a cluster.
     - floorplan check, electrical
   * - D4-5
     - The HOLD load select of agraffe_isu, taken at the keep polarity, would have driven 9 pins,
       over the fanout limit of 8.
     - minor
     - The select is the load polarity net, which has room, with the mux inputs swapped.
     - change script's fanout check
   * - D4-6
     - Synthesis decoded the CONTROL load differently in the two blocks, so a structural search
       written for one block failed on the other.
     - minor
     - The change names the select and the offset decode from each block's release 1.3 netlist and
       checks that each lies in the fan-in of the enable register; the equivalence proofs judge the
       result.
     - equiv and rtl checks of release 1.3.1
   * - D4-7
     - The sign-off command's frozen check holds the layers that its layers key lists. Listing the
       signal metals that the change may use fails the check on every rerouted net.
     - minor
     - The key lists TopVia1 and TopMetal1, which hold the supply grid and which the change may not
       use. Metal1 to Metal5 and Via1 to Via4 may change.
     - frozen check
   * - D4-8
     - The import of release 1.3 also ran ahead of the own checks and copied release 1.3's final
       netlist and database over those of the change, so the scan simulation and the tree report
       would have read release 1.3.
     - serious
     - The import copies the stages up to routing only; the final stage is the change's alone.
     - scan shift simulation of release 1.3.1
   * - D4-9
     - The spare cells are made after global placement and join the supplies only at the flow's
       next global connection, so the placement gate counted their 3,550 supply pins as open and
       stopped the CI of the release 1.3.1 commit 98f6d28.
     - minor
     - The gate applies the database's global connection rules before it counts open supply pins.
       The layout is unchanged.
     - placement gate, CI
   * - D4-10
     - A HOLD register that resets to 1 passed every run of both blocks, because every case writes
       CONTROL before the loop's first update.
     - minor
     - excision_hold reads CONTROL at its reset value before the configuration.
     - excision_hold, directed HOLD mutants in scratch copies of the RTL
   * - D4-11
     - The CI of 834c18a ran out of disk space in the derivative's rebuild of release 1.3. The
       change's build copied every stage database of release 1.3 beside its own, and the first
       block's two layouts stayed on the disk; the same CI held 10 GB at its end.
     - minor
     - The stage databases of release 1.3 are linked, not copied (the whole flow removes the links
       before its first stage), and the test command removes the first block's build before the
       derivative's. A CI of 141d57b held at most 4.2 GB and passed.
     - CI
   * - D4-12
     - Release 1.3.1 changed rtl/ itself and rebuilt release 1.3 only by ``git archive`` of its
       commit, so a checkout or a hand-off tarball without history built neither release. The
       blocks' own configurations carried the frozen table and signed off the change, and no
       configuration signed off the base.
     - serious
     - rtl/ equals the RTL of release 1.3 again, the scripts build the same netlists and routed
       DEFs, and make builds the base from the checkout alone. The HOLD change is a patch in eco/ that make applies to a copy of rtl/, and
       its layout is the change script run on the base's routed database. Each block has a base
       configuration and a change configuration with its own limits, frozen table and goals.
     - make signoff (four configurations), CI

8 Release 1.4
=============

The plan of release 1.4 was read by one reader who took no part in writing it, before the first
layout run (runs/, record release_1_4_plan). Its serious findings, those of the integrated builds,
and one row for each aim of the release are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D5-1
     - Plan reading: with the density rules in the release configurations, the TopMetal2 rule,
       which the block cannot meet because TopMetal2 is the chip's, and the windows over the notch
       would leave each release OPEN.
     - serious
     - The density rules run in density configurations of their own (make density), whose pending
       rows name TopMetal2 and the notch windows; the release configurations stay without open rows.
     - make density, release runs
   * - D5-2
     - Plan reading: fill made as cells in the routed database would change the DEF that
       extraction, routing and IR read, and took 17 minutes for 22% to 27% of Metal2 to Metal5.
     - serious
     - Fill lies in the GDS alone, made by a scripted stage after routing from the routed GDS; its
       timing effect is measured by a grounded-fill extraction.
     - fill stage report, make layout-fill-timing, DRC and LVS of the release runs
   * - D5-3
     - Plan reading: subtrees below clock gates had failed in release 1.2, because the main trees
       resized and rebuilt them, and enable setup shrinks when a gate sees the clock early.
     - serious
     - The subtrees are built before the main trees and kept as built; the enable slack is read at
       every corner in func and capture.
     - make enable-slack, make clock-power-split, clocks check
   * - D5-4
     - Plan reading: the room in the scan chains and the spare distance must be measured on the
       final DEF, since repair and legalization move registers after the spare step.
     - serious
     - The spare report reads the final DEF. The integrated build showed a register 154 um from a
       spare flop in the derivative after moving 21 um, so the reach is 125 um.
     - make layout-spares
   * - D5-5
     - Plan reading: timing repair timed only func, so the shift paths kept less hold margin than
       the repair margin.
     - serious
     - Repair times the shift mode at both corners too, and the adc tree's shift branch is delayed
       for the clk_adc to clk_dsp paths, bounded by 0.5 ns of skew.
     - slack check, shift mode at the fast corner
   * - D5-6
     - Integrated build: with the wider placement of agraffe_isu and a reach of 125 um, the sites
       needed 154 spare flops on clk_dsp chains that had room for 139, and dropping sites left a
       register 188 um from a spare flop.
     - serious
     - Full clusters that serve the fewest registers take one spare flop instead of two before any
       site is dropped (15 in agraffe_isu); the farthest register lies 129.8 um away.
     - make layout-spares, scan chain check (longest chain 1,200)
   * - D5-7
     - Aim 1, HOLD in the RTL: the change of release 1.3.1 lay in a patch beside the RTL.
     - serious
     - HOLD is in rtl/, the change configurations and eco/ are gone, and excision_hold counts in
       both blocks' configurations; releases 1.3 and 1.3.1 are built from commit bbb60cb.
     - bench, equiv and rtl checks, README md5s of bbb60cb
   * - D5-8
     - Aim 2, derivative placement: channel regions kept other cells out and packed the channels
       to the west, leaving 62 of 815 windows without logic and 4.52 m of wire.
     - serious
     - No regions; target density 0.1 above the rows' lower bound in both blocks; lock samplers at
       their sources. No window is empty in either block, and the derivative's wire is 3.94 m with
       setup +0.260 ns.
     - make layout-windows (fails on release 1.3's DEF), routing and slack checks
   * - D5-9
     - Aim 3, clock-gate clusters: 944 leaf-level gate copies left the trees above them toggling
       every cycle.
     - serious
     - Gates copied only above 64 registers or 150 um, each driving a subtree: clock-tree power
       13.70 and 14.99 mW, 19% and 22% below release 1.3, with every enable met.
     - make clock-power-split, make enable-slack, clocks check
   * - D5-10
     - Aim 4, spares: the farthest register lay 232 um (233 um) from a spare flop.
     - serious
     - Small clusters at added sites, fixed spare flops, single-flop full clusters where the chains
       lack room, reach 125 um: 129.8 and 129.4 um.
     - make layout-spares
   * - D5-11
     - Aim 5, hold margin: least hold +0.024 ns in shift mode at the fast corner.
     - serious
     - Repair sees the shift mode (D5-5): least hold +0.066 and +0.071 ns, shift +0.127 and +0.122
       ns at the fast corner.
     - slack check
   * - D5-12
     - Aim 6, fill: no fill, and every minimum density broken.
     - serious
     - Activ, GatPoly, Metal1 to Metal5 and TopMetal1 fill in the GDS after routing; TopMetal2 and
       the two south-west windows over the notch stay open as the chip's (signoff/pending).
     - make density, record fill_density
   * - D5-13
     - Aim 7, release: the sign-off command refuses ``--release`` together with ``--record``, and
       the first release runs failed only the record check on release 1.3's figures.
     - minor
     - The figures were recorded in runs of their own and committed, and the release runs were
       made again from clean clones of that commit.
     - record check, record release_1_4

9 Release 1.5
=============

The plan of the speed grade (runs/, record speed_grade_plan) was read by one reader who took no
part in writing it, before the first layout run. Its serious findings are listed in the following
table, with the failing case and the fix that was made before that run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6-1
     - Plan reading: the single-port SRAM's read clock and data pins were named CLK and DOUT,
       which that SRAM does not have (A_CLK, A_DOUT), so the step after the tree would stop on the
       code buffer; and its one clock serves its writes too.
     - serious
     - The names are the SRAM's own, and every move is also held back by the worst setup into the
       moved port's inputs.
     - report 4_macro_clocks of the layout run
   * - D6-2
     - Plan reading: the read clocks were bounded against the mean-of-early-and-late arrival of
       the latest register, once before any move, while the clock tree check counts the late
       arrivals of every sink, SRAMs included. The trial left 0.02 ns of the skew limit to routing.
     - serious
     - Each move is bounded against the latest late arrival of any sink of the clock, recomputed
       after every move, at 0.50 ns, which leaves 0.1 ns to routing.
     - make layout-clock-tree in every mode and corner
   * - D6-3
     - Plan reading: in shift mode both trees hang from clk_shift, whose skew was 0.477 ns in
       release 1.4; SRAM clocks taken 0.25 ns early would take it over 0.6 ns, and the branch
       delays matched again after global routing could then leave shift hold open on the crossing
       paths with no repair after them.
     - serious
     - The delay of the adc tree's shift input stays bounded by the shift skew with the SRAM clock
       pins counted, so hold repair at the tree and at global routing pads what the branch leaves.
       Shift skew and hold are read on the layout run.
     - make layout-clock-tree, slack check (hold in shift at the fast corner)
   * - D6-4
     - Plan reading: two of the three failing reads reached only +0.14 and +0.22 ns in the trial,
       and nothing read the reads again after global routing.
     - serious
     - The reads are classed at global routing (make layout-timing-classes CHECK_STAGE=5_1_grt)
       before detailed routing is judged, and the read registers stand beside their SRAMs (D6-5).
     - report 5_1_grt_timing_classes
   * - D6-5
     - Plan reading: the read capture registers stood 219 to 406 um from their SRAMs, and in
       release 1.4 such a read took a 0.39 ns buffer, which repair would add again after routing.
     - serious
     - After global placement each register that a 512-word SRAM's read data drive directly is
       placed just outside the SRAM's halo, across from its pin (119 registers).
     - slack check, report of the placement step
   * - D6-6
     - Plan reading: the workload ran at the bench's default 8.138 ns, so the speed grade's power
       check would refuse it, and no limit held power to 86.2 and 81.34 mW.
     - serious
     - agraffe_isu_135 runs the workload at 7.398 ns, and power goals of 86.2 mW (speed grade),
       81.34 mW (agraffe_isu) and 87.46 mW (derivative) stand in the configurations.
     - power check and goals of each configuration

Each aim of release 1.5 has one row in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D6-7
     - Aim 1, findings of release 1.4: agraffe_isu's worst path on the release layout was not read,
       the FFT's spread was not measured, and the derivative's path that lost 102.8 ps with
       grounded fill was not read.
     - serious
     - The worst path is the parity lock sampler 280 um from its source (+0.151 ns against a 1.0 ns
       bound), now placed beside it. The FFT follows the data flow as one loop in the east with a
       1.6 mm jump inside rotator 1, and no path between stages is critical at either grade. The
       derivative's filled path lost 245 ps over 30 nets and both clock ends, from fill beside and
       above its wires.
     - records release_1_4_paths, fft_spread
   * - D6-8
     - Aim 2, speed study: the reads of the 512-word SRAMs need 7.47 to 7.58 ns at the slow corner
       against 7.398 ns, and fail after placement and the tree (worst -0.116 ns); no other class
       fails.
     - serious
     - Read registers beside their SRAMs, read clocks taken early within the skew limit.
     - records speed_grade_plan, speed_grade
   * - D6-9
     - Aim 3, RTL: a register added to a pipeline would change the latency unless taken back.
     - minor
     - No path called for an RTL change, so the RTL of release 1.4 stays, with latency 2,055 and
       2,061 cycles.
     - bench in every configuration
   * - D6-10
     - Aim 4, layout at the speed grade: one layout closed at 135.168 MHz and signed off at both
       grades, with the trees, hold, power, spares, chains and windows of release 1.4 kept.
     - serious
     - Setup +0.076 ns at 135.168 MHz and +0.163 ns at 122.88 MHz, hold +0.083 ns, skew at most
       0.470 ns, power 85.44 and 77.67 mW (aims 86.2 and 81.34 mW).
     - release runs of agraffe_isu and agraffe_isu_135, own checks
   * - D6-11
     - Aim 5, fill in the timing: grounded fill cost 102.8 ps of setup in the derivative, and its
       timing was no check.
     - serious
     - Fill keeps 1.0 um from clock and near-critical nets and 0.5 um clear above and below them.
       make layout-fill-timing runs in the sign-off of every configuration and fails on negative
       slack or on more than 25 ps of setup lost at the slow corner.
     - make layout-fill-timing, make layout-fill-timing-fault, make density
   * - D6-12
     - Aim 6, release: three configurations signed off from clean clones, with hand-off views of
       the grade and the CI's early check of all three.
     - serious
     - make signoff-agraffe_isu-grades and make signoff-agraffe_isu_2ch with --release, make
       handoff GRADE=135, and the CI's early check of agraffe_isu_135.
     - record release_1_5
