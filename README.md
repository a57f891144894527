# Agraffe-ISU

Agraffe-ISU is the narrowband interference suppressor and spread interferer canceller of one
wideband GNSS channel, built as one hardened block (`agraffe_isu`) in IHP SG13G2. It takes 10-bit
interleaved I/Q at 61.44 MHz on clk_adc, cancels a tracked spread interferer in the time domain,
excises narrowband interference in a 256-point FFT at 122.88 MHz on clk_dsp, and sends cleaned
8-bit I/Q to the correlators once every fourth clk_dsp cycle at a fixed latency. Seven SRAMs are
used in the built configuration (one canceller channel, NUM_CHANNELS = 1).

![Placed layout: L outline with the notch at the south-west, SRAMs along the edges](doc/images/agraffe_isu_placed.png)

The picture shows the placed design of commit 84dba67 (2560 x 1580 um, notch 1024 x 553 um).

## Targets and results

The table gives each target of the specification against the measured result, with the run that
gave it. Bench figures come from `signoff run --only lock,design,bench,coverage,mutants` on commit
ced6332 and later; layout figures from the placement of commit 84dba67 (runs/, run
`slimmed_netlist`) and from `make layout-final` on commit 84dba67 with the clock tree and routing stages added (routed).

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | at least 250 samples per 1,000 cycles | 250 | bench, workload |
| Latency | at most 3,000 clk_dsp cycles | 2,055 | bench, every run |
| Latency spread across resets | 0 | 0 | bench, every run |
| Coverage, lines / branches | 90% / 90% | 97.6% / 96.5% | signoff coverage |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 18 (pass) | signoff mutants |
| Cells | planned 33,000, ceiling 66,000 | 53,247 (8,350 registers) | synthesis |
| clk_dsp setup after placement | within 5% of 8.138 ns | +0.61 ns | placement, slow corner |
| clk_adc setup after placement | within 5% of 16.276 ns | +8.75 ns | placement, slow corner |
| Utilization of the L core | 52% | 50.6% placed, 51.6% routed | floorplan check, utilization script |
| Scan chains | 8, at most 1,200 cells | 77 and 1,177 to 1,178 | floorplan and scan check |
| Insertion delay per domain | at most 2.7 ns | 1.88 ns dsp, 1.05 ns adc, 1.76 ns shift (slow) | routed, own script |
| Skew per domain | at most 0.6 ns | 0.25 ns dsp, 0.20 ns adc, 0.34 ns shift (slow) | routed, own script |
| Setup, func, after routing | no negative slack | +0.17 ns (flow's own report) | routed |
| Setup and hold, three modes, two corners | no negative slack | all positive in sign-off's slack check on the previous placement | pnr trial |
| Static IR drop | 3% per rail | not measured | open |
| DRC and LVS | no marker | not run | open |

## Closed and open

Closed: the full RTL of every unit with its bit-exact model, the self-checking testbench (ten runs,
all passing in sign-off), coverage and mutants in sign-off, the constraints of the three modes, the
flow through global and detailed placement with scan inserted and stitched, the floorplan and scan
check, early sign-off of the placed design (lock, sdc, constrained, exceptions), equivalence of the
synthesized netlist with the RTL, the four-state reset simulation and both clock controller netlist
simulations.

Open, and not signed off:

- The whole sign-off (`make signoff`) has not run on the routed database of the current commit. A
  trial on the previous placement passed placement, antenna, routing, electrical, slack and clocks;
  drc, lvs, grid, power, ir, gatesim, equiv, rtl, structure and crossings were not run.
- The proof of the placed netlist against the RTL came back undecided (the checker asks for the
  reset to be named), so CI proves the synthesized netlist instead.
- The scan shift simulation has not run on the layout's own chains.
- The size is 53,247 cells against the planned 33,000, under the 66,000 ceiling.
- RTL freeze has not been declared.

There is one hardened level, so no flat timing across a hierarchy is needed.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the bench and mutants in the sign-off command, synthesis, the layout through placement
with its gate and the floorplan check, equivalence of the netlist with the RTL, and early sign-off
of the placed design. `make layout-final` continues to a routed GDS, `make signoff` runs the whole
sign-off, and `make docs` builds the documents in doc/.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the steps they run are listed in tools/.

## Documents

- doc/specification.rst: design, units, frame and latency, memories, floorplan, clock trees, test
- doc/interface.rst: ports, packets, registers and requests that meet
- doc/integration.rst: clocks, lock calibration, resets, test protocol and supply for the chip
- doc/design_review.rst: faults found in the plan and their fixes
- doc/verification.rst and doc/checks.rst: the testbench runs and the own checks
- runs/: the layout runs and their records
