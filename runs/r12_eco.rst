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
12 for detailed routing) with RTL 02e6971 and the r11 flow settings. Every
figure that r11 recorded came out the same, so the flow repeats exactly at a
fixed thread count:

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
