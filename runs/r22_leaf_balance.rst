
Global route
============

From the flow's log (5_1_grt.log, ss, global-route parasitics):

.. list-table:: Global route, r21 against r22
   :header-rows: 1

   * - Figure
     - r21
     - r22
   * - Overflow, wire length
     - 0, 7,403,831 um
     - 0, 7,430,009 um
   * - Design repair on the global routes
     - 5,031 slew and 9 capacitance misses, 1,008 buffers, 1,112 s
     - 5,072 slew and 12 capacitance misses, 994 buffers, 4,453 s
   * - Setup before the timing repair
     - -1.802 ns, 313 endpoints, endpoint TNS -154.7 ns
     - -1.615 ns, 243 endpoints, endpoint TNS -124.3 ns
   * - Setup after it (200 iterations)
     - -1.013 ns, 288 endpoints, endpoint TNS -115.6 ns
     - -0.819 ns, 220 endpoints, endpoint TNS -85.7 ns

The design repair ran four times as long as r21's for the same work, beside
r21's ECO routing on 8 threads; the cause is not known. The worst endpoint
before the repair is again u_first_path.a_mag[32] (-1.615 ns), after it
u_detector.rail_i_s8[5][18].

A probe that routes 5_1_grt.odb again (the flow's layer settings) and
times it on the global routes read -0.98 ns, and gives both paths'
geometry:

- u_detector.rail_i_s8[5][18] (-0.98 ns): the data leaves
  u_accumulator.y_positions[82] at (382, 483) um and crosses the die through
  six repeaters (2.5 ns) to the rail logic at (2,393, 991) um. y_positions
  is a register fed by another register (y_s6) through no logic: it could
  stand at its loads and carry the crossing in its own cycle.
- u_first_path.a_mag[32] (-0.70 ns): u_accumulator.fp_rd_row_out[5] at
  (1,829, 736) um selects the first-path row; its select tree runs west to
  the tap multiplexer at (935, 940) um beside the bank read registers
  (3.7 ns of buffers), and the selected taps run back east through the
  magnitude adders at x = 1,300 um to a_mag at (1,951, 923) um (a further
  1 ns of repeaters).

With placement parasitics the same global-route database reads -0.113 ns
on 7 endpoints: the tree stage's repair does not see these crossings, which
the global routes lengthen around the SRAM rows.

r22 is not taken to detailed routing, since its global route misses by
0.82 ns after the repair.

r22's pads are off the approved list
====================================

The specification allows clock nets only clkbuf_2 to 8, clkinv_2 to 8 and
sdlclkp, and build/cells/clock.txt holds that list; the clkdlybuf4s25_2
pads of r22 (and r23) are not on it, so make check-netlists would fail on
r22's tree. This was found by reading the list after the run, not by the
check, which was not run on r22. From 1340d5f the pads are clkbuf_2 stages
(run r24), and r22's figures show what balancing gives, not a tree that
can be kept.
