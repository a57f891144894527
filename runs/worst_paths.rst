.. ------------------------------------------------------------------
.. worst_paths.rst: worst setup and hold paths of the final sign-off
.. ------------------------------------------------------------------

======================================
Worst paths of the final sign-off
======================================

1 Run
=====

The paths below are those of the recorded whole sign-off (record final_signoff, clean clone of
commit 9d29e5a), whose routed DEF is the same byte for byte as that of the current layout. The
sign-off command wrote a setup and a hold report for every mode and corner (timing/<mode>/<corner>/
in its folder of that run), with the five worst paths of each path group, the clock tree expanded,
and slew, load and fanout on every line. Every slack in section 2 is read from these reports, and
each equals the figure of the same class in the record.

The reports give each driver's delay with the wire to the next pin included. To separate the wire,
each session was repeated with OpenSTA 3.1.0 on one thread with scripts/worst_paths.tcl, which reads
the libraries and parasitics named in the session's sta.tcl, the run's exported netlist
(layout/final.v) and the constraints that the session wrote back (effective.sdc), and reports the
worst setup and hold path with input pins. The repeat gave the worst setup and hold slacks of the
reports to the fourth decimal in func, shift and capture at both corners. The wire figures and the
sums of cell delays in section 2 come from the repeat.

::

    TIMING_DIR=<run>/signoff/agraffe_isu/timing/func/slow_1p08V_125C \
    NETLIST=<run>/signoff/agraffe_isu/layout/final.v REPORT=func_slow_1p08V_125C.rpt \
    sta -no_splash -threads 1 -exit scripts/worst_paths.tcl

The capture reports are the same byte for byte as the func reports at both corners, so capture has
the same worst paths as func.

2 Worst paths
=============

The following table gives the worst setup and hold path of each mode at the slow (slow_1p08V_125C)
and fast (fast_1p32V_m40C) corners, in ns. Register names are given without the cell suffix of
synthesis. Launch and capture are the clock arrivals at the two clock pins, counted from the clock
edge, and CRPR is the common path pessimism that the timer gives back.

.. list-table::
   :header-rows: 1
   :widths: 8 8 6 22 22 7 27

   * - Mode
     - Corner
     - Check
     - Start
     - End
     - Slack
     - Main delay parts
   * - func
     - slow
     - setup
     - u_capture.u_write.pointer_parity
     - u_capture.u_lock.parity_falling/D
     - +0.178
     - bound 1.0 without latency or uncertainty, clock-to-Q 0.351, two inverters 0.120, wire 0.003,
       setup 0.347
   * - func
     - slow
     - hold
     - u_capture.u_write.write_data[7]
     - u_capture.u_sample_buffer.u_macro/A_DIN[7]
     - +0.187
     - launch 0.975, clock-to-Q 0.344, delay cell and buffer 0.695, wire 0.001, capture 0.874, uncertainty
       0.050, CRPR 0.069, SRAM hold 0.973
   * - func
     - fast
     - setup
     - u_capture.u_write.pointer_parity
     - u_capture.u_lock.parity_falling/D
     - +0.671
     - bound 1.0, clock-to-Q 0.145, two inverters 0.048, wire 0.003, setup 0.133
   * - func
     - fast
     - hold
     - u_spectrum_reorder.write_data[18]
     - u_spectrum_reorder.u_spectrum_buffer.u_macro/A_DIN[18]
     - +0.032
     - launch 0.768, clock-to-Q 0.230, two buffers 0.189, wire 0.024, capture 0.825, uncertainty
       0.050, CRPR 0.045, SRAM hold 0.348
   * - shift
     - slow
     - setup
     - scan_in[4]
     - u_capture.u_lock.parity_falling/SCD
     - +2.066
     - reference latency 1.856, input delay 16.0, port and buffer 0.445, wire 0.067, falling edge 20.0,
       capture 1.721, uncertainty 0.800, setup 0.488
   * - shift
     - slow
     - hold
     - u_fft.u_line3.line[20][16]
     - u_fft.u_line3.line[19][16]/SCD
     - +0.293
     - launch 1.616, clock-to-Q 0.310, wire 0.000, capture 1.906, uncertainty 0.050, CRPR 0.095,
       hold -0.228
   * - shift
     - fast
     - setup
     - scan_in[4]
     - u_capture.u_lock.parity_falling/SCD
     - +2.789
     - reference latency 0.803, input delay 16.0, port and buffer 0.138, wire 0.051, falling edge 20.0,
       capture 0.744, uncertainty 0.800, setup 0.163
   * - shift
     - fast
     - hold
     - u_capture.u_write.gray_pointer[0]
     - u_capture.u_lock.u_pointer_sync.first_stage[0]/D
     - +0.057
     - launch 0.669 (adc tree), clock-to-Q 0.139, wire 0.001, capture 0.797 (dsp tree), uncertainty
       0.050, hold -0.096
   * - capture
     - slow
     - setup
     - u_capture.u_write.pointer_parity
     - u_capture.u_lock.parity_falling/D
     - +0.178
     - as func
   * - capture
     - slow
     - hold
     - u_capture.u_write.write_data[7]
     - u_capture.u_sample_buffer.u_macro/A_DIN[7]
     - +0.187
     - as func
   * - capture
     - fast
     - setup
     - u_capture.u_write.pointer_parity
     - u_capture.u_lock.parity_falling/D
     - +0.671
     - as func
   * - capture
     - fast
     - hold
     - u_spectrum_reorder.write_data[18]
     - u_spectrum_reorder.u_spectrum_buffer.u_macro/A_DIN[18]
     - +0.032
     - as func

The worst setup of func and capture is a path of the frame lock, which the crossing constraints
bound to 1.0 ns from clock pin to data pin. The worst path of the clk_dsp group, which sets the
margin of the clock period itself, is listed in the following table from the same repeat. At the
slow corner it runs between two registers of the third rotator, and at the fast corner it starts at
a command input.

.. list-table::
   :header-rows: 1
   :widths: 14 8 24 24 7 23

   * - Modes
     - Corner
     - Start
     - End
     - Slack
     - Main delay parts
   * - func, capture
     - slow
     - u_fft.u_rotator3.data_3[24]
     - u_fft.u_rotator3.imag_high[23]/D
     - +0.285
     - launch 1.996, clock-to-Q 0.442, fanout tree (six cells) 1.399, product and difference (30
       cells) 5.294, the two with 0.025 of wire, capture 1.749, uncertainty 0.250, CRPR 0.130, setup
       0.350
   * - func, capture
     - fast
     - cmd_valid
     - u_command.u_input.entry_data[1][21]/D
     - +2.653
     - reference latency 0.865, input delay 4.1, input and nine cells 0.907, wire 0.012,
       capture 0.778, uncertainty 0.250, setup 0.130

3 Func and capture
==================

At the slow corner the ten frame lock paths are the ten worst setup endpoints (+0.178 to +0.281),
ahead of the first register path. The binding path of both modes is the hold at the write data of
the spectrum buffer at the fast corner. The launching register's leaf delivers the clock at 0.768
ns, and the buffer's A_CLK, on a branch of its own, at 0.825 ns, so the SRAM's hold time of 0.348 ns
has to be covered by the register and two buffers, with 0.032 ns left. The lines below are from the
repeat at the fast corner.

::

          Cap      Slew     Delay      Time   Description
                 0.0219    0.0015    0.7677 ^ u_spectrum_reorder.write_data[18]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      78.0052    0.1709    0.2296    0.9973 v u_spectrum_reorder.write_data[18]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      34.9537    0.0793    0.1227    1.1392 v rebuffer13446/X (sg13g2_buf_1)
       8.9035    0.0266    0.0658    1.2099 v hold18391/X (sg13g2_buf_1)
                 0.0355    0.0002    1.2102 v u_spectrum_reorder.u_spectrum_buffer.u_macro/A_DIN[18] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                 0.0260    0.0015    0.8249 ^ u_spectrum_reorder.u_spectrum_buffer.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
                           0.3480    1.1784   library hold time
                                     0.0318   slack (MET)

The least setup slack of both modes is the parity bit of the write pointer into its falling-edge
sampler. The two registers are placed 166 um apart, and the scan cell at the end takes 0.347 ns of
the 1.0 ns bound as setup time.

::

          Cap      Slew     Delay      Time   Description
                 0.0719    0.0000    0.0000 ^ u_capture.u_write.pointer_parity$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       5.4215    0.0581    0.3511    0.3511 v u_capture.u_write.pointer_parity$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      11.2285    0.0499    0.0641    0.4154 ^ rebuffer17109/Y (sg13g2_inv_2)
      22.4686    0.0408    0.0562    0.4721 v rebuffer17108/Y (sg13g2_inv_4)
                 0.0410    0.0024    0.4744 v u_capture.u_lock.parity_falling$_DFF_NP0_/D (sg13g2_sdfrbpq_2)
                           1.0000    1.0000   max_delay
                          -0.3471    0.6529   library setup time
                                     0.1784   slack (MET)

4 Shift
=======

The binding shift path is the hold from the Gray write pointer into the first stage of its
synchronizer at the fast corner. In shift both trees carry clk_shift, and the shift constraints time
this functional D input like any other clk_shift path. The pointer is launched from the adc tree,
behind the delay cells of its matched clk_shift branch, at 0.669 ns and captured on the dsp tree at
0.797 ns, and a direct wire of 0.001 ns leaves 0.057 ns. Seven of the nine pointer bits are the
seven worst shift hold endpoints at this corner, and the next is a scan hop in u_fft.u_line4 at
+0.090 ns.

::

          Cap      Slew     Delay      Time   Description
       1.7379    0.0134    0.0756    0.2403 ^ clk_shift_u_adc_clock_controller_delay18501/X (sg13g2_dlygate4sd1_1)
       4.0948    0.0188    0.0787    0.3191 ^ clk_shift_u_adc_clock_controller_delay18502/X (sg13g2_dlygate4sd1_1)
                 0.0317    0.0008    0.6692 ^ u_capture.u_write.gray_pointer[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      10.0314    0.0332    0.1385    0.8078 v u_capture.u_write.gray_pointer[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
                 0.0332    0.0005    0.8083 v u_capture.u_lock.u_pointer_sync.first_stage[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
                 0.0343    0.0016    0.7965 ^ u_capture.u_lock.u_pointer_sync.first_stage[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                          -0.0957    0.7509   library hold time
                                     0.0574   slack (MET)

The worst shift setup path runs from scan_in[4] to the first cell of chain 4, the falling-edge
parity sampler, so the tester's 16 ns leave 4 ns to the falling edge. The pin lies on the top edge
at x = 930 um and the sampler at (1556, 669) um, and the port buffer drives 160 fF of wire, so the
data reaches SCD with a slew of 0.53 ns and a setup time of 0.488 ns.

5 Next margin
=============

Setup. The frame lock bound gains most from its sampler. A plain flip-flop (sg13g2_dfrbpq_2) has a
setup time of 0.19 ns (rising input) and 0.18 ns (falling) at the smallest slews of the slow
library, against 0.32 and 0.34 ns for the scan cell. It would add 0.13 to 0.16 ns to all ten paths,
but takes the samplers out of the chains. Placing parity_falling beside pointer_parity would also
remove most of the 0.120 ns of the inverter pair. For the clock period, the four worst clk_dsp
endpoints all start at u_fft.u_rotator3.data_3[24], whose fanout tree to the partial products of the
four products takes 1.399 ns. A copy of data_3 for each product, or a register stage inside the
product and difference, would recover most of it. The two leaves of that path are 0.247 ns apart
against it, of which CRPR returns 0.130 ns, so a tighter tree there is worth about 0.12 ns. At the
fast corner the binding clk_dsp path is the command input, where the 4.1 ns port budget is the
largest part. Shift setup keeps 2.066 ns, and a repeater halfway along the scan_in[4] wire would
sharpen the slew and shorten the setup time if it were ever needed.

Hold. At the fast corner 94 func hold endpoints lie under 0.1 ns, 86 of them at SRAM inputs. Their
SRAM hold times dominate (0.348 ns at the spectrum buffer, 0.973 ns at the sample buffer at the slow
corner), and their setup slacks are large (7.10 ns at A_DIN[18] of the spectrum buffer and 15.29 ns
at A_DIN[7] of the sample buffer, slow corner), so a further delay cell on these inputs costs
little in setup. Clocking the spectrum buffer's A_CLK earlier, at or before its launching leaves,
would give up to about 0.06 ns at the worst pin and help its reads too. The shift hold of the
pointer wires can come from a delay cell on the first-stage D inputs, which under the func bound
keep between 0.210 and 0.281 ns of setup at the slow corner, or from a longer clk_shift branch into
the adc tree, which would move every shift path between the two trees.

6 Notes
=======

Only the worst setup and hold path of each session and the worst clk_dsp path were broken down. The
typical corner was not, because it binds neither setup nor hold. The repeat used the standalone
timer and the Verilog export rather than the database that the sign-off read, and gave the same
slacks. The setup slacks at the SRAM inputs and the counts of endpoints in section 5 are read from
the endpoint lists that the same sign-off sessions wrote beside their reports. The library setup
times of section 5 are the first entries of the slow library's tables, not a timed path.

7 Clock gate enables of release 1.2
===================================

Release 1.2 adds the enable checks of its register clock gates. scripts/worst_paths.tcl reports the
worst setup and hold path into a gate's enable with the capture clock expanded up to the gate, so
that the gate's earlier clock arrival shows, and fails where gates stand but no path reaches them.
It was run on the sessions of the candidate's sign-off of agraffe_isu (working tree, commit
7c6ccee, output folder build/signoff/rec1), in func and capture at the three corners. Capture gave
the same paths and slacks as func. The following table gives the worst path of each check in ns.

=====  ===============  ==============================================  ==============================================  ======
Check  Corner           From                                            Gate                                            Slack
=====  ===============  ==============================================  ==============================================  ======
setup  slow_1p08V_125C  u_command.u_parser.reg_address[0]               g_channel[0].u_channel.u_code_nco.u_phase_gate  +1.013
setup  typ_1p20V_25C    cmd_valid (port)                                u_command.u_input.g_entry[0].u_entry_gate copy  +2.764
setup  fast_1p32V_m40C  cmd_valid (port)                                u_command.u_input.g_entry[0].u_entry_gate copy  +3.138
hold   slow_1p08V_125C  rsp_ready (port)                                u_command.u_queue.u_output_gate                 +0.619
hold   typ_1p20V_25C    rsp_ready (port)                                u_command.u_queue.u_output_gate                 +0.357
hold   fast_1p32V_m40C  rsp_ready (port)                                u_command.u_queue.u_output_gate                 +0.206
=====  ===============  ==============================================  ==============================================  ======

A gate sees the clock before the registers behind it, by the delay of the gate and its own leaf
buffers: at the slow corner the code NCO's phase gate takes it at 1.85 ns after the edge, against a
mean register arrival of 2.31 ns, so its enable has about 0.46 ns less time than a register path. The worst enable setup (+1.01 ns) lies well above the worst register setup of
the same run (+0.242 ns, the Gray pointer into its synchronizer). The worst enable hold is rsp_ready
into the queue's output gate, whose input delay gives it +0.21 ns at the fast corner.
