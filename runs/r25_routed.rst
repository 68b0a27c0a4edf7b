=================================================================
r25 routed and signed off; the ECO's slow nets; trials r26 to r32
=================================================================

Runs r26 to r32 start from r21's placed database (flow 4df8d44, RTL 55a8c13)
and run the clock-tree and global-route stages only (r32 the tree stage);
r25 also goes through detailed routing, the ECO and sign-off. Timing is at
ss_100C_1v60. Figures
across an SRAM rest on the typical-only macro model with a 10% derate and are
estimates.

r25 routed
==========

r25 is the flow of 1deb842 (leaf balance with clkbuf_2 pads, y_positions
moved to the detector) with the ECO script of 8d487e1 (next section).

- Detailed routing: 51 min on 12 threads, four passes (three after antenna repair),
  clean; 6,366,443 um of wire and 670,838 vias.
- The ECO's base extraction of the routed database (its log, 5_eco.log):
  setup -1.449 ns on 124 endpoints, endpoint TNS -52.3 ns (r21: -1.598 ns,
  210, -94.8); hold +0.169 ns at ss and +0.036 ns at ff; 1,422 pins over
  the slew limit of the ECO's check and one over its capacitance.

- The ECO (make eco, ECO script of 8d487e1) took 6,266 s by its own step
  times (1 h 44 min; r21: 3 h 13 min): 4,222 s for the first round's
  detailed routing with three antenna passes, 1,656 s for the second round.
  Its second round found 113 slow nets (r21: 181) and 9 hold pins.
- Its figures on its own extraction (5_eco.log): setup -1.646 ns on 190
  endpoints, endpoint TNS -87.7 ns; hold +0.227 ns at ss and +0.055 ns at
  ff; 121 slew misses and no capacitance miss by the ECO's check. The
  ECO left setup repair out (215 failing endpoints against
  ECO_SETUP_ENDPOINTS of 100), and its slew repair took setup from
  -1.449 ns on 124 endpoints to -1.646 ns on 190.

Sign-off of r25
---------------

``signoff run signoff/oahu_sfd.toml --record -j 8`` in the clone of r25,
1,754 s: **SIGNOFF OPEN**, 26 groups pass; slack, clocks and electrical
are open, each on its pending row; record wrote its 16 figures to
runs/signoff.csv.

.. list-table:: r25 against r21, sign-off
   :header-rows: 1

   * - Figure
     - r21
     - r25
   * - Setup, func, ss
     - -1.590 ns, 272 of 16,893 endpoints, TNS -104.2 ns
     - -1.646 ns, 190 of 16,940 endpoints, TNS -87.7 ns (estimate)
   * - Setup at tt, ff; shift at ss
     - +3.550, +4.125; +8.322 ns
     - +3.551, +4.263; +8.352 ns
   * - Hold at ss, tt, ff
     - +0.242, +0.095, +0.049 ns
     - +0.277, +0.104, +0.055 ns
   * - Port-register skew, clk_sample at ss
     - 0.419 ns
     - 0.501 ns, one of 140 over 0.5 (u_accumulator.write_address_s7[0][17])
   * - Clock slew at tt
     - 153.0 ps (one pin over)
     - 122.6 ps
   * - Slew over 0.5 ns at ss
     - 291 pins
     - 121 pins
   * - Pins over their capacitance
     - 1 (u_dly1 dout1[28])
     - 1 (u_dly0 dout1[7], 28.26 fF)
   * - Power at tt on the workload; of it clock
     - 181.4 mW; 33.05 mW
     - 192.2 mW; 43.10 mW (estimates)
   * - IR drop
     - 0.045%
     - 0.045% (estimate)
   * - Cell area; utilisation
     - 788,354 um2
     - 807,807 um2; 41.7%
   * - Wire
     - 6.08 m
     - 6.32 m

The setup figures are close to r21's, but the misses moved: the worst is
now u_accumulator.bank_pins[4][25] to u_detector.rail_q_s8[4][14], and the
count fell by 82. With the balanced tree (2,649 clkbuf_2 pads and the
leaf twins) the clock power at tt rose from 33.05 to 43.10 mW. The one
port register over the skew limit ends a scan chain (it drives
scan_out[5]); its cause is given under r32 below.

Own checks on r25's ECO database, each by its make target in the clone:
check-netlists (0 cells off the approved list and 0 clock-net cells off the
clock list in the global-route, final and ECO databases), hold-area (345
hold buffers, 0.40% of the cell area), check-floorplan,
check-final-floorplan (chains of 1,003 or 1,004 flops on clk_sample, 837 on
hclk, every scan flop on a chain), scan-sim, reset-sim, views,
views-place-check (two copies, 148 met5 straps each), views-timing-check
(the model within 0.013 ns of the layout, tolerance 0.020) and
picture-final all pass; scan-sim-bad, reset-sim-bad, views-place-check-bad
and views-timing-check-bad fail as they must.

r25's 121 slew pins lie on 30 nets, each with a strong driver: one 664 um
net from a buf_8 to a single hold cell that carries 44 antenna diodes
(46 of the pins), 10 sdfxtp_4 nets reaching about 400 um, 11 nets of _4
gates (o21ai_4, nor4_4) reaching about 100 um, and 8 repeater nets of about
440 um. No port net and no weak driver is left among them. The SRAM pin
over its capacitance, u_dly0 dout1[7], carries 12 antenna diodes: the SRAM's
LEF gives its output pins no diffusion area, so the antenna repair treats
the read-data nets as undriven.

The ECO's slow nets (8d487e1)
=============================

r21's sign-off left 291 pins over the 0.5 ns slew limit at ss. A probe
(the routed database and sign-off's max_slew report) put each pin on its
net and driver:

.. list-table:: r21's slew misses at ss by net
   :header-rows: 1

   * - Class
     - Nets
     - Pins
     - Reach of the net (median)
   * - Logic gate driving, an ECO buf_8 on the net (o21ai_0, xor2_1, a21oi_1, ...)
     - 44
     - 108
     - 39 um
   * - Register driving, an ECO buf_8 on the net (28 sdfxtp_1, 9 sdfxtp_4)
     - 37
     - 112
     - 132 um
   * - Output port nets (ts_record, hrdata), output buffer 540 to 950 um from the pin
     - 20
     - 46 (20 driver pins, 26 port pins)
     - the pin
   * - Repeaters (buf_8) on long nets
     - 7
     - 18
     - 444 um
   * - Other (hold cell, two weak gates)
     - 3
     - 7
     - 30 to 64 um

The ECO's slow-net step put a buf_8 on each slow net. Its input is 6.9 fF
at ss, four times a buf_2's, so behind a weak driver the buffer kept the
driver's own slew over the limit; and the step left every output port net
out, since it only counted the net's instance pins as loads. Now a weak
driver first takes the next strength of its kind on the approved list (_0
and _1 to _2, _2 to _4), the buffer is a buf_4 behind a driver weaker than
_4, and an output port net gets a buf_8 half-way from its driver to the pin.
On r21's ECO database with its ss extraction, at the step's 0.48 ns, it
found 146 nets, resized 84 drivers and put 31 repeaters half-way to output
pins (a trial that writes nothing). In r25's ECO the first round found
542 nets, resized 197 drivers, and placed 346 buffers for every load, 163
for the far half and 33 on output port nets.

The SRAM read-data pin over its capacitance
===========================================

u_delay.u_dly1.u_macro/dout1[28] read 31.48 fF at ss in r21 (limit 27.56)
with its register 20 um away. Its routed net (6_final.def) leaves the pin on
met4, runs 82 um east on met3 along the macro's top edge, rises and comes
back west on met1 and met2 to the register: about 165 um of detour beside
the row of read registers above the pin row, 10 fF of it coupling. The
neighbouring pins' nets run straight. Nothing in the flow reroutes such a
net; the cause is recorded and the item stays open.

Global-route trials
===================

All from r21's placed database; figures from each run's 5_1_grt.log (the
design repair, then 200 iterations of timing repair on the worst fifth).

.. list-table:: Global route, before and after its timing repair
   :header-rows: 1

   * - Run
     - Change
     - Wire
     - Before the repair
     - After it
   * - r25
     - flow 1deb842
     - 7,722,549 um
     - -2.466 ns, 202 endpoints, -92.8 ns
     - -0.999 ns, 158 endpoints, -50.6 ns
   * - r26
     - r25 and -critical_nets_percentage 10
     - 7,722,549 um, identical
     - stopped: the route is r25's to the micron
     -
   * - r27
     - r25, trunk registers on twins (827ba9b)
     - 7,631,172 um
     - -1.776 ns, 174 endpoints, -88.3 ns
     - -0.727 ns, 144 endpoints, -43.0 ns
   * - r28
     - r27 and looping chains laid straight (1aa8239)
     - 7,631,172 um
     - -1.760 ns, 176 endpoints, -90.1 ns
     - -0.825 ns, 147 endpoints, -46.5 ns
   * - r30
     - r28 and hold cells at the pins (2b5f450)
     - 7,672,620 um
     - -1.650 ns, 177 endpoints, -87.6 ns
     - -0.764 ns, 138 endpoints, -43.2 ns

r26: global_route's -critical_nets_percentage changed nothing here: the
same wirelength to the micron and the same congestion, with the slack
estimated on placement parasitics and propagated clocks before the route.
It is not kept.

r27: split_mixed gave registers a twin only on leaf buffers. r21's clock
pin at 153 ps hung on a trunk net, and r25's tree still had two trunk
nets with registers (clkbuf_7_10_0_clk_sample with one, clk_graft_25_3_2
with two). Every tree buffer now gives its registers a twin, placed at them;
r27's tree made 169 twins, 2 of them above the leaves. The latest leaf
driver after the balance moved from 5.628 to 5.696 ns.

r28: the design repair on the global routes strings repeaters along each
net's global route, and where the route detours the chain keeps the detour.
A probe that follows chains of three or more single-load repeaters found
36 on r25's global-route database whose hops exceed twice their span plus
300 um (61 mm of excess hops) and none on its tree database; r25's worst
path at global route ran through one (wire943 at (1,725, 577) um, six buf_8
east to (2,387, 61), west along the south edge to (1,239, 42) and north to
loads at (1,210, 560): 2,990 um of hops for a 514 um path). A probe that
repeats the first global route on r25's tree database with the flow's
settings (7,745,036 um of wire against the flow's 7,722,549, so not the same
route) routed that net in 759 um: the detour belongs to one route, not to
the placement.
straighten.tcl keeps each such chain's head and one repeater per 500 um of
the shortest path round the SRAMs. On r28 it took 16 chains (35.2 mm of
hops to 11.0 mm, 62 repeaters removed); the figures before the timing
repair equal r27's, and after it r28 reads 0.10 ns worse at the worst
endpoint, since none of its loops lay on a critical path. It stays in the
flow as the fix of r25's worst path.

r30: the SRAM read registers launch READ_LEAD (1.5 ns) ahead, so their
short paths miss hold at ff. The tree stage's repair padded hold at the
register's output where it could, on every path of the register. On r28's
global route r28's worst path (u_accumulator.bank_pins[2][16] to
u_detector.magnitude_s8[2][9], -0.906 ns) carried three hold cells worth
2.84 ns at ss (hold12384 and hold12216 on the register's whole output,
hold12406 inside the path's logic), and 27 hold cells took a register's
whole output with data loads behind (7 on bank_pins, 8 on y_delayed).
hold_local.tcl puts a dlygate4sd3_1 at each D and SCD pin under the hold
margin whose setup slack leaves room for it plus 1.0 ns, before the stage's
repair: r30 placed 332 such cells in two rounds, left 33 pins to the
repair, which added 36 hold buffers (r28: 344), and 11 hold cells take a
whole register output (none on the read registers).

r30 was then routed (make eco in its clone, flow of 2b5f450): detailed
routing 50 min, clean, 6,320,490 um of wire. The ECO's base extraction of
that routed database read setup -1.352 ns on 120 endpoints, endpoint TNS
-46.2 ns, hold +0.106 ns at ss and +0.028 ns at ff, 1,446 slew and 2
capacitance misses by the ECO's check (r25: -1.449 ns, 124, -52.3 ns). Its
ECO was running when this record was written and has no figures here; r30
has no sign-off.

r31: READ_LEAD 2.0 in place of 1.5, on r30's flow. The tree stage's
balance aimed the read registers 2.0 ns ahead, and the hold step at the
pins placed 425 cells and left 62 pins to the repair. At global route the
worst path turned to the delay buffers' SRAM read path: -2.033 ns on 216
endpoints before the timing repair and -1.151 ns on 175 after it (worst
u_delay.y_delayed[43]), against r30's -0.764 ns on 138. The lead stays at
1.5 ns; r31 was stopped after the global route's timing repair.

r32 (stopped after the tree stage): r25's one port register over the skew
limit at sign-off, u_accumulator.write_address_s7[0][17], stood 0.045 ns
before the port registers' mean at r25's tree stage (a probe on 4_cts.odb,
placement parasitics, 114 port registers within 0.092 ns of their mean of
5.148 ns). Its clock runs through a seven-stage graft chain (clk_graft_28_3),
one stage of which the ECO's clock step split with a repeater
(eco_clk_1_clk_graft_28_3_1), and sign-off put it 0.501 ns after the mean.
r32 left every leaf with a port register out of the balance (78 leaves);
the same probe then found the port registers spread over 0.404 ns at the
tree stage (u_input.in_sample[3] at 4.380 ns against a mean of 4.785), so
the change was dropped and r32 stopped.

Classes after the global route
==============================

A probe (classes_grt) routes the global-route database again with the
flow's layers (without the 50 congestion iterations) and groups the failing
endpoints by start and end register group:

.. list-table:: Failing endpoints by class, r28 and r30 (probe's reroute)
   :header-rows: 1

   * - Class
     - r28
     - r30
   * - All
     - 186 endpoints, -0.906 ns
     - 160 endpoints, -0.896 ns
   * - bank_pins to the detector's magnitude, rails (i and q)
     - 8 at -0.906, 25 at -0.663, 14 at -0.631
     - 7 at -0.674, 16 at -0.633, 14 at -0.634
   * - bank_pins to the first-path magnitudes a_mag
     - 8 at -0.799
     - 2 at -0.420
   * - fp_rd_row_out to a_mag
     - 10 at -0.895
     - 13 at -0.759
   * - detector: window_s9 to block_peak_s10 and block_sum_s10, block_sum_s10 onwards
     - 19 at -0.858, 4 at -0.755, 4 at -0.848 and below
     - 10 at -0.727, 6 at -0.457, 3 at -0.896 and below
   * - frame control: region_end to region_end, added_count, region_index
     - 25 at -0.760 and below
     - 25 at -0.736 and below
   * - add_s7 to tap_sum_s8 (write-back sum)
     - 32 at -0.478
     - 32 at -0.484
   * - bank_pins to tap_sum_s8
     - 19 at -0.624
     - 15 at -0.668

Paths read on r28 (probe pathgeo, the same reroute):

- bank_pins to the rails and magnitudes: the bank read registers at
  y = 1,490 um between the SRAM rows, down the channel beside the SRAMs to
  the lane rotation and the abs and add at (1,800, 1,000) um, then 13
  repeaters west to the magnitude register at (915, 918). The CIR taps
  cross from the bank rows to the detector in the same cycle as the 16 by
  8 multiply (rail_i = h_i * y_i) or the abs-sum.
- fp_rd_row_out to a_mag: fp_rd_taps selects between the flop taps and the
  six banks' read registers with one compare (fp_rd_row_out == LAST_ROW)
  that drives 192 multiplexer inputs spread along the bank rows; the
  compare sits at fp_rd_row_out (1,830, 730) um in the first-path logic,
  its select tree runs west across the banks, and the taps come back east
  to a_mag.
- frame control: region_end (2,946, 654) um through a compare to a hub gate
  at (1,804, 584) that also serves added_count's logic 600 um further west,
  then back east to region_end's input logic at (3,028, 646): a 2.4 mm
  round trip inside one cycle.

These are crossings of the die inside a cycle that holds logic; the
remaining fixes belong to the RTL (a register where the CIR taps leave the
banks for the detector, the fp_rd_taps select registered beside the banks
as one more flop of search_row, frame control's shared compare computed
where each user sits) or to the placement of frame control's registers.
