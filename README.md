# Agraffe-ISU

Agraffe-ISU is the narrowband interference suppressor and spread interferer canceller of one
wideband GNSS channel, built as one hardened block (`agraffe_isu`) in IHP SG13G2. It takes 10-bit
interleaved I/Q at 61.44 MHz on clk_adc, cancels a tracked spread interferer in the time domain,
excises narrowband interference in a 256-point FFT at 122.88 MHz on clk_dsp, and sends cleaned
8-bit I/Q to the correlators once every fourth clk_dsp cycle at a fixed latency. From release 1.5 the
block's layout is closed at a speed grade of 135.168 MHz (clk_adc 67.584 MHz, 33.792 MS/s complex)
and signed off at both grades in the same pins and outline (`agraffe_isu` and `agraffe_isu_135`). Seven SRAMs are
used in the built configuration (one canceller channel, NUM_CHANNELS = 1). A two-channel derivative,
`agraffe_isu_2ch` with eight SRAMs, is built from the same RTL beside it (section Two-channel
derivative).

![Routed floorplan: standard cells coloured by unit, SRAMs labelled, L outline with the notch at the south-west](doc/images/agraffe_isu_floorplan.png)

The picture shows the routed design of release 1.6 (2560 x 1580 um, notch 1024 x 553 um at the
south-west) with the wiring, the fill and the supply grid hidden and the standard cells coloured by
top-level unit (`make layout-floorplan-image`). The black spots are the 104 spare cell clusters.
Logic cells without a unit in their name take the unit of the nearest named cell on their nets.

## Status

**Release 1.6 (commits c51484f and dd1010c), signed off.** Both blocks are laid out again from an RTL
that mends one fault, with the pins, outlines, die areas, port budgets, latency and throughput of
release 1.5:

- A low pulse of dsp_rst_n that no rising edge of clk_dsp samples reset every unit but the command
  unit, so no filler word or reset notice was sent. A register that the pin clears now records such a
  pulse, the command unit is reset in the third cycle after it, and the dsp units are held in reset
  with the command unit (interface, section Ports in reset; record `short_reset`). The short dsp reset
  simulation (`make checks-short-reset`) checks it, with the capture-mode behaviour that the test
  session now states, and fails on the old reset.
- The clock controller netlist simulations run at the periods of the grade that is signed off (7,398
  and 14,796 ps at the speed grade, all six runs passing; project checks, section Clock controller
  netlist simulations).
- The leaves of the main clock trees aim at 0.1 ns of clock slew, and each 512-word SRAM's read clock
  is tried at every level up its tree. The builder's own aim split the leaf clusters of the new layout
  and put agraffe_isu_135 0.52 mW over its power goal (record `release_1_6`).
- The fill keeps 1.5 um from clock and near-critical nets (record `fill_keep_out`, section 5), and the
  fill timing no longer passes a slack that rounds to zero from below.
- Fourteen statements of the documents were brought in line with the design (register timing, frame
  stop, excision writes, request timing from the port, bounds at the speed grade).

Two clean clones of c51484f beside the locked limits ran `make signoff-agraffe_isu
SIGNOFF_FLAGS=--release` (34 min 4 s) and `make signoff-agraffe_isu_2ch SIGNOFF_FLAGS=--release`
(38 min 50 s). The first clone was then brought to dd1010c, which adds only the recorded figures of
agraffe_isu_135, and ran `make signoff-agraffe_isu_135 SIGNOFF_FLAGS=--release` on the same layout
(23 min 0 s). All three ended `SIGNOFF PASS ...: 30 passed`, in every mode at the slow, typical and fast
corners, and every own check passed (runs/, record `release_1_6`, with the md5 of each netlist, DEF
and GDS). Setup and hold are the worst of all modes and corners. The worst setup path of agraffe_isu
at both grades is the parity lock sampler's bound of 1.0 ns, which does not depend on the period.

| Figure | agraffe_isu 1.5 | agraffe_isu 1.6 | agraffe_isu_135 1.5 | agraffe_isu_135 1.6 | agraffe_isu_2ch 1.5 | agraffe_isu_2ch 1.6 | Aim or limit |
|---|---|---|---|---|---|---|---|
| Verdict with --release | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | SIGNOFF PASS |
| clk_dsp | 122.88 MHz | 122.88 MHz | 135.168 MHz | 135.168 MHz | 122.88 MHz | 122.88 MHz | |
| Power, workload | 77.67 mW | 77.27 mW | 85.44 mW | 85.00 mW | 82.72 mW | 82.58 mW | 81.34 / 86.2 / 87.46 mW |
| Clock-tree power | 12.89 mW | 12.67 mW | 14.18 mW | 13.93 mW | 14.99 mW | 14.83 mW | reported |
| Setup / hold | +0.163 / +0.083 ns | +0.131 / +0.046 ns | +0.076 / +0.083 ns | +0.131 / +0.046 ns | +0.260 / +0.071 ns | +0.147 / +0.037 ns | met; hold +0.050 ns |
| Grounded fill's setup cost, slow | 24.5 ps (shift) | 12.3 ps (shift) | 24.5 ps (shift) | 12.3 ps (shift) | 13.6 ps (shift) | 11.6 ps (shift) | 25 ps |
| clk_dsp insertion / skew, slow | 2.50 / 0.47 ns | 2.37 / 0.49 ns | 2.50 / 0.47 ns | 2.37 / 0.49 ns | as release 1.4 | 2.51 / 0.31 ns | 2.7 / 0.6 ns |
| Wire length | 3.26 m | 3.21 m | 3.26 m | 3.21 m | 3.94 m | 3.91 m | reported |
| Farthest register from a spare flop | 140.1 um | 131.6 um | 140.1 um | 131.6 um | 129.4 um | 133.7 um | 150 um |
| Longest scan chain | 1,200 | 1,200 | 1,200 | 1,200 | 1,391 | 1,391 | 1,200 / 1,400 |
| Latency | 2,055 | 2,055 | 2,055 | 2,055 | 2,061 | 2,061 | unchanged |

**After release 1.6** three register statements of the documents were brought into line with the
design: the channel's count register 0x0F0 and status bit 8, and the reset value of the capture
unit's LOCK_STATUS (record `release_1_6`, section 5). No RTL or layout changed.

**Open at release 1.6** (signoff/pending and record `release_1_6`): the density rows (TopMetal2 and
the two windows over the notch), which stand in the density configurations, the tool rows, and the
rows hold-margin and short-reset-netlist for the two points below. The least hold slack is +0.046 ns
in agraffe_isu (shift, fast corner) and +0.037 ns in the derivative (func, fast corner), under the aim
of +0.050 ns of record `shift_hold`; sign-off's limit is met, with the 0.05 ns of hold uncertainty
already taken off. The short dsp reset is simulated on the RTL only. `make density` ran on the release GDS of each clone after the release and
ended OPEN with only the pending rows failing (39 and 47 min). The stricter antenna deck (`make layout-antenna-strict`) found no violation in
agraffe_isu's release GDS (19 min 53 s) and none in the derivative's (24 min 49 s).

**Release 1.5 stays buildable from commits 99bcd49 and 7d58cd1**: a checkout of 99bcd49 with an empty build
folder ran `make syn layout-final` again on 2026-12-25 and gave its netlist 4c7b2730e62c74ef1ee085c1345fc39f and DEF
3f15775f58ea4bf5e1a2382ab320081f (record `release_1_6`, section 1).

**Release 1.5 (commits 99bcd49 and 7d58cd1), signed off.** A speed grade of `agraffe_isu` at
135.168 MHz (7.398 ns) and 67.584 MHz, 1.1 times the base clocks, in the same pins, outline, die
area, port budgets, latency and throughput. One layout, synthesized and closed at the grade, is
signed off by two configurations, `agraffe_isu` (122.88 MHz) and `agraffe_isu_135`; the derivative
stays at 122.88 MHz and is built from the same RTL, which is that of release 1.4 (no path called for
a change, so the RTL freeze holds and is confirmed at 99bcd49). At the grade only the reads of the 512-word SRAMs failed after placement and the tree
(record `speed_grade_plan`), so:

- the registers that capture those reads stand beside their SRAMs, and each read clock is taken
  from higher up its tree, at most 0.55 ns ahead of the latest sink (specification, section Read
  clocks at the speed grade; record `speed_grade`);
- the frame lock samplers of `agraffe_isu` stand beside their sources, as in the derivative (the
  parity sampler, 280 um away, gave release 1.4's worst path; record `release_1_4_paths`);
- the fill keeps 1.0 um from clock and near-critical nets and 0.5 um clear above and below them,
  and `make layout-fill-timing` runs in the sign-off of every configuration and fails on negative
  slack or on more than 25 ps of setup lost at the slow corner (record `fill_keep_out`).

A clean clone of 99bcd49 beside the locked limits ran `make signoff-agraffe_isu
SIGNOFF_FLAGS=--release` (32 min 20 s) and then `make signoff-agraffe_isu_135
SIGNOFF_FLAGS=--release` (26 min 14 s), and a clean clone of 7d58cd1 ran `make
signoff-agraffe_isu_2ch SIGNOFF_FLAGS=--release` (36 min 35 s), which reads no file that differs
between the two commits. All three ended `SIGNOFF PASS ...: 30 passed`, in every mode at the slow,
typical and fast corners (runs/, record `release_1_5`, with the md5 of each netlist, DEF and GDS and
the GDS content md5). `make density` on GDS files of the signed content passed every rule of the
kit's deck but the open items below. Setup and hold are the worst of all modes and corners.

| Figure | agraffe_isu 1.4 | agraffe_isu 1.5 | agraffe_isu_135 1.5 | agraffe_isu_2ch 1.5 | Aim or limit |
|---|---|---|---|---|---|
| Verdict with --release | PASS | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed | SIGNOFF PASS |
| clk_dsp | 122.88 MHz | 122.88 MHz | 135.168 MHz | 122.88 MHz | |
| Power, workload | 78.38 mW | 77.67 mW | 85.44 mW | 82.72 mW | 81.34 / 86.2 / 87.46 mW |
| Clock-tree power | 13.70 mW | 12.89 mW | 14.18 mW | 14.99 mW | reported |
| Setup / hold | +0.151 / +0.066 ns | +0.163 / +0.083 ns | +0.076 / +0.083 ns | +0.260 / +0.071 ns | met; hold +0.050 ns |
| Least hold in shift, fast | +0.127 ns | +0.094 ns | +0.094 ns | +0.122 ns | +0.050 ns |
| clk_dsp insertion / skew, slow | 2.36 / 0.33 ns | 2.50 / 0.47 ns | 2.50 / 0.47 ns | as release 1.4 | 2.7 / 0.6 ns |
| Grounded fill's setup cost, slow | 11.4 ps | 24.5 ps (shift) | 24.5 ps (shift) | 13.6 ps (shift) | 25 ps |
| Wire length | 3.19 m | 3.26 m | 3.26 m | 3.94 m | reported |
| Farthest register from a spare flop | 129.8 um | 140.1 um | 140.1 um | 129.4 um | 150 um |
| Longest scan chain | 1,200 | 1,200 | 1,200 | 1,391 | 1,200 / 1,400 |
| Windows without logic | 0 of 652 | 0 of 652 | 0 of 652 | 0 of 815 | none |
| Views against flat timing | within 15 ps | 5.3 ps | 5.3 ps | within 15 ps | 15 ps |
| Latency | 2,055 | 2,055 | 2,055 | 2,061 | unchanged |

**Open at release 1.5** (signoff/pending): the kit's TopMetal2 density rule (the chip's layer) and
the window density rules in the two south-west windows of 800 um of each block, which lie mostly in
the notch and hold 36.5% to 62.9% of each layer inside the L; they stand in the density
configurations, not in the release ones. Sign-off extraction does not count the fill, which lies in
the GDS alone, so the fill's effect on timing is the project's own check with grounded fill (an
upper bound). agraffe_isu's shift mode comes within 0.5 ps of the 25 ps aim. The items below the
release 1.4 block that are not marked as closed stay open.

**Release 1.4 stays buildable from commit d0774ad**, which differs from the later tree in the fill,
the constraints' grades and the layout of agraffe_isu:

    git clone <repository> r14 && cd r14 && git checkout d0774ad
    make syn layout-final && make syn layout-final DESIGN=agraffe_isu_2ch

A clean clone of d0774ad ran these two commands on 2026-12-24 (10 min 42 s and 12 min 51 s on eight
threads) and gave the netlists 080a0fdee0296711555c577ccec47c47 and
cdcfefe39be19d2355de312bc72838e4, the DEFs d8a849f30923ef084b50c3099a6be8b8 and
839d1f2f83e260dcf7f67a09db969b1c, and the GDS contents b48421d03500905feca648bf59278027 and
675db911a5499fd0d9836a0a14dae982 (`scripts/gds_content_md5.py`), each equal to record
`release_1_4`. The derivative of release 1.5 has the same netlist and DEF.

Releases signed off before 1.5: release 1.0 of the block `agraffe_isu` (commit 3a611b7), release 1.1
of the two-channel derivative `agraffe_isu_2ch` (commit 89937a3, section Two-channel derivative),
release 1.2 of both blocks, which recovers power by clock gating, release 1.3 of both blocks, which
adds spare cells, release 1.3.1 of both blocks, which adds the excision unit's HOLD bit as a
metal-only change of release 1.3, and release 1.4 of both blocks, the next base. The figures in this
file come from the runs named with them.

**Release 1.4 (commit d0774ad), signed off.** A full build of both blocks from RTL to GDS, with the
same pins, outlines, die areas, function, latency and throughput as release 1.3.1:

- HOLD is in the RTL (frozen again at the release commit), and excision_hold counts in both blocks'
  bench configurations.
- Density fill of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 is added to the GDS after routing
  (specification, section Density fill); TopMetal2 is the chip's.
- The derivative is placed without channel regions, and both blocks at a target density 0.1 above
  the rows' lower bound, so every 200 x 200 um window of the rows holds logic (`make layout-windows`).
- Clock gates are copied only above 64 registers or 150 um, and each drives a subtree built ahead of
  the main trees (`make clock-power-split`, `make enable-slack`).
- Spare flip-flops lie within 150 um of every register (`make layout-spares`).
- Timing repair sees the shift mode, so hold keeps its margin there.

Two clean clones of commit d0774ad, placed beside the locked limits with empty build folders, ran
`make signoff-agraffe_isu SIGNOFF_FLAGS=--release` and `make signoff-agraffe_isu_2ch
SIGNOFF_FLAGS=--release` in 36 min 39 s and 42 min 42 s, and both ended `SIGNOFF PASS ...: 30
passed`, in every mode at the slow, typical and fast corners (runs/, record `release_1_4`, with the
md5 of each netlist, DEF and GDS and the GDS content md5). Each clone of the identical layouts of
31eab18 ran the command of `make density` afterwards: every rule of the kit's deck, the extra and the density rules
included, passed but the items listed as open below. Setup and hold are the worst of all modes at
the slow, typical and fast corners.

| Figure | agraffe_isu 1.3 | agraffe_isu 1.4 | agraffe_isu_2ch 1.3 | agraffe_isu_2ch 1.4 | Aim or limit |
|---|---|---|---|---|---|
| Verdict with --release | PASS | PASS, 30 passed | PASS | PASS, 30 passed | SIGNOFF PASS |
| Power, workload | 81.34 mW | 78.38 mW | 87.46 mW | 82.72 mW | not above 1.3 |
| Clock-tree power | 16.87 mW | 13.70 mW (-19%) | 19.12 mW | 14.99 mW (-22%) | 15% below 1.3 |
| Setup / hold | +0.248 / +0.024 ns | +0.151 / +0.066 ns | +0.248 / +0.072 ns | +0.260 / +0.071 ns | derivative setup not below 1.3; hold +0.050 ns |
| Gate enable setup / hold, worst | not recorded | +1.726 / +0.274 ns | not recorded | +0.674 / +0.312 ns | met |
| Wire length | 3.07 m | 3.19 m | 4.52 m | 3.94 m | derivative below 1.3 |
| Windows without logic | not measured | 0 of 652 | 62 of 815 | 0 of 815 | none |
| Farthest register from a spare flop | 232 um | 129.8 um | 233 um | 129.4 um | 150 um |
| Longest scan chain | 1,200 | 1,200 | 1,393 | 1,391 | 1,200 / 1,400 |
| Density rules, layers the block draws (`make density`) | not filled | pass but the 2 windows over the notch | not filled | pass but the 2 windows over the notch | pass |
| DRC, all rules of the kit's deck but density | 0 markers | 0 markers | 0 markers | 0 markers | none |

**Open at release 1.4** (signoff/pending): the kit's TopMetal2 density rule (the chip's layer), the
window density rules in the two south-west windows of 800 um of each block, which lie mostly in the
notch and hold 36.8% to 63.1% of each layer inside the L. These stand in the density configurations (`make density`), not in the release
configurations. Sign-off extraction does not count the fill, which lies in the GDS alone. An
extraction with the fill as a grounded net (`make layout-fill-timing`, an upper bound) on the release
1.4 layouts costs 11.4 ps of setup in agraffe_isu and 102.8 ps in the derivative at the slow corner,
which leaves both positive, and raises hold at the fast corner (record `fill_density`, section 7). With
the fill kept off the clock and near-critical nets (record `fill_keep_out`), the derivative's cost
falls to 1.0 ps in func and 13.6 ps in shift.

**Releases 1.3 and 1.3.1 stay buildable from commit bbb60cb**, whose tree holds release 1.3 as the
base and HOLD as a metal-only change (eco/). A clean clone of bbb60cb built these on 2026-12-24:

    git clone <repository> r13 && cd r13 && git checkout bbb60cb
    make syn layout-final                                   # release 1.3, agraffe_isu
    make syn layout-final ECO=hold                          # release 1.3.1, agraffe_isu
    make syn layout-final DESIGN=agraffe_isu_2ch            # release 1.3, derivative
    make syn layout-final DESIGN=agraffe_isu_2ch ECO=hold   # release 1.3.1, derivative

| Build | Netlist md5 | DEF md5 | GDS content md5 |
|---|---|---|---|
| 1.3 agraffe_isu | 1b66a249b0d5cd79a65fa81c9321fb56 | 9cabe0557818da212668f9f11ed9dd0f | 996a58853a654b0dd6074bc047d6da91 |
| 1.3.1 agraffe_isu | 080a0fdee0296711555c577ccec47c47 | 20d744c6e1e47d7664e76ecf14c19374 | c0f08ee69ca53b44815f8d9d6df97018 |
| 1.3 agraffe_isu_2ch | cc1e209bda7acad3bed535d76e526818 | 7b69994d5bf9b7b8c9e872f424181c9a | 0e080897008ebb6cb203d4529b0286e3 |
| 1.3.1 agraffe_isu_2ch | cdcfefe39be19d2355de312bc72838e4 | 673a53da15c069fa35034917eb577945 | caced7c56380691d5a63f5f40f3cf24e |

Each equals its release record. The GDS content md5 is that of `scripts/gds_content_md5.py`, since
the GDS writer stores the time of writing in its headers. The 1.3 and 1.3.1 figures below come from
the release runs of commit 137c5c3, whose four configurations (base and change of each block) are no
longer in the tree (runs/, record `eco_configurations`).

In the release runs of 137c5c3 the derivative's change was stopped by the kernel's out-of-memory killer, because
the 862-rule DRC runs of both bases had been started beside the change runs; `make signoff-config
DESIGN=agraffe_isu_2ch ECO=hold SIGNOFF_FLAGS=--release` then signed it off in the same clone.

The synthesized netlists and routed DEFs of the bases equal those of record `release_1_3`, and those
of the changes equal those of record `release_1_3_1`. Every GDS md5 differs from those
records, because the GDS writer stores the time of writing in its headers. With the dates set to
zero the four GDS files equal those of rebuilds of 5ae1a8a and 98f6d28. The DRC with all 862 rules
was therefore run again on each signed GDS, and all four passed with no marker (39 min 51 s,
38 min 46 s, 50 min 48 s and 48 min 14 s).

**Release 1.3.1 (commit 98f6d28), signed off.** Release 1.3.1 adds bit 1 of the excision unit's
CONTROL register, HOLD, which freezes the threshold loop while firmware retunes the receiver
(interface document, excision registers). It is a metal-only change of release 1.3, which makes
HOLD on five spare cells of one cluster (flop, mux2, and2, o21ai, inverter) by connections alone and
then reroutes the 15 touched nets. At the release commit the build reached release 1.3 by `git
archive 5ae1a8a` and changed rtl/ itself; from acded17 on it is built from eco/ on the base in the
same tree, with the same netlist and DEF (section Base and change above). No buffer or spare diode was
needed: the worst path through the change has +3.88 ns of setup at the slow corner and +0.25 ns of
hold at the fast corner.

| Figure | agraffe_isu | agraffe_isu_2ch | Limit |
|---|---|---|---|
| Frozen check: cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0 (base layers, clock tree, pins, outline kept) |
| Nets rerouted | 15 | 15 | reported |
| Mask layers that differ from release 1.3 | Metal1 to Metal5, Via1 to Via4 | Metal1 to Metal5, Via1 to Via4 | metal layers only |
| LEF abstract against release 1.3 | equal | equal | unchanged |
| Power, workload | 81.34 mW | 87.46 mW | 86.0 / 92.5 mW |
| Setup / hold, worst of all modes and corners | +0.248 / +0.024 ns | +0.248 / +0.072 ns | not negative |
| clk_dsp insertion / skew, slow | 2.18 / 0.32 ns | 2.36 / 0.40 ns | 2.7 / 0.6 ns |
| excision_hold at gate level | passes (bench run, gatesim) | passes (own runs, `make checks-extra`) | passes |
| Stricter antenna deck, after the release (`make layout-antenna-strict`) | no violation (17 min 6 s) | no violation (21 min 22 s) | none |

Two clean clones of commit 98f6d28, placed beside the locked limits, ran at once `make signoff
SIGNOFF_FLAGS=--release` (25 min 33 s) and `make signoff DESIGN=agraffe_isu_2ch SIGNOFF_FLAGS=--release`
(31 min 33 s). Each rebuilt release 1.3 (DEF md5 checked), made the change, the hand-off views and the own
checks, and ended `SIGNOFF PASS agraffe_isu: 31 passed` and `SIGNOFF PASS agraffe_isu_2ch: 31 passed`, with the frozen check against the release 1.3 DEF, in all modes at the
slow, typical and fast corners (runs/, record `release_1_3_1`). Afterwards each clone ran the
sign-off command's DRC alone with all 862 rules on the signed GDS, and both passed with no marker
(38 min 29 s and 48 min 10 s).

The RTL of release 1.3.1 was frozen at commit 98f6d28 as a patch of release 1.3's RTL. From release
1.4 rtl/ holds HOLD itself, frozen again at the release commit d0774ad. At that commit the derivative's twelve bench runs were all those of release 1.2, the most that
the sign-off bench takes, so its excision_hold and fft_saturation runs were extra bench runs, which
the sign-off command counts for coverage and mutants but not at a release. From acded17 the
derivative's change configuration runs excision_hold in place of lock_falling, the run that the
change can least reach, and lock_falling and fft_saturation are its extra runs; at bbb60cb `make checks-extra
DESIGN=agraffe_isu_2ch ECO=hold` simulates them on the patched RTL and both netlists of the change.
From release 1.4 `make checks-extra DESIGN=agraffe_isu_2ch` does so on the RTL and both netlists,
and the item stays open in signoff/pending (row extra-runs-2ch, a limit of the sign-off command).

**Release 1.3 (commit 5ae1a8a), signed off.** Release 1.3 has the RTL, function, pins, outlines and
die areas of release 1.2, and carries spare cells in its base layers, so that a late change can be
made in the metal layers alone (specification, section Spare cells). Each cluster holds two scan
flip-flops on the chains, clocked from a nearby clk_dsp leaf (clk_adc near capture), nand2, nor2,
and2, or2, a21oi, o21ai, xor2, two inverters, two mux2, two buffers, a delay cell and two spare
diodes, all tied low; `make layout-spares` reports them.

| Figure | agraffe_isu | agraffe_isu_2ch | Limit |
|---|---|---|---|
| Spare clusters / cells | 71 / 1,775 | 98 / 2,450 | reported |
| Spare area | 24,992 um² (0.74% of the L) | 34,495 um² (0.89%) | reported |
| Largest distance register to spare flop | 232 um | 233 um | reported |
| Utilization of the L core, routed | 54.5% | 55.1% | reported |
| Longest scan chain | 1,200 | 1,393 | 1,200 / 1,400 |
| Power, workload (spares' share) | 81.34 mW (0.79 mW) | 87.46 mW (1.07 mW) | 86.0 / 92.5 mW |
| clk_dsp insertion / skew, slow | 2.18 / 0.32 ns | 2.36 / 0.40 ns | 2.7 / 0.6 ns |
| Setup / hold, worst of all modes and corners | +0.248 / +0.024 ns | +0.248 / +0.072 ns | not negative |

Two clean clones of commit 5ae1a8a, placed beside the locked limits, ran at once `make signoff
SIGNOFF_FLAGS=--release` (20 min 10 s) and `make signoff DESIGN=agraffe_isu_2ch
SIGNOFF_FLAGS=--release` (25 min 48 s), and ended `SIGNOFF PASS agraffe_isu: 30 passed` and
`SIGNOFF PASS agraffe_isu_2ch: 30 passed`, in all modes at the slow, typical and fast corners
(runs/, record `release_1_3`, with the md5 of each netlist, DEF and GDS). Afterwards each clone ran the sign-off command's DRC alone with all 862 rules on the signed GDS,
and both passed with no marker (39 min 0 s and 48 min 36 s).

**Release 1.2 (both blocks).** Release 1.0 and 1.1 clocked every register on every cycle. Release 1.2
has the same function, pins, outlines, latency and throughput, and takes 20% less power at the
workload:

| Block | Release before | Power before | Release 1.2 | Limit |
|---|---|---|---|---|
| agraffe_isu | 1.0 | 101.5 mW | 80.9 mW | at most 86.0 mW |
| agraffe_isu_2ch | 1.1 | 108.8 mW | 85.6 mW | at most 92.5 mW |

The power is the sign-off power check's, at the typical corner on the bench's workload. The changes,
each taken from the power breakdown of the released layouts (runs/, record `power_breakdown`):

- 119 clock gates (135 in the derivative) on the register groups of 16 bits or more whose load
  condition is false in at least half of the workload's cycles: the command unit, the configuration,
  aiding and loop registers of each channel, the excision threshold loop, capture and both reorder
  units. Each gate is the kit's gate with a test enable, behind one wrapper, with the group's own
  load condition as enable and scan_en as test enable (specification, section Clock gating).
- The register delay lines of FFT stages 3 to 7, the largest group (15.7 mW), are register files
  whose words load once in DELAY cycles, each word behind its own gate.
- The single-port SRAM wrappers enable read and write only with the chip enable.
- The trees are built through the gates, which stand at the centroid of their registers and are
  copied so that each copy drives at most eight registers within 60 um (944 gate cells in all). The released block's interface registers are fenced at their pins
  and its held test-control pins buffered, as in the derivative, so cmd_ready's slew fell from 0.73
  to 0.15 ns and the views lie within 9.9 ps of flat timing (11.2 ps at release 1.0). The derivative's
  channels are placed toward their own code memories, which gained 0.09 ns of setup.

**Release 1.2 (commit 9ad7097), signed off.** Two clean clones of commit 9ad7097, placed beside the
locked limits so that the lock check applies and with empty build folders, ran at once `make signoff
SIGNOFF_FLAGS=--release` (17 min 31 s) and `make signoff DESIGN=agraffe_isu_2ch
SIGNOFF_FLAGS=--release` (21 min 29 s). Each rebuilt the netlist, the routed layout and the hand-off
views, passed every own check and the comparison of the views with flat timing, and ended
`SIGNOFF PASS agraffe_isu: 30 passed; not applicable: frozen, rebuilt, levels, faults` and
`SIGNOFF PASS agraffe_isu_2ch: 30 passed; not applicable: frozen, rebuilt, levels, faults`, in every
mode at the slow, typical and fast corners, with the lock check, the die area goals and the
comparison with runs/signoff.csv (runs/, record `release_1_2`, with the md5 of each netlist, DEF and
GDS). The release bars ran 590 of the kit's 862 DRC rules; afterwards each clone ran the
sign-off command's DRC alone with all 862 rules on the GDS that its release run signed, and both passed
with no marker (29 min 28 s and 37 min 37 s; density was checked by the release runs).

**RTL freeze.** The RTL was frozen at commit ced6332. It was opened for release 1.2, with the power
breakdown as the reason for each change, and frozen again at 9ad7097, kept frozen for release 1.3,
and opened for release 1.3.1 only for the HOLD bit, the change request's reason. It is frozen again
from the release commit 98f6d28 on.

**Earlier releases stay buildable.** Release 1.3 of each block is the base in the tree, which `make
syn layout-final` builds from the checkout alone, and every build of the change checks its DEF
against the md5 9cabe055... and 7b69994d... of record `release_1_3`. A clean clone of 5ae1a8a builds
it too, with `make syn layout-final` as below. A clean clone of commit 9ad7097 rebuilt with `make syn
layout-final` (and
`DESIGN=agraffe_isu_2ch`) the synthesized netlists and routed DEFs of release 1.2 byte for byte
(md5 1b66a249..., 4dd4bbfb..., cc1e209b..., d8842fb3..., record `release_1_2`), each in about three
minutes on eight threads.

**Releases 1.0 and 1.1 stay buildable.** A clean clone of commit 3a611b7 rebuilt with `make syn
layout-final` the synthesized netlist (md5 c3799824f041514ec6694e153030d129) and routed DEF (md5
f6c09b661f4d94570592604777e74868) of release 1.0, and a clean clone of commit 89937a3 rebuilt with
`make syn layout-final DESIGN=agraffe_isu_2ch` those of release 1.1 (e4678a1c4fc4a492ef163f41425ca48e
and 9c5e02da8107d729824269001d7a783f), each in about two minutes on eight threads:

    git clone <repository> release && cd release && git checkout 3a611b7
    make syn layout-final && md5sum build/syn/synth.v build/flow/final.def

Release 1.0 was signed off by `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
3a611b7 (`SIGNOFF PASS agraffe_isu: 30 passed`, 590 DRC rules; all 862 in the closure sign-off,
records `release_1_0` and `closure_signoff`). Release 1.1 was signed off likewise for the derivative
(record `release_1_1`).

Open or not measured:

- Mutants: the default draws of the release 1.3.1 runs catch 29 of 30 and 18 of 20 (agraffe_isu,
  as in release 1.3) and 29 of 30 and 19 of 20 (the derivative, one control mutant more than in
  release 1.3). The runs of 137c5c3 give the same for the changes, and 29 of 30 and 18 of 20 for both
  bases (record `eco_configurations`). No drawn mutant lies in the HOLD logic. Five HOLD
  mutants written into scratch copies of the RTL are each caught by excision_hold on both blocks; the first of them, a HOLD
  that resets to 1, passed every run until the case read CONTROL at its reset value (record
  `release_1_3_1`). A gate-enable mutant in the loop filter's result gate is proved to change no port
  with scan_en low (`make proof-result-gate`), so no run can catch it; the derivative's draws leave it
  a survivor. The other survivors change no port by reading (verification chapter, section
  Clock-gated RTL). The fft_saturation run saturates inverse FFT stages 4 to 7 in every path and
  catches the two listed FFT survivors in directed runs; FFT stages 1 to 3 are saturated by no run
  (verification chapter, section FFT saturation).
- The sign-off bench takes at most twelve runs, so the derivative, which from release 1.4 runs
  excision_hold in place of lock_falling, has lock_falling and fft_saturation as extra bench runs
  that do not count at a release (signoff/pending, row extra-runs-2ch; tried again on 834c18a,
  5211db2 and the release 1.4 tree, a thirteenth run still fails); `make checks-extra
  DESIGN=agraffe_isu_2ch` runs them on the RTL and both netlists.
- The equivalence checker leaves netlists with spare flip-flops inconclusive (the spares have no
  partner), so the CI proves the final netlist with the sign-off command's equiv check (`make
  layout-proof`; Flow tools, section Equivalence). Tried again on 834c18a, the keys that let spare
  registers go want a reset on every register, which the datapaths lack; a release 1.4 final netlist
  ends INCONCLUSIVE (unmatched registers) as before. The CI proves each block's final netlist with
  the equiv check.
- The frozen check's layers key names the layers that must not change, so it lists TopVia1 and
  TopMetal1 and leaves Metal1 to Metal5 and their vias free to the change (review finding D4-7).
- With scan_en high in func, which is no mode of the block, a channel's period gate clears its aiding
  queue (review finding D3-8).
- A GDS md5 changes at every build, because the GDS writer stores the time of writing in the
  headers. Builds are compared by the md5 of the netlist and DEF and by the content md5 of
  `scripts/gds_content_md5.py`, and a DRC record stands only for the GDS file that it checked.
- Up to release 1.3.1 no configuration set the kit's density rules and the blocks had no fill. From
  release 1.4 the GDS is filled, and the density configurations run the density rules with every
  other rule of the kit's deck (`make density`); the items that stay open are listed under Release
  1.4 above.
- The lock check needs the locked limits beside the repository; it passes in the working tree and in
  a clone placed beside them.
- The router's own log of the final layout may end with shorts at the ADC pins, which abut the notch
  edge; the sign-off routing check finds none (record `notch_markers`).
- The cell count (51,941 from synthesis) lies above the planned 33,000 and below the ceiling of
  66,000.
- The chip's TopMetal2 straps are a requirement of the integration notes, not a measured chip grid.
- The kit's antenna rules with diffusion counted layer by layer (`make layout-antenna-strict`, with
  `make layout-antenna-strict-faults` for a drawn fault that only they find) ran after the release on
  builds of commit 8b61339 whose DEFs have the release 1.3.1 md5, and found no violation in either
  block (project checks, section Stricter antenna deck). They are not part of `make signoff`.
- Not run: any use of the views in a chip flow, pin access from a
  chip router, and chip-level DRC, LVS, IR or timing with the ADC macro in the notch. There is no
  silicon result.

## Targets and results

The figures of releases 1.5 and 1.4 are in the tables of section Status (records `release_1_5` and
`release_1_4`). The tables below are those of releases 1.2 to 1.3.1, kept for comparison.

The figures of each release of `agraffe_isu` come from its release run (records `release_1_3_1`,
`release_1_3` and `release_1_2`); the own checks' figures (insertion, skew, utilization, scan, views)
from the same layouts in the release clones.

| Target | Limit | Release 1.3.1 | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|---|
| Throughput | at least 250 samples per 1,000 cycles | 250 | 250 | 250 | bench, workload |
| Latency | at most 3,000 clk_dsp cycles | 2,055 | 2,055 | 2,055 | bench, every run |
| Latency spread across resets | 0 | 0 | 0 | 0 | bench, every run |
| Bench runs | at most 12 | 12 (excision_hold, fft_saturation added) | 10 | 10 | sign-off bench |
| Coverage, lines / branches | 90% / 90% | 98.8% / 97.9% | 98.7% / 97.8% | 98.7% / 97.8% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 18 | 29 / 18 | 29 / 18 | sign-off mutants |
| Cells | ceiling 66,000 | 51,941 from synthesis | 51,754 | 51,754 | synthesis, sign-off size |
| Die area | at most 4,044,800 um² | 4,044,800 um² | 4,044,800 um² | 4,044,800 um² | sign-off goals |
| Setup, func and capture | no negative slack | +0.248 slow, +0.535 typ, +0.705 fast ns | the same | +0.242, +0.530, +0.699 ns | sign-off slack |
| Hold, func and capture | no negative slack | +0.268 slow, +0.172 typ, +0.068 fast ns | the same | +0.284, +0.155, +0.054 ns | sign-off slack |
| Setup / hold, shift | no negative slack | +1.917 / +0.024 ns (worst corner) | the same | +2.020 / +0.092 ns | sign-off slack |
| Insertion delay per domain | at most 2.7 ns | 2.18 dsp, 1.43 adc, 2.07 shift (slow, latest sink) | the same | 2.40, 1.14, 2.26 | own script |
| Skew per domain | at most 0.6 ns | 0.32 dsp, 0.26 adc, 0.34 shift (slow) | the same | 0.35, 0.19, 0.37 | own script |
| Utilization of the L core | 52% | 52.4% placed, 54.3% after the tree, 54.5% routed | the same | 51.6%, 53.6%, 53.8% | own script |
| Spare cells | reported | 71 clusters, 1,775 cells, farthest register 232 um | the same | none | spare cell report |
| Frozen against release 1.3 | no cell added, removed, resized or moved | 0, 0, 0, 0; 15 nets rerouted | not applicable | not applicable | sign-off frozen |
| Static IR drop | 3% per rail, 1% the block's share | 0.051% | 0.051% | 0.055% | sign-off ir |
| Scan chains | 8, at most 1,200 cells | 79 and 1,200; 30,945 bits shifted, 0 mismatches | the same | 77 and 1,180 | scan shift simulation |
| Views against flat timing | 15 ps | 9.5 ps (adc_rst_n, setup, typ) | 9.5 ps | 9.9 ps | make handoff-compare |
| Power, workload | at most 86.0 mW | 81.34 mW | 81.34 mW | 80.94 mW | sign-off power |

## Two-channel derivative

![Routed floorplan of the derivative: standard cells coloured by unit, the two channels apart](doc/images/agraffe_isu_2ch_floorplan.png)

The picture shows the routed layout of release 1.6, made by `make layout-floorplan-image
DESIGN=agraffe_isu_2ch`. Without channel regions the cells reach every part of the east body between
the code memories, and the black spots are the 122 spare cell clusters.

`agraffe_isu_2ch` is the released RTL with NUM_CHANNELS = 2, selected by the define AGRAFFE_ISU_2CH
in the top level's header: its own module, GDS and LEF names, the same 122 pins on the same edges,
and eight SRAMs, the code memory of channel 1 in the south arm's east corner. Its latency is 2,061
cycles (6 more for the second channel), and its identity reads 0x4147_0102. It has its own design
description (designs/agraffe_isu_2ch.json), locked limits, a sign-off configuration and a density
configuration (signoff/agraffe_isu_2ch.toml, signoff/agraffe_isu_2ch_density.toml), flow settings
(flow/agraffe_isu_2ch.mk), feed points and test cases (tests/cases/agraffe_isu_2ch). It builds into
build/agraffe_isu_2ch:

    make ci DESIGN=agraffe_isu_2ch
    make signoff-config DESIGN=agraffe_isu_2ch
    make density DESIGN=agraffe_isu_2ch

What differs in the layout: the outline is 2730 x 1700 um with a notch of 1092 x 595 um (the rule's
step after the measured 5.5% growth; 2720 x 1720 um at the rule's 7% filled 51.65%); the eight chains
and scan pins stay, with up to 1,393 cells a chain from release 1.3 (55.7 us a load); the port buffers stand next to
their pins; timing repair keeps a hold margin of 0.15 ns (runs/, record `derivative_layout`).

**Releases of the derivative.** The figures come from the release runs (records `release_1_3_1`,
`release_1_3` and `release_1_2`) and the own checks of the same layouts. Release 1.4's figures are in
the table of section Status and in record `release_1_4`.

| Target | Limit | Release 1.3.1 | Release 1.3 | Release 1.2 | Source |
|---|---|---|---|---|---|
| Throughput, latency, spread | 250, at most 3,000, 0 | 250, 2,061, 0 | the same | the same | bench, 12 runs |
| Extra bench runs | reported | fft_saturation, excision_hold (RTL and both netlists by `make checks-extra`) | none | none | own simulations |
| Coverage, lines / branches | 90% / 90% | 99.1% / 98.2% | 99.1% / 98.2% | 99.1% / 98.2% | sign-off coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | 29 / 18 | 29 / 19 | sign-off mutants |
| Cells | ceiling 132,000 | 63,028 from synthesis | 63,268 | 63,268 | synthesis |
| Die area | at most 4,641,000 um² | 4,641,000 um² | the same | the same | sign-off goals |
| Setup, func and capture | no negative slack | +0.248 slow, +0.534 typ, +0.702 fast ns | the same | +0.234, +0.521, +0.693 ns | sign-off slack |
| Hold, func and capture | no negative slack | +0.266 slow, +0.146 typ, +0.079 fast ns | the same | +0.266, +0.157, +0.066 ns | sign-off slack |
| Setup / hold, shift | no negative slack | +1.496 / +0.072 ns (worst corner) | the same | +1.493 / +0.063 ns | sign-off slack |
| Insertion delay / skew | 2.7 ns / 0.6 ns | 2.36 / 0.40 ns dsp, 1.32 / 0.24 ns adc, 2.21 / 0.40 ns shift (slow) | the same | 2.14 / 0.33 dsp | own script |
| Utilization of the L core | 52% | 53.0% placed, 54.9% after the tree, 55.1% routed | the same | 52.0%, 54.0%, 54.0% | own script |
| Spare cells | reported | 98 clusters, 2,450 cells, farthest register 233 um | the same | none | spare cell report |
| Frozen against release 1.3 | no cell added, removed, resized or moved | 0, 0, 0, 0; 15 nets rerouted | not applicable | not applicable | sign-off frozen |
| Static IR drop | 1% block share of 3% | 0.074% | 0.074% | 0.059% | sign-off ir |
| Scan chains | 8, at most 1,400 cells | 79, 1,393 and 1,390; 35,773 bits shifted, 0 mismatches | the same | longest 1,365 | own checks |
| Views against flat timing | 15 ps | 10.2 ps (adc_rst_n, setup, typ) | 10.2 ps | 11.1 ps | make handoff-compare |
| Power, workload | at most 92.5 mW | 87.46 mW | 87.46 mW | 85.59 mW | sign-off power |

The derivative's own earlier findings are in the review table (section Two-channel derivative).

## Use

The test command, which `.ci/run` calls:

    make ci && make clean && make ci DESIGN=agraffe_isu_2ch

It runs, for each block, the bench, coverage and mutants in the sign-off command, the short dsp
reset simulation, synthesis, the
layout with the placement gate and the floorplan check, the proof of the synthesized netlist against
the RTL, the layout to the filled GDS with the sign-off command's equiv check of the final netlist
(`make layout-proof`) and early sign-off of the placed design, for agraffe_isu at both grades.
`make clean` then removes the first block's build, so that the disk holds one block's layouts at a
time, and the last call does the same for the derivative. A clean clone of a655b2f with an empty HOME
and only PATH set ran `.ci/run` in 30 min 50 s on 2026-12-25 and passed, with the short dsp reset
simulation, the proofs of both final netlists and the early check of all three configurations; a655b2f
differs from the release commits only in documents, open items, a comment of the short dsp reset
testbench, and two targets outside the CI (`make layout-fill-timing-fault`, whose two negative-slack
cases now run in one loop and are both still refused, and the controller netlist made once for both
grades, whose runs and faulty netlists gave the same results). An earlier CI run, on a clean clone
of dd1010c (the release commit of agraffe_isu_135), passed in 39 min 1 s and installed
python3-docutils, which the machine lacked. A clean clone of 90687ac, which adds the records of
those runs, a clearer interface row and the controller runs' dependence on the constraints that
give their periods, ran `.ci/run` the same way in 34 min 16 s and passed. Later commits change only
this README. Earlier CI findings are in records `ci_disk` and `eco_configurations`.

    make signoff

rebuilds everything from the committed files and signs off the three configurations: agraffe_isu,
then agraffe_isu_135 on the same layout (`make signoff-agraffe_isu-grades`), and the derivative.
`make -j2 signoff` runs the two blocks side by side, and `make signoff-config` with DESIGN (and
GRADE=135 for the speed grade) runs one. For each it makes synthesis, the
layout to the filled GDS (`make layout-final`), the feed points of the IR analysis, the hand-off
views, the own checks (`make own-checks`: four-state reset, short dsp reset, both clock controller
netlists at the grade's periods, scan
shift of the routed netlist, floorplan and scan check, logic in every placement window, routed
shapes inside the L, insertion delay and skew, utilization and spare cells) and the sign-off command.
`make density` runs the density configuration's DRC, every rule of the kit's deck with the density
rules, on the filled GDS of the block that DESIGN names. `SIGNOFF_FLAGS=--record` writes the figures that later
runs are compared with to runs/signoff.csv. `make docs` builds the documents in doc/.

`make handoff` writes the views of the routed block that the chip's top level needs into
build/handoff/, and `make handoff GRADE=135` those of the speed grade into build/handoff_135/. It reads the finished database and starts no layout stage.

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
each view against flat timing of the netlist and SPEF (largest difference 9.9 ps in release 1.2) and checks the
abstract's outline, pin edges and obstructions (runs/, record `handoff_views`). The integration
notes give the pin table, the keep-outs, the clocks, port budgets, resets, test protocol and the
chip's supply straps.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 and KLayout (its Python module for the layer
comparison, and the program for the stricter antenna deck). The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in tools/.

## Documents

- doc/specification.rst: design, units, frame and latency, memories, floorplan, clock trees, test
- doc/interface.rst: ports, packets, registers and requests that meet
- doc/integration.rst: clocks, lock calibration, resets, test protocol and supply for the chip
- doc/design_review.rst: faults found in the plan and their fixes
- doc/verification.rst and doc/checks.rst: the testbench runs and the own checks
- runs/: the layout and sign-off runs and their records
