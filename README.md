# Agraffe-ISU

Agraffe-ISU is the narrowband interference suppressor and spread interferer canceller of one
wideband GNSS channel, built as one hardened block (`agraffe_isu`) in IHP SG13G2. It takes 10-bit
interleaved I/Q at 61.44 MHz on clk_adc, cancels a tracked spread interferer in the time domain,
excises narrowband interference in a 256-point FFT at 122.88 MHz on clk_dsp, and sends cleaned
8-bit I/Q to the correlators once every fourth clk_dsp cycle at a fixed latency. Seven SRAMs are
used in the built configuration (one canceller channel, NUM_CHANNELS = 1). A two-channel derivative,
`agraffe_isu_2ch` with eight SRAMs, is built from the same RTL beside it (section Two-channel
derivative).

![Routed floorplan: standard cells coloured by unit, SRAMs labelled, L outline with the notch at the south-west](doc/images/agraffe_isu_floorplan.png)

The picture shows the routed design of release 1.0 (2560 x 1580 um, notch 1024 x 553 um at the
south-west) with the wiring and the supply grid hidden and the standard cells coloured by top-level
unit (`make layout-floorplan-image`). Logic cells without a unit in their name take the unit of the
nearest named cell on their nets.

## Status

Two releases are signed off: release 1.0 of the block `agraffe_isu` (commit 3a611b7) and release
1.1 of the two-channel derivative `agraffe_isu_2ch` (commit 89937a3, section Two-channel
derivative). The figures in this file come from the release runs named with them. Tests added after
the release run of 1.1, and their figures, are given in the verification chapter.

**Release 1.0 (agraffe_isu, commit 3a611b7), signed off.** A clean clone of commit 3a611b7, placed
beside the locked limits so that the lock check applies and with an empty build folder, ran `make signoff
SIGNOFF_FLAGS=--release` in 19 min 9 s. It rebuilt the netlist, the routed layout and the hand-off
views, passed every own check and the comparison of the views with flat timing, and ended
`SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults` in every
mode (func, shift, capture) at the slow, typical and fast corners, with the lock check, the die area
goal and the comparison with runs/signoff.csv (runs/, record `release_1_0`). The release bars leave
the kit's extra DRC rules out at this size (590 of 862 rules ran); the closure sign-off of commit
a092b30 ran all 862 on the same layout with no marker and recorded the figures (record
`closure_signoff`). Its netlist and routed DEF are byte for byte those of the release run.

The released block still rebuilds byte for byte. Beside the release run of 1.1, a clean clone of
commit 89937a3 beside the limits ran `make signoff` for it in 42 min 0 s, with all 862 DRC rules, and
ended `SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with
the synthesized netlist md5 c3799824f041514ec6694e153030d129 and the routed DEF md5
f6c09b661f4d94570592604777e74868 of release 1.0 (runs/, record `release_1_1`). Its layout figures
equal those of release 1.0; the bench figures moved only through the cases added since, which lifted
coverage to 98.6% of the lines and 97.5% of the branches.

**RTL freeze** is declared at commit ced6332. The whole sign-off, the review table and the tests call
for no further RTL change. From freeze on, an RTL change needs a reason from a report, a review or a
failing test. The only change since is a comment of the reset synchronizer (commit fa89c6e), which
said that its stages shift scan data: a read of the signed-off design found it to contradict the
specification and the floorplan check. The synthesized netlist stayed byte for byte the same, and
the bench and the equivalence proof were run again and pass.

The frozen outline is 2560 x 1580 um (die area
4,044,800 um² as the sign-off reports it, L-shaped die 3,478,528 um²) with a notch of 1024 x 553 um;
the routed standard cells and macros fill 51.7% of the L-shaped core (specification: 52%; the next
smaller outline on the sizing steps filled 52.45%, further from 52%, runs/ record `outline_trial`).

Open or not measured (bench misses of both blocks also stand in signoff/pending, under keys of the
project's own, since no configured check fails on them):

- The lock check needs the locked limits beside the repository; it passes in the working tree and in
  a clone placed beside them, and is not applicable in a clone without them.
- The mutants check passes (29 of 30 and 19 of 20 on the current bench); two mutants survive and are
  listed with their reasons in the verification chapter. One of them, a delay-line read in write
  cycles, changes no port and could be shown only by a check inside the design, which the sign-off
  command's bench rules do not allow. Two probe draws catch 26 of 30 and all 20 (seed 2) and 25 of 30 and
  17 of 20 (seed 3, below the bar of 26, which binds the default draw only); their survivors are
  listed there too, with the tests added for them after the release run of 1.1.
- The router's own log of the final layout ends with 13 shorts at the ADC pins. They mark the pins'
  west edges, which abut the notch edge; no shape enters the notch and the sign-off routing check
  finds none (record `notch_markers`). The own outline check of every routed shape passes.
- The cell count (53,247 from synthesis, 51,530 as the size check counts them) lies above the
  planned 33,000 and below the ceiling of 66,000.
- The command unit and the output registers are not fenced, and the placer puts them about 650 and
  730 um from their pins; both meet their port budgets.
- The chip's TopMetal2 straps are a requirement of the integration notes, not a measured chip grid.
  The block keeps its 1% share of the IR drop at any pitch up to 960 um (record `ir_strap_pitch`).
- Seven of the SRAMs are used, with NUM_CHANNELS = 1.
- There is one hardened level, so no flat timing across a hierarchy is needed.
- Not run: the kit's stricter antenna deck, any use of the views in a chip flow, pin access from a
  chip router, and chip-level DRC, LVS, IR or timing with the ADC macro in the notch. There is no
  silicon result.

## Targets and results

Figures come from the release run of commit 3a611b7 (`release_1_0`) unless the source says
otherwise; coverage and mutants come from the run of the released block at commit 89937a3
(`release_1_1`), on the present tests. All targets below are met.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | at least 250 samples per 1,000 cycles | 250 | bench, workload |
| Latency | at most 3,000 clk_dsp cycles | 2,055 | bench, every run |
| Latency spread across resets | 0 | 0 | bench, every run |
| Coverage, lines / branches | 90% / 90% | 98.6% / 97.5% | sign-off coverage, `release_1_1` |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | sign-off mutants, `release_1_1` |
| Cells | planned 33,000, corrected estimate 53,247 at NUM_CHANNELS = 1 (trial synthesis), ceiling 66,000 | 53,247 (8,350 registers) from synthesis, 51,530 without buffers and ties | synthesis, sign-off size |
| Die area | at most 4,044,800 um² (bounding box of the frozen outline) | 4,044,800 um² | sign-off goals |
| Setup, func and capture | no negative slack | +0.178 slow, +0.487 typ, +0.671 fast ns | sign-off slack |
| Hold, func and capture | no negative slack | +0.187 slow, +0.100 typ, +0.032 fast ns | sign-off slack |
| Setup / hold, shift | no negative slack | +2.066 / +0.057 ns (worst corner) | sign-off slack |
| Insertion delay per domain | at most 2.7 ns | 1.99 ns dsp, 1.04 ns adc, 1.85 ns shift (slow, latest sink) | own script |
| Skew per domain | at most 0.6 ns | 0.30 ns dsp, 0.20 ns adc, 0.31 ns shift (slow) | own script |
| Utilization of the L core | 52% | 50.6% placed, 51.5% after the tree, 51.7% routed | own script |
| Static IR drop | 3% per rail, 1% of it the block's share | 0.060% VDD, 0.067% VSS at the required 120 um strap pitch | sign-off ir |
| DRC, LVS, antenna | no violation | 0 (590 rules; 862 in `closure_signoff`), match, 0 | sign-off drc, lvs, antenna |
| Scan chains | 8, at most 1,200 cells | 77 and 1,177 to 1,178; 30,398 bits shifted, 0 mismatches | floorplan check, scan shift simulation |
| Clock controllers | two pulses per trigger, no short pulse | pass, zero delay and timed at slow and fast | controller netlist simulations |
| Reset | no control output unknown after reset | pass | four-state reset simulation |
| Power, workload | reported | 101.5 mW at the typical corner | sign-off power |

## Two-channel derivative

![Routed floorplan of the derivative: standard cells coloured by unit, the two channels apart](doc/images/agraffe_isu_2ch_floorplan.png)

The picture shows the routed layout of release 1.1 (DEF md5 9c5e02da8107d729824269001d7a783f), made
by `make layout-floorplan-image DESIGN=agraffe_isu_2ch`.

`agraffe_isu_2ch` is the released RTL with NUM_CHANNELS = 2, selected by the define AGRAFFE_ISU_2CH
in the top level's header: its own module, GDS and LEF names, the same 122 pins on the same edges,
and eight SRAMs, the code memory of channel 1 in the south arm's east corner. Its latency is 2,061
cycles (6 more for the second channel), and its identity reads 0x4147_0102. It has its own design
description (designs/agraffe_isu_2ch.json), locked limits and sign-off configuration, flow settings
(flow/agraffe_isu_2ch.mk), feed points and test cases (tests/cases/agraffe_isu_2ch), and builds into
build/agraffe_isu_2ch:

    make ci DESIGN=agraffe_isu_2ch
    make signoff DESIGN=agraffe_isu_2ch

What differs in the layout: the outline is 2730 x 1700 um with a notch of 1092 x 595 um (the rule's
step after the measured 5.5% growth; 2720 x 1720 um at the rule's 7% filled 51.65%); the eight chains
and scan pins stay, with up to 1,363 cells a chain (54.5 us a load); the port buffers stand next to
their pins; timing repair keeps a hold margin of 0.15 ns (runs/, record `derivative_layout`).

**Release 1.1 (agraffe_isu_2ch, commit 89937a3), signed off.** A clean clone of commit 89937a3
beside the limits, with an empty build folder and no pending row, ran `make signoff
DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release` in 22 min 46 s. It rebuilt the netlist (md5
e4678a1c4fc4a492ef163f41425ca48e), the routed layout (DEF md5 9c5e02da8107d729824269001d7a783f) and
the hand-off views, passed every own check and the comparison of the views with flat timing, and
ended `SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults` in
all three modes at the slow, typical and fast corners, with the lock check, the die area goal and
the comparison with runs/signoff.csv (runs/, record `release_1_1`). The release bars leave the kit's
extra DRC rules out at this size (590 of 862 ran).

Since the sign-off of commit 286347e (record `derivative_signoff`), whose views were 28.7 ps fast at
cmd_ready against flat timing at the slow corner, the cause was found and fixed in the layout: pins
held by case analysis in the functional mode (test_mode and scan_en at 20 gates) enter the output
slew of their gate in the sign-off timer but not in the router's, which writes the views. The
layout gives each such pin a buffer of its own, and the views now lie within 9.4 ps of flat timing,
cmd_ready within 1.5 ps (runs/, record `views_cmd_ready`; review finding D2-9). The bench of both
blocks gained tests for every register load and event (verification chapter). Figures of the
release run:

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput, latency, spread | 250, at most 3,000, 0 | 250, 2,061, 0 | bench, 12 runs |
| Coverage, lines / branches | 90% / 90% | 99.0% / 98.0% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | sign-off mutants |
| Cells | ceiling 132,000 | 65,724 from synthesis, 63,923 counted | sign-off size |
| Die area | at most 4,641,000 um² | 4,641,000 um² | sign-off goals |
| Setup, func and capture | no negative slack | +0.192 slow, +0.545 typ, +0.710 fast ns | sign-off slack |
| Hold, func and capture | no negative slack | +0.308 slow, +0.191 typ, +0.080 fast ns | sign-off slack |
| Setup / hold, shift | no negative slack | +1.677 / +0.050 ns (worst corner) | sign-off slack |
| Insertion delay / skew | 2.7 ns / 0.6 ns | 2.05 / 0.29 ns dsp, 1.32 / 0.24 ns adc, 1.92 / 0.37 ns shift (slow) | own script |
| Utilization of the L core | 52% | 51.1% placed, 52.0% after the tree, 52.1% routed | own script |
| Static IR drop | 1% block share of 3% | 0.051% VDD, 0.052% VSS at the 120 um strap pitch | sign-off ir |
| DRC, LVS, antenna | no violation | 0 (590 rules), match, 0 | sign-off |
| Scan chains | 8, at most 1,400 cells | 77 and 1,361 to 1,363; 35,024 bits shifted, 0 mismatches | own checks |
| Views against flat timing | 15 ps | 9.4 ps (adc_rst_n, setup, slow) | make handoff-compare |
| Power, workload | reported | 108.8 mW at the typical corner | sign-off power |

With all 862 rules the same routed DEF passed too: a DRC-only run of the sign-off command (`signoff
run signoff/agraffe_isu_2ch.toml --only drc`, in the working tree at commit 89937a3, on a GDS streamed
by the same flow) found no marker in 38 min; that run leaves the density rules out, which the
release run checked.

Open or weak for the derivative:

- Channel 1 is not fenced: its code interface sits at its memory, the rest in the middle of the east
  body; a region to move it there cost 0.338 ns of setup and was dropped.
- Two probe draws of mutants catch 27 and 25 of 30 (the bar of 26 binds the default draw, which
  catches 29). The survivors that no run catches are listed with their status in the verification
  chapter: five change no port by reading or by proof, two FFT saturations are not reached, and
  three gates act only with scan_en high.
- The derivative's excision run leaves out the timed OUT_SHIFT change of the released run, because
  at its latency the outcome would rest on the exact delay of the register write.
- The buffers on held pins were not tried in the released block, whose views lie within 11.2 ps.
- Not run: the kit's stricter antenna deck, any chip flow with the views, silicon.

## Use

The test command, which `.ci/run` calls:

    make ci && make ci DESIGN=agraffe_isu_2ch

It runs the bench, coverage and mutants in the sign-off command, synthesis, the layout through
placement with its gate and the floorplan check, the proof of the synthesized netlist against the
RTL and of the placed netlist against the synthesized one, and early sign-off of the placed design.
The second call does the same for the derivative. A clean clone of commit 3a1e376 with an empty HOME
and only PATH set ran `.ci/run` for both blocks in 9 min 6 s, and passed (the release commit 89937a3
passed in 11 min 8 s).

    make signoff

rebuilds everything from the committed files: synthesis, the layout to GDS (`make layout-final`,
about two minutes on eight threads), the feed points of the IR analysis, the hand-off views, the
own checks (`make own-checks`: four-state reset, both clock controller netlists, scan shift of the
routed netlist, floorplan and scan check, routed shapes inside the L, insertion delay and skew,
utilization) and the sign-off command. It takes about 40 minutes, most of it in the DRC deck. `SIGNOFF_FLAGS=--record` writes the
figures that later runs are compared with to runs/signoff.csv. `make docs` builds the documents in
doc/.

`make handoff` writes the views of the routed block that the chip's top level needs into
build/handoff/. It reads the finished database and starts no layout stage.

| File | Contents |
|---|---|
| agraffe_isu.gds | layout, the flow's final GDS |
| agraffe_isu.lef | abstract with the pins, obstructions over the L on Metal1 to TopMetal1 and the L outline on OVERLAP |
| agraffe_isu.v | netlist without filler cells |
| agraffe_isu.spef | parasitics extracted with the platform's rules |
| agraffe_isu_func.sdc, \_shift.sdc, \_capture.sdc | constraints of each mode as read on the routed block |
| agraffe_isu_slow.lib, \_typ.lib, \_fast.lib | timing view of the functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C |

Each timing view is written in a session that holds only its own corner's libraries, from the
functional constraints without their driving cells, and holds the block's derates in every arc. One
extraction serves all three corners. The written constraints name registers of this layout as
reference pins, so they serve flat timing with this netlist and SPEF. `make handoff-compare` times
each view against flat timing of the netlist and SPEF (largest difference 11.2 ps) and checks the
abstract's outline, pin edges and obstructions (runs/, record `handoff_views`). The integration
notes give the pin table, the keep-outs, the clocks, port budgets, resets, test protocol and the
chip's supply straps.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in tools/.

## Documents

- doc/specification.rst: design, units, frame and latency, memories, floorplan, clock trees, test
- doc/interface.rst: ports, packets, registers and requests that meet
- doc/integration.rst: clocks, lock calibration, resets, test protocol and supply for the chip
- doc/design_review.rst: faults found in the plan and their fixes
- doc/verification.rst and doc/checks.rst: the testbench runs and the own checks
- runs/: the layout and sign-off runs and their records
