.. ------------------------------------------------------------------
.. views_cmd_ready.rst: derivative views against flat timing at cmd_ready
.. ------------------------------------------------------------------

==============================
Derivative views at cmd_ready
==============================

1 Run
=====

The views of the derivative, written from its signed-off layout (routed DEF md5
28b462e3b253daf22155f424a86f03fa, record derivative_signoff), missed flat timing on the late
clock-to-output arcs of cmd_ready at the slow corner, with adc_rst_n's recovery arc close to the
bound. ``make handoff-compare DESIGN=agraffe_isu_2ch`` reported::

    slow   setup                      232     -14.1 ps  adc_rst_n      rise clk_adc:rise    0.00   0.1268   0.1127  optimistic
    slow   clock to output, late      240     -28.7 ps  cmd_ready      rise clk_dsp:rise    0.20   4.7567   4.7280  optimistic
    FAIL slow: clock to output, late of cmd_ready (fall, clk_dsp:rise, slew 0.20 ns) differs by -15.4 ps
    FAIL slow: clock to output, late of cmd_ready (rise, clk_dsp:rise, slew 0.20 ns) differs by -28.7 ps

One arc was taken apart at the slow corner with the clock slew at 0, in scratch sessions on the
hand-off netlist, SPEF and view constraints: the sign-off timer (OpenSTA 3.1.0, whose figures equal
those of OpenROAD, which the sign-off command runs), the router's timer on the same flat netlist,
and the view in its wrapper.

2 Cause
=======

The view is exact for the timer that wrote it. Timed flat by the router's own timer, every
clock-to-output row of the slow corner lies within 2.3 ps of the view and every hold row within
0.1 ps. cmd_ready's late rising arc reads 4.6214 ns in both, against 4.6502 ns from the sign-off
timer. The table lookup is not at fault either: at the clock slew and load of the comparison (0 and
0.2 ns, 20 fF on the pin's 2.6 fF) the view's 7 x 4 table gives the router's flat figure within
0.1 ps. Both the rising and the falling arc are launched by the same register,
u_cmd_reset_sync.u_align_sync.data_out, through the same clock branch. Both timers apply the
constraints' late derate of 1.05 to every stage, and the view's arcs carry it. Clock reconvergence
pessimism plays no part in a clock-to-output arrival, which has no capturing clock. The register's
clock-to-output (279.7 ps), the output buffer (386.1 ps against 386.0 ps, with the and2 before it
driving 211 fF of wire) and the wire to the pin (0.4 ps) agree between the timers.

The two timers differ at gates where a pin that case analysis holds meets functional logic. In
functional mode test_mode and scan_en are held at 0. The sign-off timer still computes the slew of
every input arc and takes the worst of them at the gate's output, the held pin's arc included. The
router's timer leaves the held pin's arc out. The following table lists where the arrival of the
rising arc parts between them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point of the path
     - Held input and its slew
     - Output slew, sign-off / router
     - Arrival gap
   * - dsp clock mux, output X
     - select S, 0.666 ns
     - 0.0791 / 0.0648 ns
     - +8.1 ps at the launching register
   * - nor2 _056911_ (reset release in shift), output Y falling
     - A = scan_en, 0.232 ns
     - 0.0704 / 0.0292 ns
     - +16.0 ps at the next inverter, +4.7 ps at the buffer after it
   * - cmd_ready
     -
     -
     - +28.8 ps

The clock mux's select is driven by an and2_1 over a long wire, and scan_en reaches the nor2 at
the end of its buffer tree. The falling arc gains less at the inverter (+6 ps), so it misses by 15.4
ps. The 8.1 ps of the clock mux shifts every clk_dsp arc, which is why most late rows read about -8
ps. In the whole derivative, 20 gates carry a held pin into functional logic and 19 of them showed
output slews that differ by more than 2 ps between the timers (up to 42 ps). The port buffer move
of the derivative did not touch these gates, so it did not change the miss.

Sign-off's reading is the pessimistic one, since a held pin does not switch, but it is the reference
of the comparison. The router has no setting that counts held pins, and OpenSTA's own timing model
writer, tried in a scratch session as a stand-in, writes only the late clock-to-output arcs (60
against 120) without the clock slew axis, so it was not used.

3 Fix
=====

Each pin that only the functional case analysis holds, on a standard cell with a timing arc from it
to a switching output, gets a buffer of its own (sg13g2_buf_2, dont-touch) placed beside the gate,
in the placement stage after the port buffers (flow/held_pin_buffers.tcl, set by HELD_PIN_BUFFERS
for the derivative only). The held pin then sees a sharp edge, and both timers take nearly the
same output slew. The 20 pins are the select pins of both clock muxes and of the adc reset bypass
mux, 14 nor gates and three or gates. Afterwards three gates still
differ by more than 2 ps, because a mux's select arc gives a slower output edge than its data arcs
however sharp the select is (17.2 ps at the adc reset bypass mux _076326_, which leaves adc_rst_n at
-9.4 ps).

The layout was rebuilt from the floorplan with the fix (routed DEF md5
9c5e02da8107d729824269001d7a783f), and the views and the comparison were made again. The largest
difference of each kind at the slow corner is listed in the following table, as view less flat in
ps.

====== ====================== ========================== ==========================
Corner Kind                   Signed-off layout          Layout with held pin buffers
====== ====================== ========================== ==========================
slow   setup                  -14.1 (adc_rst_n)          -9.4 (adc_rst_n)
slow   hold                   -8.2 (cmd_valid)           +9.0 (cmd_data[30])
slow   clock to output, late  -28.7 (cmd_ready)          +2.7 (scan_out[4])
slow   clock to output, early -2.0 (scan_out[6])         +2.0 (scan_out[4])
typ    setup                  -14.1 (adc_rst_n)          -9.5 (adc_rst_n)
typ    clock to output, late  -14.4 (cmd_ready)          -2.4 (cmd_ready)
fast   setup                  -5.4 (adc_rst_n)           -4.1 (adc_rst_n)
fast   clock to output, late  -5.8 (cmd_ready)           +1.1 (scan_out[5])
====== ====================== ========================== ==========================

cmd_ready's late arcs at the slow corner now lie at -1.5 ps (rising) and +1.3 ps (falling). The
comparison ends with ``views largest difference within 15 ps``.

4 Released block
================

The released block carries the same mechanism at 17 gates, which explains its cmd_ready (-9.2 ps)
and adc_rst_n (-11.2 ps) rows of the record handoff_views, whose cause was left open there. Both lie
within the bound. Its layout is frozen with release 1.0 and is not changed, and the view writer is
unchanged, so its views stay as they are.

5 Not done
==========

The buffers were not tried in the released block. No circuit simulation was run to tell which timer
is closer to silicon at these gates. The sign-off libraries of the flow platform, which both the
views and the sign-off command read, differ from the kit's own copies (cmd_ready read 78 ps later
with the kit's copy of the slow cell library in a scratch session); that difference was not
followed up.
