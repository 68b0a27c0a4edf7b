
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

r23 Transport registers at their loads
======================================

Run r23 (flow ee75dd6) is r22 with transport.tcl before the tree: 221
registers whose data come from a register through repeaters alone and whose
loads' centroid lay more than 200 um away were moved to it (among them 94
of u_accumulator.y_positions by 1,254 um on average, 34 of
u_correlator.history_i by 436 um, 28 of u_detector.magnitude_s9 by 448 um),
763 repeaters of their output trees were removed, and repair_design
buffered 762 nets with 1,260 buffers.

- The tree stage's repair ended at -0.675 ns on 144 endpoints (r22:
  +0.004 ns), on the enables of u_gate_lanes' read-lead gate clones, behind
  a clone that the repair made (clone12695, nand2_4, 75 loads, 1.44 pF and
  6.3 ns of slew at ss).
- The global route ended with 134 overflows (at most 7 horizontal and 5
  vertical on one edge) after its 50 extra iterations, and 8,515,635 um of
  wire against r22's 7,430,009. The moved registers' input nets and their
  scan links, which scan.tcl had stitched by their old places, now cross
  the die.

The moves are switched off (TRANSPORT_REACH empty, 1340d5f). A variant that
moves only the registers of one crossing, restitches their scan links, and
weighs the input wire against the output wire was not tried.

r24 Leaf balance with clkbuf_2
==============================

Run r24 (flow 1340d5f) is r22 with clkbuf_2 pads and the transport moves
off, from the same placed database. The tree stage (4_1_cts.log)::

  [INFO FLW-0046] balance: 1586 leaf drivers, arrival 3.276 to 5.636 (median 4.865), target 5.184 (quantile 0.75), lead 1.50
  [INFO FLW-0047] balance pass 1: 1067 of 1067 chains built, 2454 delay cells, worst miss of the aim -0.312 ns
  [INFO FLW-0047] balance pass 2: 476 of 1067 chains built, 2910 delay cells, worst miss of the aim -0.126 ns
  [INFO FLW-0047] balance pass 3: 21 of 1067 chains built, 2910 delay cells, worst miss of the aim -0.126 ns
  [INFO FLW-0048] balance: free leaf drivers after: 5.026 to 5.636, 5% 5.090, median 5.188, 95% 5.348

Setup after the tree's repair is -0.003 ns on one endpoint (r21: -0.589 ns
on 36; r22: +0.004 ns), and that repair's hold step added 345 buffers (r21:
588; r22: 495). The 2,910 clkbuf_2 pads are a cost in clock power that
no sign-off run has measured yet; r21's clock power was 33.05 mW at tt.

.. list-table:: r24 register clock arrivals at the tree stage (ns, ss, placement parasitics)
   :header-rows: 1

   * - Group
     - Registers
     - Median (10% to 90%)
   * - free, below clkbuf_1_0_0
     - 2,304
     - 5.176 (5.095 to 5.228)
   * - free, below clkbuf_1_1_0
     - 2,000
     - 5.168 (5.102 to 5.240)
   * - gated, below clkbuf_1_0_0
     - 1,977
     - 5.263 (5.135 to 5.390)
   * - gated, below clkbuf_1_1_0
     - 261
     - 5.149 (5.100 to 5.230)

The registers behind read-lead grafts arrive at 3.6 to 3.9 ns, 1.5 ns
ahead, as set.

r24's global route (5_1_grt.log, 1,499 s in all): no overflow after 27
extra iterations, 7,422,626 um of wire; design repair 5,095 slew and 11
capacitance misses with 1,018 buffers in 897 s.

.. list-table:: Global route, r21, r22 and r24 (ss, global-route parasitics)
   :header-rows: 1

   * - Figure
     - r21
     - r22
     - r24
   * - Setup before the timing repair
     - -1.802 ns, 313 endpoints (-154.7 ns)
     - -1.615 ns, 243 endpoints (-124.3 ns)
     - -1.839 ns, 244 endpoints (-123.3 ns)
   * - Setup after it
     - -1.013 ns, 288 endpoints (-115.6 ns)
     - -0.819 ns, 220 endpoints (-85.7 ns)
     - -0.848 ns, 196 endpoints (-71.5 ns)

Endpoint TNS in brackets. The balance takes the endpoints that fail after
the repair from 288 to 196 and their total from -115.6 to -71.5 ns; the
worst endpoint, u_first_path.a_mag[32] before the repair, is a crossing of
the die and stays. r24 is not taken to detailed routing, since it misses
by 0.85 ns on the global routes.

What misses on r24's global routes
==================================

scripts/setup_classes.tcl needs a SPEF, so a probe routed r24's
5_1_grt.odb again with the flow's layer settings (4 threads; the route is
not the stage's own, and it reads -1.075 ns on 194 endpoints against the
stage's -0.848 ns on 196) and grouped the failing endpoints the same way:

.. list-table:: r24, failing setup endpoints on a second global route, by class
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ns)
   * - u_accumulator.y_positions to the detector's rails (rail_i_s8, rail_q_s8)
     - 89
     - -0.975
   * - u_accumulator.add_s7 to tap_sum_s8 (write-back sum)
     - 28
     - -0.384
   * - bank read registers (bank_pins) to the detector's rails and magnitude
     - 23
     - -0.871
   * - first-path magnitudes (a_mag) from fp_rd_row_out, bank_pins and
       working_page
     - 18
     - -1.075
   * - detector: window_s9, block sums and peaks, peak position, reference
     - 19
     - -0.831
   * - frame control's block_a and region_end
     - 12
     - -0.799
   * - haddr to hrdata, active_bundle to reference_scaled, rail to product
     - 4
     - -0.599

The detector's own paths, which the skew had led on r21, are now a tenth of
the list. Half the endpoints end at the rails behind y_positions, a single
transport register group placed 2 mm from its loads. The next step is to
move that group alone to its loads and stitch the scan chains again after
the move, so that the registers' scan links do not cross the die, and to
bring the first-path row select to the tap multiplexer.

r25 y_positions at the detector, relinked in its scan chains
============================================================

Run r25 (flow 1deb842) is r24 with the transport moves limited to
u_accumulator.y_positions (TRANSPORT_GROUPS) and each moved register
relinked in its own scan chain after the chain's register nearest its new
place, from the same placed database. The tree stage::

  [INFO FLW-0054] transport: 95 moved registers relinked in their scan chains
  [INFO FLW-0050] transport: u_accumulator.y_positions                  95 registers moved   1419 um on average
  [INFO FLW-0051] transport: 95 registers moved, 505 repeaters of their output trees removed, 7 left idle and deleted
  [INFO FLW-0048] balance: free leaf drivers after: 5.004 to 5.628, 5% 5.077, median 5.171, 95% 5.389

Setup after the tree's repair is -0.216 ns on one endpoint
(u_detector.reference_valid), with 337 hold buffers.

.. list-table:: Global route, r24 against r25 (ss, global-route parasitics)
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - Overflow, wire length
     - 0, 7,422,626 um
     - 0, 7,722,549 um
   * - Design repair
     - 5,095 slew, 11 capacitance misses, 1,018 buffers, 897 s
     - 4,945 slew, 16 capacitance misses, 1,264 buffers, 1,216 s
   * - Setup before the timing repair
     - -1.839 ns, 244 endpoints (-123.3 ns), worst u_first_path.a_mag[32]
     - -2.466 ns, 202 endpoints (-92.8 ns), worst u_frame_ctrl.added_count[2]
   * - Setup after it
     - -0.848 ns, 196 endpoints (-71.5 ns)
     - -0.999 ns, 158 endpoints (-50.6 ns), worst u_frame_ctrl.added_count[2]

Moving y_positions took 38 endpoints and 21 ns of endpoint TNS off the list
after the repair, but the worst endpoint is now in frame control
(block_a to added_count, -0.799 ns on r24's second global route), 0.15 ns
worse than r24's worst; the wire grew by 4%. A probe that routes r25's
5_1_grt.odb again (-1.052 ns there) gives the path's geometry: block_a[1]
at (2,722, 725) um feeds an adder and compare in frame control at x = 2,700
to 2,960 um; the result crosses west to (1,806, 583), and its repeater tree
then runs east and south to (2,385, 61) and back west along the south edge
to (1,237, 42) before the logic at (1,213, 578) and added_count[2] at
(746, 548): about 5 ns of repeaters, a detour round the south SRAM row.
added_count stands 2 mm from the frame-control logic that computes its
input. The moves stay on in the flow (1deb842) as the configuration with
the fewest failing endpoints; added_count's place and that repeater tree
are the next items.
