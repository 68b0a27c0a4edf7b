=========================================
r34: setup repair in the ECO, signed off
=========================================

r34 is r30's routed database (RTL 55a8c13, flow 2b5f450: trunk twins,
straightened repeater chains, hold cells at the pins) repaired by the ECO
with setup repair allowed up to 400 failing endpoints (b922875). Until then
the ECO left setup alone above 100 failing endpoints, a limit set when setup
repair on r13's routed database ran over half an hour at 662 endpoints. r25
and r30 fail on 124 and 120, so their ECOs only repaired slew and hold, and
r25's slew repair cost it 0.2 ns of setup.

ECO
===

On r34 the slow-net step buffered 564 nets, after which 214 endpoints failed,
and repair_timing took them to +0.017 ns on its own estimate in 43 s. The
eco.rpt lines:

::

  figure                             base          eco
  setup WNS slow (ns)              -1.352       -0.547
  setup TNS slow (ns)             -46.156      -13.798
  hold WNS fast (ns)                0.028        0.053
  setup endpoints failing             120           64
  max slew violations                1446           71
  max cap violations                    2            2
  cells added                        1146
  cells resized                       948
  nets changed                       4514
  antenna rounds                        4
  step detailed_route                9204 s
  step repair_hold_extracted         2405 s

The ECO took 3 h 21 min by its step times, against r25's 1 h 44 min. It ran
at a lower priority beside a release build and a placement on a machine
loaded to about 20 on 15 cores, and the 4,514 changed nets took four antenna
rounds, each with a detailed route, so the time is not comparable.

Sign-off
========

`signoff run --record -j 6` took 2,076 s: **SIGNOFF OPEN**, 26 groups pass,
and slack, clocks and electrical are open.

.. list-table:: r34 against r25 (both ECO databases, sign-off figures)
   :header-rows: 1

   * - Figure
     - r25
     - r34
   * - Setup, func, ss
     - -1.646 ns, 190 endpoints, TNS -87.7 ns
     - -0.547 ns, 64 endpoints, TNS -13.8 ns
   * - Setup at tt, ff; shift at ss
     - +3.551, +4.263; +8.352 ns
     - +3.634, +4.117; +8.318 ns
   * - Hold at ss, tt, ff
     - +0.277, +0.104, +0.055 ns
     - +0.244, +0.102, +0.053 ns
   * - Port-register skew, clk_sample, ss
     - 0.501 ns, 1 register over
     - 0.541 ns, 3 registers over
   * - Clock slew at tt
     - 122.6 ps
     - 134.5 ps
   * - Slew over 0.5 ns at ss
     - 121 pins
     - 71 pins
   * - SRAM pins over capacitance
     - 1 (28.26 fF)
     - 2 at every corner (150.6 and 66 fF at ss)
   * - Power at tt, cell area
     - 192.2 mW, 807,807 um2
     - 191.9 mW, 813,320 um2
   * - Hold buffers
     - 0.40% of cell area
     - 0.15%

The worst setup path, u_accumulator.fp_rd_row_out[3] to
u_first_path.a_mag[66], is the first-path row select that the RTL after r25
registers per lane. Setup is met at tt and ff.

The two capacitance misses come from the main detailed route, not from the
ECO. The ECO's base extraction of r30's routed database already read 0.14 and
0.07 pF on them. u_delay.u_dly0.u_macro/dout1[20] drives one register 19.7 um
away and two antenna diodes, yet its net carries 146.9 fF in the sign-off
extraction. Its routed wire spans x = 1,586 to 1,832 um and y = 484 to 545 um,
while the pin stands at (1,596, 484) and every load within 33 um of it: the
route runs about 240 um east and back. Why the router took that detour was
not found.

The port-skew register is r25's (u_accumulator.write_address_s7[0][17]); its
clock path was not traced again. The 71 slew pins were not classified.

Own checks on the ECO database
==============================

All pass, and each bad variant fails: check-netlists (0 cells off the approved
list in the global-route, final and ECO databases), hold-area (130 buffers,
0.15%), both floorplan checks, scan-sim (8 chains, 1,003 or 1,004 flops per
clk_sample chain and 837 on hclk), reset-sim, the views, the two-copy
placement check and the timing model against the layout (largest difference
0.013 ns of 60 compared figures, tolerance 0.020 ns).

.. image:: r34_routed.png
