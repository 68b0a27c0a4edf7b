==================================
r12 ECO on the routed r11 database
==================================

Run r12 rebuilds r11 from the committed files on a new machine and repairs the
routed database in the ECO stage (`make eco`, flow/oahu_sfd/eco.tcl), which
writes the variant eco beside base. Sign-off, the own checks and the hand-off
views read the ECO's database.

Rebuild
=======

The base stages ran again from an empty build folder (make final, 8 threads,
12 for detailed routing) with RTL 02e6971 and the r11 flow settings. The
figures that r11 recorded for the tree, global route and detailed routing
came out the same:

.. list-table:: r11 and its rebuild
   :header-rows: 1

   * - Figure
     - r11
     - r12 rebuild
   * - Hold buffers after the tree
     - 208
     - 208
   * - Setup after repair on the global routes (ns)
     - -0.165 (10 endpoints)
     - -0.165 (10 endpoints)
   * - Buffers from repair_design on the global routes
     - 583
     - 583
   * - Routed wire (um), vias
     - 5,230,336, 587,020
     - 5,230,336, 587,020

ECO steps
=========

The ECO extracts the routed database with OpenRCX in a session of its own
(eco_extract.tcl) at the slow and fast corners, reads the SPEF files, and
repairs on them. The first attempt on r11, on the earlier machine, extracted in
the same session, and detailed routing then stopped with DRT-1010 on wires
that OpenRCX had reordered. A second attempt there routed to 0 violations and wrote the database, then
stopped in its closing report on 'invalid command name "diodes"', which the
report's Tcl does not explain when run alone. That part now prints its whole
trace on failure. The error did not come back in either r12 ECO.

Clock leaves
------------

The r11 sign-off found 112 register clock pins over 150 ps at tt, all behind
the clock gates. The ECO gives each clock buffer that drives a register clock
pin over ECO_CLOCK_SLEW (0.2 ns at ss) a twin clkbuf_8 on its input net, which
takes the far half of the loads, or a repeater where the buffer has one load.

First ECO
=========

The first r12 ECO split 33 clock nets (22 twins, 11 repeaters), ran
repair_design, took one hold buffer off a failing setup path, and repaired
setup and hold. repair_design reported every net repaired::

  [INFO RSZ-0034] Found 922 slew violations.
  [INFO RSZ-0036] Found 15 capacitance violations.
  [INFO RSZ-0039] Resized 599 instances.
  [INFO RSZ-0038] Inserted 326 buffers in 472 nets.

461 cells were added, 899 resized and 687 moved, and 4,432 nets lost their
wires. Detailed routing started from the kept wires and ended with 0
violations after three antenna rounds (50, 3 and 1 nets), 2,109 s on 8
threads. The extraction after the ECO, against the one before it (eco.rpt):

.. list-table:: First ECO, extracted at ss and ff
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS / TNS at ss (ns)
     - -0.440 / -4.262
     - -0.410 / -7.266
   * - Setup endpoints failing
     - 37
     - 55
   * - Hold WNS at ss / ff (ns)
     - -0.036 / -0.030
     - 0.000 / -0.003
   * - Slew violations
     - 1,418
     - 1,537
   * - Capacitance violations
     - 9
     - 106
   * - Register clock pins over 0.5 ns at ss (worst)
     - 25 (0.77 ns)
     - 9 (0.67 ns)

All but two capacitance violations sit on wire buffers that repair_design
added, and they set the worst slews. wire13026, a buf_1, stands 17 um from its
driver and 790 um from its load (_112137_/B), whose net also carries 13
antenna diodes: 0.21 pF against 0.08 pF and 3.8 ns of slew. repair_design
timed these buffers on its own estimate of the new nets, which the routed
wire did not follow. The remaining clock pins over 0.5 ns are registers of
clk_stage2 whose leaf buffer stands 520 um from all its loads
(clkbuf_4_10__f_u_correlator.clk_stage2 at x = 1,317 um, its registers at
1,816 to 1,839 um), so the split left the near half on the long wire.

Second ECO
==========

The second ECO leaves repair_design out, and a clock buffer that stands
further from its loads' centre than their box is wide (at least 100 um) gets a
repeater at that centre instead of a twin.

It split 33 clock nets again, now with 14 twins and 19 repeaters, took one
hold buffer off a failing setup path, and repaired setup (15 buffers, 27
cells resized) and then hold (39 buffers on 39 endpoints). 87 cells were
added, 27 resized and 56 moved, and 344 nets were routed again: detailed
routing reached 0 violations in 850 s, and one antenna round took the
router's 7 antenna nets to none. The ECO's own extraction (eco.rpt):

.. list-table:: Second ECO, extracted at ss and ff
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS / TNS at ss (ns)
     - -0.440 / -4.262
     - -0.148 / -0.834
   * - Setup endpoints failing
     - 37
     - 12
   * - Hold WNS at ss / ff (ns)
     - -0.036 / -0.030
     - +0.006 / -0.039
   * - Hold endpoints failing
     - 1
     - 3
   * - Slew violations
     - 1,418
     - 1,381
   * - Capacitance violations
     - 9
     - 9
   * - Register clock pins over 0.5 ns at ss
     - 25
     - 0

The worst new hold miss is a scan input (SCD) of a clk_stage2 register whose
clock now comes through an ECO repeater. Hold repair timed the repeater's new
net on the incremental global route, and the routed net probably came out
slower; this was not traced. The SRAM
clock pins kept their slews (up to 1.09 ns at ss on u_cir3 clk1), since the
clock leaves step reads only register clock pins.

Trial with the SRAM clock pins
==============================

A trial on the same base, with a copy of eco.tcl whose clock step also reads
the SRAM clock pins (clk0, clk1), split 40 clock nets (21 twins, 19
repeaters), added 58 hold buffers and rerouted 502 nets to 0 violations. The
first antenna round then found 8 nets, and detailed routing after
repair_antennas stopped before its first pass::

  [ERROR DRT-0352] Input route guides are congested.

No database came out of it, and the flow's eco.tcl does not carry the change.

Trial with moved clock drivers
==============================

A second trial on the same base moved clock drivers instead of adding a
level: a driver far from all its loads went to their centre (8 drivers), and
after a split the original driver went to the centre of the near half. It
rerouted 343 nets to 0 violations in 836 s with no antenna net left, and its
own extraction gave no register clock pin over 0.5 ns at ss, but worse timing
than the second ECO:

.. list-table:: Second ECO and the moved-driver trial, extracted
   :header-rows: 1

   * - Figure
     - Second ECO
     - Moved drivers
   * - Setup WNS / TNS at ss (ns)
     - -0.148 / -0.834 (12 endpoints)
     - -0.261 / -1.505 (19 endpoints)
   * - Hold WNS at ss / ff (ns)
     - +0.006 / -0.039
     - -0.134 / -0.022 (7 endpoints)
   * - Slew violations
     - 1,381
     - 1,379

The moved drivers lengthen their input nets, which probably explains the hold
misses at ss (not traced). Its clock slew at tt and port-register skew were not
measured, since sign-off ran only on the second ECO. The flow keeps the
second ECO's form.

Sign-off
========

The full `signoff run --record` on the second ECO's database (both modes,
three corners; figures in runs/signoff.csv) ended::

  SIGNOFF OPEN oahu_sfd (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Its lines for the open items::

  fail setup/func/ss_100C_1v60: -0.23337 ns (at least 0), rst_sample_n to
       u_bridge.active_bundle[41]$_SDFFE_PN0P_/D; 16 of 15081 endpoints miss, by 1.289 ns in all
  fail hold/func/ff_n40C_1v95: -0.039169 ns (at least 0), u_accumulator.y_s6[90]$_DFF_P_/Q to
       u_correlator.g_phase[5].u_tree_i.stage2_rows_q[1]$_DFF_P_/SCD; 3 of 15079 endpoints miss
  fail port_skew/func/ss_100C_1v60/clk_sample: 0.7742 ns (at most 0.5),
       u_correlator.g_phase[1].u_tree_i.y[3]$_DFF_P_/CLK at 5.531, mean 4.757; 14 of 602 port registers over
  fail slew/func/tt_025C_1v80: 289.36 ps (at most 150), u_accumulator.delayed_s7[56]$_DFF_P_/CLK;
       28 of 7309 pins over
  fail slew/func/ss_100C_1v60: 1381 pins over; worst u_accumulator.u_cir3.u_macro/din0[0] 1.415 ns (at most 0.5)
  fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_delay.u_dly1.u_macro/dout1[15] 125.9 fF (at most 27.56)

.. list-table:: Sign-off figures, r11 and r12
   :header-rows: 1

   * - Figure
     - r11 (no ECO)
     - r12 (second ECO)
   * - Setup at ss, func (ns)
     - -0.440 (37 endpoints)
     - -0.233 (16 endpoints)
   * - Hold, worst corner (ns)
     - -0.055 (tt, one input)
     - -0.039 (ff, three endpoints)
   * - Setup at ss, shift (ns)
     - +8.471
     - +8.471
   * - Slew pins over 0.5 ns at ss
     - 1,418
     - 1,381
   * - SRAM outputs over capacitance
     - 9
     - 9
   * - Port-register skew at ss (ns)
     - 0.588 (66 over)
     - 0.774 (14 over)
   * - Clock slew at tt (ps)
     - 504.4 (112 pins)
     - 289.4 (28 pins)
   * - Antenna nets
     - 1
     - 0
   * - Cell area (um2)
     - 718,553
     - 719,643
   * - Wire (um), vias
     - 5,230,336, 587,020
     - 5,232,283, 588,113
   * - Power at tt (mW, estimate)
     - 165.92
     - 166.26
   * - IR drop (estimate)
     - 0.045%
     - 0.045% (0.82 mV)
   * - DRC
     - no marker
     - no marker (1,981 s)

The worst port register and the worst hold miss sit behind ECO clock
repeaters (eco_clk_13 on clk_stage3 and eco_clk_9 on clk_stage2), which add
a buffer's delay to their clock. The worst clock slew pin,
u_accumulator.delayed_s7[56], stayed on clkbuf_4_4_0 of clk_lanes, 530 um
away, in the near half that the split left on the original driver. The
next step gives both halves a buffer at their own centre and balances the
added latency against the port registers. The own checks on the ECO database
pass: check-netlists (0 of 1,530 clock-net cells off the list), hold-area
(0.75%, 551 buffers), check-final-floorplan, scan-sim (scan-sim-bad fails as
it must), and make views wrote the hand-off views.
