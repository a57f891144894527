.. ------------------------------------------------------------------
.. checks.rst: project checks beside the sign-off command
.. ------------------------------------------------------------------

================
Project checks
================

.. sectnum::
   :depth: 2

The checks below cover what the sign-off command does not measure: the four-state reset simulation of
the whole block, the short dsp reset simulation, the netlist simulations of the two clock controllers, the scan shift simulation and
the routed shapes against the L outline, the spread of logic over the rows, proofs that two surviving mutants of the canceller
channel change no port, and the kit's antenna rules with diffusion counted layer by layer. Each simulation is a testbench in ``tb/checks`` with its scripts in ``scripts/checks``, and each has been seen to fail
on a faulty input, as recorded in its last table. A run passes only when the simulator exits with code 0
and its log holds the testbench's line ``CHECK PASS``. A missing input, a compile error or a run that
ends early is a failure.

Four-state reset simulation
===========================

Setup
-----

The testbench ``four_state_reset_tb`` runs the top level ``agraffe_isu`` in four states with the kit's
SRAM models (``FUNCTIONAL`` defined) and cell models. Every register and every SRAM word starts unknown.
It runs on the RTL and, unchanged, on a synthesized netlist with ``-nospecify``. A netlist has no
parameters, so the check runs the default of one channel.

clk_dsp (8.138 ns) and clk_adc (16.276 ns, offset 2.917 ns) run from time zero, and clk_shift runs but
is not selected. test_mode, scan_en and test_trigger are low. The ADC inputs are known from the first
edge, with I and Q halves alternating and values from a 16-bit LFSR. rsp_ready is high throughout.

The run goes through the steps in the following table, with the cycles seen on the RTL with one channel.

=============== =========================================================================================
Cycle           Step
=============== =========================================================================================
0 to 6          both resets released, all state unknown
6               dsp_rst_n and adc_rst_n asserted
8               outputs checked from here to the end of the run
22              adc_rst_n released
30              dsp_rst_n released
31 to 36        no-operation packet, then a register write of LOCK_ENABLE into the capture CONTROL register
824             restart notice after the first lock
2605            first out_valid, then 256 valid outputs and 1024 more cycles
4650            dsp_rst_n asserted alone for 24 cycles, while the output runs, then the same packets
7249            first out_valid after the second lock
9294            adc_rst_n asserted alone for 24 cycles, after which the capture unit locks by itself
11901           first out_valid after the third lock, and the run ends in cycle 13945
=============== =========================================================================================

The RTL assertions are switched off until the reset has acted, because they evaluate unknown operands
before the first reset as failures.

Pass rule
---------

The outputs are sampled at every falling edge of clk_dsp from the second rising edge after dsp_rst_n
falls. The clock-aligned reset of the command unit takes effect at that edge, and cmd_ready and rsp_last
are unknown before it. The rule has the following parts.

====================================================== ==================================================
Condition                                              Fails when
====================================================== ==================================================
cmd_ready, rsp_valid, rsp_last, out_valid, scan_out     any bit is unknown in any sample
rsp_data, out_i, out_q                                  any bit is unknown in any sample, valid or not
out_i and out_q while out_valid is low                  either is not zero
valid outputs after each lock                           fewer than 256 within 12,000 cycles
responses                                               other than filler, reset notice and restart notice
                                                        after each dsp reset, and a restart notice after
                                                        the adc reset
====================================================== ==================================================

Results
-------

The check was run on the inputs in the following table.

================================================================= ======= ============================
Input                                                             Result  Unknown or nonzero samples
================================================================= ======= ============================
RTL of commit 84dba67, one channel                                pass    0
RTL frozen at ced6332, in the whole sign-off of commit 9d29e5a     pass    0
RTL of the first canceller channel, two channels                  fail    0
netlist synthesized from that RTL, two channels, 86,886 cells     pass    0
================================================================= ======= ============================

The run on the first canceller channel met every part of the pass rule but failed because an RTL
assertion of the channel (``jump_fetched`` in channel 1) failed in four cycles after the frame stopped
at the adc reset. The reworked channel passes with no assertion failure. The netlist has no assertions,
and it has not yet been run with one channel.

Faulty inputs
-------------

Each faulty input is a copy of one RTL file with one change, written by ``make_bad_inputs.py rtl``. Every
one was rejected on the RTL of one channel, as the following table shows.

========================== =============================================== ================================
Fault                      Change                                          Failure seen
========================== =============================================== ================================
stale_overlap              time reorder marks the first half-block valid   128 outputs unknown with
                           before its overlap partner exists               out_valid high, from cycle 2093
output_not_zeroed          output stage loads out_i while out_valid is     out_i unknown and nonzero with
                           low                                             out_valid low, from cycle 33
response_pointer_unreset   response queue read pointer without reset       rsp_last and rsp_data unknown
                                                                           from cycle 34
========================== =============================================== ================================

Short dsp reset simulation
==========================

Setup
-----

The testbench ``short_reset_tb`` runs the top level ``agraffe_isu`` on the RTL, for one channel and for the
derivative's two. The locked bench cannot place a pulse inside one cycle, so this testbench drives
dsp_rst_n with times of its own. clk_dsp runs at 8.138 ns and clk_adc at twice that period. After the
power-up reset the block is configured, the frame locks and out_valid pulses. Each dsp_rst_n pulse is
followed 20 cycles later by the no-operation packet and by reads of 0x0000 (5 words), 0x1000 (4),
0x2000 (6), 0x3000 (1) and 0x4000 (12). The pulses are listed in the following table.

=================================== =====================================================================
Pulse                               Drive
=================================== =====================================================================
across one edge, cycle m            low from 6.0 ns into cycle m to 2.9 ns into cycle m + 1
inside one cycle, cycle n           low from 1.5 to 4.5 ns into cycle n, so no rising edge samples it
capture mode, between edges         3 ns low between edges of both clocks, then three triggers
capture mode, long                  low for six clk_adc periods, then one trigger
=================================== =====================================================================

Pass rule
---------

A run fails on the first of the conditions in the following table. Cycles count from the rising edge
that starts the cycle of the pulse.

=================================== =====================================================================
Condition                           Fails when
=================================== =====================================================================
command unit reset                  cmd_ready is not low in exactly cycle m + 2 (across one edge) or
                                    n + 3 (inside one cycle), or rsp_valid is high in that cycle
responses                           the filler word with rsp_last is not offered in the third cycle after
                                    the reset ends, or the reset notice 0x6000_0000 does not follow as a
                                    packet of its own, or another word is sent in the 64 quiet cycles
reads                               any of the 33 read words differs from its reset value (status
                                    0x0000_0002, counters zero)
output                              out_valid, out_i or out_q is not low and zero from the pulse on
capture mode, between edges         a clock controller is reset, the gates pass a pulse outside the
                                    triggers, the domain resets are not released at the second pulse of
                                    the first trigger, or the command unit and the dsp units are not reset
                                    from the first to the second pulse of the second trigger only
capture mode, long                  the controllers are not reset, no functional clock passes during the
                                    reset, or a reset is still asserted after the release
=================================== =====================================================================

Results
-------

The results are given in the following table. Both designs gave the same cycles.

========================================== =============== ============== ============ =============
RTL                                        Pulse           cmd_ready low  Filler word  Reset notice
========================================== =============== ============== ============ =============
commit eea72c3, one and two channels       across one edge m + 2          m + 5        m + 6
commit eea72c3, one and two channels       inside a cycle  n + 3          n + 6        n + 7
commit 1704d2e, one and two channels       inside a cycle  never (fail)   none         none
========================================== =============== ============== ============ =============

Both capture-mode pulses passed on commit 1d75059 for both designs. After the pulse between edges no
controller was reset and no gate passed a pulse in 130 ns. The dsp and adc resets were released at the
second pulse of the first trigger, the command unit and the dsp units were reset again from the first to
the second pulse of the second trigger, and the third trigger changed no reset.

Faulty inputs
-------------

The fault ``sample_only_reset`` of ``make_bad_inputs.py rtl`` takes the command unit's reset from the
samples of the pin alone, as the RTL of commit 1704d2e did. ``make checks-short-reset-fault`` requires the
run to fail, and it failed for both designs with the following line.

::

   CHECK FAIL short_reset_tb: short pulse, cycle 5831: cmd_ready high in pulse cycle + 3, where the
   command unit must be in reset (pulse cycle + 3 to + 3)

Clock controller netlist simulations
====================================

Netlist and delays
------------------

``clock_controller`` is synthesized alone with the settings of the block's synthesis (slow-corner
library, technology LEF, every register kept under its name and polarity). The full netlist is flat, so
the controller cannot be taken from it. The netlist has 23 cells, 11 of them registers, with the kit's
latch gate and clock mux instantiated. A static timing analyzer writes the cell delays of the netlist as
SDF at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C), with ideal wires, an input
slew of 0.1 ns and a load of 20 fF on ``clock_out``. The same netlist serves both controllers, which
differ in their functional period.

Each controller runs three times at the periods of the speed grade that GRADE names, which
``grade_periods.tcl`` reads from the constraints, as listed in the following table. The sign-off of each
configuration runs them at its own grade.

============ ================= =================== ===================================================
Controller   Period, base (ps) Period, 135 (ps)    Runs
============ ================= =================== ===================================================
dsp          8,138             7,398               zero delay, slow-corner SDF, fast-corner SDF
adc          16,276            14,796              zero delay, slow-corner SDF, fast-corner SDF
============ ================= =================== ===================================================

The timed runs keep the timing checks of the cell models, report every violation to a table and leave
the notifiers at rest, so that a violation does not turn the simulation unknown.

Sequence
--------

The testbench ``clock_controller_netlist_tb`` sweeps the phase of every control change against the
functional clock in 50 steps across one period. In step s each change of reset_n, test_mode, scan_en and
test_trigger, and the first shift pulse, comes s/50 of a period after a rising edge of the functional
clock. The test protocol is kept. test_mode changes only while reset_n is asserted, clk_shift is low for
half a shift period before and after every change of scan_en, and test_trigger stays high and then low
for four functional periods. Each step runs the following sequence.

#. Functional clock for 20 periods, again with test_trigger high, and again after it falls.
#. test_mode raised under reset with scan_en low, then capture idle and one trigger.
#. scan_en raised, six shift pulses, scan_en lowered, capture idle and one trigger.
#. A trigger with scan_en high, two shift pulses, scan_en lowered and one trigger.
#. test_mode lowered under reset with scan_en low, then the functional clock.
#. scan_en raised in functional mode, test_mode raised under reset, six shift pulses.
#. reset_n asserted, scan_en lowered under reset, reset_n released, capture idle and one trigger.
#. scan_en raised, two shift pulses, test_mode lowered under reset with scan_en high, the functional
   clock, scan_en lowered and the functional clock.

Pass rule
---------

The rule of the pulse checks is given in the following table. The distortion allowance is zero in the
zero-delay runs and 100 ps in the timed runs, where unequal rise and fall delays shorten one phase by
about 25 ps.

============================ =================================================================================
Check                        Fails when
============================ =================================================================================
phase width                  a high or low phase at ``clock_out`` is shorter than half the functional period
                             less the distortion allowance, at any time after the first reset
unknown output               ``clock_out`` is unknown at any time after the first reset
functional mode              a window of 20 periods has other than 20 rising edges, or two edges are not
                             exactly one period apart, or an edge follows no rising edge of the functional
                             clock by 0 to 1,000 ps
capture mode                 a trigger gives other than two pulses, the pulses are not exactly one period
                             apart, the first follows the trigger by 3 periods or less or by more than
                             4 periods and 1,000 ps, or the capture idle window has a pulse
shift mode                   a burst gives other than one pulse per clk_shift pulse, exactly one shift period
                             apart, each within 1,000 ps of a clk_shift rising edge
trigger in shift mode        any pulse at ``clock_out``
annotation                   a timed run shows no delay from a clock input to ``clock_out``, or a zero-delay
                             run shows one
============================ =================================================================================

In the timed runs ``timing_violations.py`` also classifies every timing-check violation. Two kinds are
allowed, and every other violation fails the run, in particular any violation at the latch gate.

* Violations at the first stages of the trigger, test_mode and reset release synchronizers, which sample
  asynchronous inputs by design.
* Violations at registers while reset_n holds the controller in reset (reset_n low with scan_en low, up to
  the second functional edge after the release), because the register then keeps its reset value.

Results
-------

The results on the synthesized controller are given in the following table. The whole sign-off of
commit 9d29e5a (runs/, record final_signoff) ran all six again with the same pulse figures.

============ ================ ============= ============== =========== ===========================
Controller   Run              Pulse checks  Shortest high  Shortest    Timing checks
                                            phase (ps)     low (ps)
============ ================ ============= ============== =========== ===========================
dsp          zero delay       pass          4,069          4,069
dsp          slow corner      pass          4,092          4,046       pass, 19 allowed
dsp          fast corner      pass          4,083          4,055       pass, none
adc          zero delay       pass          8,138          8,138
adc          slow corner      pass          8,161          8,115       pass, 3 allowed
adc          fast corner      pass          8,152          8,124       pass, none
============ ================ ============= ============== =========== ===========================

The results at the speed grade's periods are given in the following table (``make checks-controller
GRADE=135`` on commit 4c53959). The release run of agraffe_isu_135 at commit dd1010c repeated all six
with the same figures.

============ ================ ============= ============== =========== ===========================
Controller   Run              Pulse checks  Shortest high  Shortest    Timing checks
                                            phase (ps)     low (ps)
============ ================ ============= ============== =========== ===========================
dsp          zero delay       pass          3,699          3,699
dsp          slow corner      pass          3,722          3,676       pass, 22 allowed
dsp          fast corner      pass          3,713          3,685       pass, none
adc          zero delay       pass          7,398          7,398
adc          slow corner      pass          7,421          7,375       pass, 6 allowed
adc          fast corner      pass          7,412          7,384       pass, none
============ ================ ============= ============== =========== ===========================

The insertion delay from a clock input to ``clock_out`` is 233 to 361 ps at the slow corner and 114 to
163 ps at the fast corner.

A first version of the controller failed the slow-corner runs with two setup violations at the latch
of the gate (GATE 81 ps before the rising edge of CLK against a limit of 114 ps). Both occurred with the
gate closed, when the controller's reset was asserted asynchronously 571 or 581 ps before a rising edge,
once by reset_n falling in capture mode and once by scan_en falling in shift mode under reset, so the
first pulse after the reset could be a runt. The controller's reset, with its hold during shift, is now
taken through a synchronizer at functional clock edges, and the runs above are on that version. The
allowed violations are all at the first stages of the synchronizers.

These runs use cell delays and ideal wires. The delayed branch that clocks the controller's registers is
built in layout, so the runs must be repeated on the controller of the routed netlist with its SDF.

Faulty inputs
-------------

Each faulty netlist is a copy of the controller netlist with one change, written by
``make_bad_inputs.py netlist``, which finds the cells by their connections. Each was run for both
controllers, with zero delay and with slow-corner SDF, and each of these 12 runs was rejected, as the
following table shows.

=================== ============================================= ==================================================
Fault               Change                                        Failure seen
=================== ============================================= ==================================================
latch_as_and        latch gate replaced by a plain AND            high phase of 0 ps (zero delay) or 329 ps (timed)
                                                                  when the gate closes, and three capture pulses
select_not_retimed  mux select taken from test_mode and scan_en   high phases from 0 ps up when test_mode rises
                    without retiming                              under reset during a high phase
single_pulse        second pulse register fed with zero           one capture pulse for each trigger
=================== ============================================= ==================================================

Scan shift simulation
=====================

The testbench ``scan_shift_tb`` shifts a known pattern through the eight chains that layout stitches
after global placement. It runs on the placed netlist, or on the routed netlist, whose chains are the
same, with the kit's cell and SRAM models and without delays.

Chain description
-----------------

``scan_chains.py`` writes the chain description from the stitching report of the layout run, whose
columns are chain, domain, flops, length_um and last. It refuses a report with other than eight chains,
a chain out of order, a chain 0 that is not on clk_adc, another chain that is not on clk_dsp and a chain
over the specification's limit of 1,200 cells. The description has one line per chain, in the order of the chain index, with
the chain index, the scan input bit, the scan output bit and the length, as in the example below. Lines
that start with ``#`` are comments.

::

   # chain scan_in scan_out length
   0 scan_in[0] scan_out[0] 77

The length is the number of clk_shift cycles from scan_in to scan_out. The stitching places the
falling-edge cells at the head of their chain, so every cell adds one shift cycle and the length is the
number of cells. The only falling-edge cell, the falling-edge sample of the capture lock
(``u_capture.u_lock.parity_falling``), leads chain 4. A falling-edge cell between rising-edge cells
would add no shift cycle, and the run would then fail on that chain. The testbench refuses a line that
it cannot read, a chain index out of order, a scan pin used twice and a description of other than eight
chains.

Sequence
--------

Both resets are asserted with test_mode and scan_en low, so that the controllers reset, then test_mode
and scan_en are raised under reset and the resets are released. After 40 functional cycles the chains
shift at 25 MHz with both functional clocks running. Each chain gets its own 32-bit LFSR sequence at
scan_in. scan_in changes and scan_out is sampled in the middle of the low phase of clk_shift, 10 ns from
either edge, because a leading falling-edge cell loads scan_in at the falling edge. The run has the four
parts in the following table, and each part with toggling pins is flushed out before the next begins.

============================== ====================== ======================================================
Part                           Shift cycles           Pins toggled every 37 shift cycles
============================== ====================== ======================================================
adc reset                      longest chain + 64     adc_rst_n
first flush                    longest chain          none
dsp reset and trigger          longest chain + 64     dsp_rst_n and test_trigger
second flush                   longest chain          none
============================== ====================== ======================================================

Pass rule
---------

After j rising edges of clk_shift, the scan output of a chain of length L must show the bit that was
at scan_in before edge j - L + 1. The run fails at any mismatch or unknown output from edge L on, and when a
chain has not compared every bit shifted in. The log gives the mismatches of each chain and of each part,
so that a failure tells which pins disturbed the chains.

Results
-------

The placed and the routed netlist of the layout of commit 5982fe8 both passed with the figures in
the following table, and the routed netlist of the whole sign-off of commit 9d29e5a (runs/, record
final_signoff) gave the same figures. The run took 4,840 shift cycles and compared 30,398 bits, with no mismatch, in under
2 s on four threads.

======= ======== ======== ============== ============
Chain   Domain   Length   Bits compared  Mismatches
======= ======== ======== ============== ============
0       clk_adc  77       4,763          0
1 to 6  clk_dsp  1,178    3,662 each     0
7       clk_dsp  1,177    3,663          0
======= ======== ======== ============== ============

The run is without delays, which is valid only while every cell of a chain sees the clock edge at once.
Shift timing across the trees is left to the timing analysis of shift mode.

Faulty inputs
-------------

Each faulty input is a copy of the stitched netlist with a chain broken or a reset let through, written
by ``make_bad_inputs.py scan``, which finds the cells by tracing each chain from its scan input. Every
one was rejected on the placed and on the routed netlist, as the following table shows for the placed
one.

==================== ================================================= ===================================
Fault                Change                                            Mismatches seen
==================== ================================================= ===================================
scan_data_swapped    the middle cells of chains 2 and 5 take each      1,824 in chain 2 and 1,824 in
                     other's scan data                                 chain 5
scan_data_cut        a middle cell of chain 3 takes its scan data      1,877 in chain 3
                     from a tie cell
scan_cell_bypassed   chain 7 one cell shorter than described           1,810 in chain 7
adc_reset_in_shift   the clk_adc cells with a reset take adc_rst_n at  509 in chain 0, all while adc_rst_n
                     their reset pins                                  toggles (DR-8)
==================== ================================================= ===================================

The draft of the testbench was run earlier on a netlist synthesized with two channels and stitched in
netlist order, together with faults synthesized from faulty RTL, with the results in the following
table. The design holds adc_rst_n off in two ways (the test-mode source select and the scan_en gating),
so the adc reset fault of the RTL needs both changes to show.

=============================================== ====== =============================================================
Fault                                           Result Mismatches seen
=============================================== ====== =============================================================
chain 3 described one cell longer               fail   2,552 in chain 3
reset outputs not held inactive during shift    fail   in every chain and every part
reset source not gated by scan_en               fail   none while adc_rst_n toggles, 916 from dsp_rst_n
source not gated, adc_rst_n kept in test mode   fail   83 while adc_rst_n toggles (DR-8), 690 from dsp_rst_n
adc_rst_n taken in test mode alone              pass   none, the scan_en gating holds the adc reset off
=============================================== ====== =============================================================

Routed outline check
====================

The block must leave the notch of the L free for the front end's ADC macro. The outline check reads
every pin, wire, via, supply wire and supply via of the final DEF, with widths, wire extensions and
via shapes from the technology LEF, and fails when a shape overlaps the notch or lies off the die. It
also fails on a statement that it cannot read, on a section whose count does not match and when a
kind of shape is missing. The router marks the ADC pins, which abut the notch edge, as shorts, so its
markers cannot tell whether a shape enters the notch.

In a copy of the final DEF one Metal3 wire of adc_data[0] was made to start 24 um inside the notch.
The check failed on it, naming that wire and its DEF line (runs/, record ``notch_markers``), and it
also failed on a pin moved into the notch, an unknown routing word, a diagonal wire and a DEF without
shapes.

Placement windows
=================

Logic must reach every part of the rows, so that no part of the core holds only fill and spare cells
far from any register. ``scripts/placement_windows.py`` reads a placed DEF with the kit's cell and SRAM
LEFs and the macro halo of the flow settings (MACRO_PLACE_HALO, 20 x 20 um). The standard-cell area is
the union of the rows less every macro grown by its halo. Windows of 200 x 200 um stand on a grid of
50 um from the south-west corner of that area, and a window is judged only when it lies wholly inside
it. A window cut by a macro, a halo or the notch is therefore never called empty for want of rows, and
strips narrower than 200 um, such as the channels between the stacked SRAMs, are not judged. The judged
windows cover 93% of the standard-cell area of the derivative and 90% of that of the released block.

A cell counts in the window that holds its centre. Fill, decap, tap, tie and antenna cells and the spare
clusters are not logic cells, so a window that holds only a spare cluster is empty. The script lists
every empty window and the five sparsest of the others with the share of their area that logic cells
take. It exits with code 0 when every judged window holds a logic cell, 1 when one does not, and 2 when
the DEF, a LEF or the settings cannot be read, when the COMPONENTS section is cut short, or when no
window is judged.

The check was run on the inputs in the following table.

=============================================== ================================================================
Input                                           Result
=============================================== ================================================================
agraffe_isu_2ch, placed DEF of release 1.3      fail (exit 1), 62 of 815 windows empty, all in the east body
                                                between the code memories (x 2160 to 2710 um, y 361 to 1361 um)
agraffe_isu, placed DEF of release 1.3          pass, 652 windows, the sparsest holds 7 logic cells (0.2%)
agraffe_isu, placed DEF of commit c2be437       fail (exit 1), 5 of 652 windows empty below the code memory
                                                (x 2260 to 2510 um, y 961 to 1261 um)
agraffe_isu_2ch, placed DEF after the fix       pass, 815 windows, the sparsest 27.6% logic (runs/, record
                                                derivative_placement)
first 100,000 bytes of the release 1.3 DEF      exit 2, the COMPONENTS section declares 75,569 and holds 868
a LEF that does not exist                       exit 2
=============================================== ================================================================

Proof of the reached survivor
=============================

Setup
-----

The mutant analysis of the sign-off command draws a mutant that no run of the bench catches: reached
of the canceller channel set instead of cleared at seq_restart (Agraffe-ISU verification, section
Mutants). The proof shows that it changes no port of the channel. ``scripts/proofs/channel_mutant.py``
writes the mutant into the build folder from the channel RTL. It finds the clear of reached by its
text, inside the branch whose condition is seq_restart alone, and fails unless it finds exactly one,
so the edit follows the register into any block or clock.

The proof is an induction over the clock cycles of the whole canceller_channel module (CHANNEL 0).
``scripts/proofs/reached_proof.py`` reads the channel RTL and the mutant in Yosys, cuts every register
into its present and its next value, and proves one step of both designs together by SAT. The step
starts from any state in which the two agree on every register but reached, and agree on reached too
wherever primed is set. For every input, the outputs and the pins of the code buffer macro must then
agree, and the next state must keep the same rule. Two copies that start from the same state, as after
the same reset, therefore agree at every port in every cycle. The model of the step rests on the items
in the following table.

==================== ===========================================================================
Item                 Model
==================== ===========================================================================
clock gates          each kit clock gate is an enable (GATE or SCE) of the registers it clocks,
                     which is what its latch passes to the next rising edge of clk; the script
                     fails if a gate drives anything else
code buffer macro    a box whose pins are compared, with read data that is one free value for
                     both designs, because its pins agreed in every earlier cycle
asynchronous reset   acts in the cycle in which rst_n is low
inputs               every input free in every cycle, rst_n and scan_en included; the RTL
                     assertions are left out, so they bind no input
unknown values       a table read past its end (reciprocal and amplitude of the loop filter) is
                     zero in both designs
==================== ===========================================================================

The script exits with code 0 for a proof, 1 when a step breaks the rule, and 2 when it cannot run (an
edit point missing or found twice, a gate that drives more than registers, a tool error). Only 0
passes ``proof-reached``, and only 1 passes ``proof-reached-fault``.

Results
-------

Both targets were run on the inputs in the following table.

============================================== ================================================ ========
Input                                          Result                                           Run time
============================================== ================================================ ========
survivor, RTL of commit e326726 (clock gates)  proved, 191 checks                               1.6 s
fault, RTL of commit e326726                   refuted at reached where primed is set           1.4 s
survivor, RTL of commit c031257 (no gates)     proved, 191 checks                               1.3 s
fault, RTL of commit c031257                   refuted at reached where primed is set           1.3 s
============================================== ================================================ ========

The fault sets reached instead of clearing it at the period wrap, which also sets primed, so the next
period can end with a report that the RTL does not give. A first choice of fault, primed kept at
seq_restart, changes no port either: the start sample that must follow a restart masks the wrap and
partial flags of the code NCO and clears primed. The equivalence checker proved that one equal to the
channel in a run by hand on the RTL of commit c031257.

The equivalence checker also proved the survivor on the RTL of commit c031257, from the same reset
against a synthesized netlist of the mutant, in 17 to 22 s, and refuted the fault with a difference at
report_data in frame 444 of its trace. On the channel with clock gates it ended without an answer
after about 740 s in six runs, so the open tools stand in for it. Induction and property-directed
reachability on two whole copies of the channel did not finish in 25 min, because the solver must prove
the two copies of every multiplier equal. With the registers cut, Yosys merges both copies into one but
for the logic of reached, and the step is proved in about a second.

Proof of the result gate survivor
=================================

The control draw of the sign-off command holds a mutant of the loop filter that no run catches:
count == 16 stuck at 1 in the amplitude I term of result_take, the enable of the result gate (Agraffe-ISU
verification, section Clock-gated RTL). pending_amplitude_i then loads the running sum in every cycle
of the amplitude I pass and ends the pass with the right value. It is read only by an amplitude update,
which needs pending_valid, and by the cross product of the FLL, which comes after both passes. The
period end that starts a pass clears pending_valid, and only the end of the frequency step sets it
again, so no update can fall inside a pass.

``scripts/proofs/result_gate_proof.py`` writes the mutant into the build folder from the loop filter
RTL, reads the channel with it and without it in Yosys, and proves one step of both as for the reached
survivor, with the same model of clock gates, macro, reset and unknown values. The step starts from any
state in which the two agree on every register but pending_amplitude_i, which may differ only while
pending_valid is clear and the engine is idle or in the amplitude I pass, and in which the engine is
never in that pass with pending_valid set. scan_en is held low, and every other input is free. The
results are listed in the following table.

============================================= ================================================ ========
Input                                         Result                                           Run time
============================================= ================================================ ========
survivor, RTL of commit 42f9772               proved, 192 checks                               1.7 s
fault, count == 15 in place of count == 16    refuted at pending_amplitude_i after the pass    1.8 s
survivor with scan_en free                    refuted at the amplitude register                1.7 s
============================================= ================================================ ========

With scan_en high the gate of the amplitude register is open, and the register takes the pending value
in every cycle, so the mutant shows only when the test enable of a clock gate rises. The sign-off
command sets such a mutant aside by rule, and no functional run can show it.

Stricter antenna deck
=====================

The kit's antenna deck decides once, with every layer joined, whether a gate's net reaches diffusion,
and then judges each cumulative ratio against the limit with a diode (20,000). A gate whose first metals reach their driver only through a higher metal is then let
off for those layers, although nothing protects it while they are etched.
``scripts/antenna_strict.py`` writes a stricter copy of the kit's deck into the build folder at run
time: a layer's ratio counts in full unless the gate's net already reaches more than 0.16 um2 of
diffusion at that layer, and every cumulative ratio is judged against the limit without a diode (200).
Each change to the deck must apply exactly once, or the script stops. KLayout runs the copy on the
final GDS on one core. A run passes when the report holds every rule's category and no violation; a
failed or timed-out run, or a report without those categories, fails.

Both final GDS files come from builds whose DEF has the md5 of release 1.3.1, so they are the
released layouts. They were built at commit 8b61339. The target reads the final GDS of the block that DESIGN
selects. The faulty input is drawn by the script: a gate of 0.13 x 1.0 um whose poly contact
sits under a 12 x 12 um first-metal plate, joined to a 2 x 2 um diffusion only through Via1 and a
Metal2 strap. The target passes only when the kit's deck finds nothing there and the stricter deck
finds the first metal's ratio. The results are listed in the following table; the two runs on the
drawn fault took 5 s together. Run as a layout through ``antenna_strict.py check``, the drawn fault
fails with seven violations (exit 1).

=============================================== ===================================================== ========
Input                                           Result                                                Run time
=============================================== ===================================================== ========
agraffe_isu, final GDS of commit 8b61339        pass, 31 categories, no violation                     1026 s
agraffe_isu_2ch, final GDS of commit 8b61339    pass, 31 categories, no violation                     1282 s
drawn fault, kit's deck                         no violation                                          \-
drawn fault, stricter deck                      Ant.b_Metal1 to Ant.b_TopMetal2, one each             \-
=============================================== ===================================================== ========

Running the checks
==================

The checks run from the repository root with the make targets in the following table.

============================ =======================================================================================
Target                       Run
============================ =======================================================================================
checks-reset                 four-state reset simulation on the RTL
checks-reset-netlist         the same on the synthesized netlist
checks-reset-faults          the faulty RTL inputs, each of which must be rejected
checks-short-reset           short dsp reset simulation on the RTL
checks-short-reset-fault     the same on the sample-only reset, which must be rejected
checks-controller            the six controller runs with their timing-check classification, at the periods of
                             GRADE (base or 135)
checks-controller-faults     the faulty controller netlists, each of which must be rejected
checks-scan                  scan shift simulation of the stitched netlist (SCAN_NETLIST)
checks-scan-faults           the broken chains, each of which must be rejected
layout-outline               routed shapes of the final DEF inside the L outline
layout-windows               logic cells in every window of 200 um of the placed DEF (or WINDOWS_DEF)
proof-reached                proof that the reached survivor changes no port of the channel
proof-reached-fault          the same proof on a faulty mutant, which must be refuted
proof-result-gate            proof that the result gate survivor changes no port with scan_en low
proof-result-gate-fault      the same proof on a faulty mutant, which must be refuted
layout-antenna-strict        stricter antenna deck on the final GDS
layout-antenna-strict-faults the drawn antenna fault, which the kit's deck must pass and the stricter deck must find
layout-fill-timing           timing with grounded fill in every mode and corner, failing on a negative slack
                             or on more than 25 ps of setup lost at the slow corner (GRADE=135 for the speed grade)
layout-fill-timing-fault     the last run's rows with one negative setup slack, with one rounded to zero from
                             below, and with a 30 ps setup loss, each of which must be refused
layout-timing-classes        failing setup endpoints of one stage (CHECK_STAGE) by class, a report
============================ =======================================================================================
