=========================================================
r13 Registered sample reset, tree at its loads, SRAM pins
=========================================================

Run r13 rebuilds the block from synthesis on the RTL after freeze (4111e9a)
and a changed floorplan, placement and clock stage. It answers the classes of
misses that the r12 sign-off left, each at the stage that owns it.

RTL after freeze
================

Two changes, made as one set (commit 4111e9a):

- rst_sample_n resets only the S1 pin registers of sfd_input. The register
  rst_sample_registered_n, which already fed the hclk side's synchronizer,
  now resets the rest of the sample domain one cycle later. The r12 worst
  setup path was the pin's 4.2 ns budget into u_bridge.active_bundle[41]
  (-0.233 ns at ss, 19 repair repeaters over a 3.95 mm walk). The outputs'
  reset latency is one cycle (RESET_LATENCY in the specification).
- sfd_regs clears CIR_VALID while SAMPLE_IN_RESET reads 1 (design review,
  finding 24). make bench-misses passed on the new RTL.

Synthesis gave 64,970 cells and 445,301 um2 (r12: 65,078).

SRAM pin cells
==============

The r12 misses at the SRAM pins were 9 dout1 outputs over their 27.56 fF
limit (worst u_dly1 dout1[15], 125.9 fF) and 18 din0 pins over 0.5 ns (worst
u_cir3 din0[0], 1.415 ns, whose three repeaters setup repair had removed).
The delay-buffer SRAMs stood on the core edge, so their south pins (write
data, port 0 address and clock) faced no rows at all. They now stand 65.28 um
above the die edge (the specification's table gives 60 um) with ten rows
below them.

Three forms of the pin cells were placed:

.. list-table:: SRAM pin cells at placement
   :header-rows: 1

   * - Form
     - Cells
     - Result
   * - Driver of every input pin and the dout1 mux and flop, fixed before
       global placement (sram_pins.tcl)
     - 897
     - Stopped. After design repair the placed setup was -5.95 ns at ss
       (ideal clocks), against -0.16 ns in r11: the CIR write-data muxes,
       fixed at six banks, dragged the accumulator's adders across the hub,
       with repair buffers between the carry gates.
   * - Only flops whose output reaches nothing but SRAM pins and scan
       inputs (addresses, the read-data registers and their enable muxes),
       fixed through both global placements, then a buf_4 at each pin whose
       net still reaches beyond 30 um (kept)
     - 503 fixed, 442 pin buffers
     - Setup met after the placement's setup repair (172 endpoints before
       it); design repair 46 min 54 s.
   * - No fixed cells; a buf_4 outside the macro at every pin whose net
       reaches beyond 30 um, after design repair (sram_buffers.tcl)
     - 574 pin buffers
     - -0.343 ns on 5 endpoints after the setup repair. The worst is the
       half-cycle read path from u_dly2 dout1[19] to u_delay.y_delayed[19],
       which the placer put by its loads: 23 repair buffers, 5.1 ns of
       transport after the falling edge.

Both placements ran side by side from the same floorplan (8 threads
between them, about 1.6 cores each in design repair). The read-data register
belongs at the pin, where the half cycle after the falling edge holds only
the pin wire and the full cycle after it carries the transport.

Clock tree
==========

The r12 tree hung each of the 13 clock gates on a leaf of the sample tree and
fed it early from a trunk net (clock_gates.tcl). The gates stood where the
placer put them, up to 1,064 um from their registers, their branches ran 1.0
to 3.6 ns deep, their feed nets ran up to 785 um, and legalization had pushed
leaf buffers that the builder left on a macro up to 560 um from every load
(clk_stage2 beside u_dly0). Trials on the r12 placement, each the tree alone
before repair, timed at ss on placement parasitics (build probes, ss Liberty
and the SRAM view):

.. list-table:: Tree trials on the r12 placement (arrival in ns at ss)
   :header-rows: 1

   * - Tree
     - Free registers
     - Gated registers
     - SRAM clock pins
     - Clock-net pins over 0.4 ns
   * - r12 (after its repair)
     - 4.10 to 5.49, mean 4.78
     - 4.16 to 5.45, mean 5.05; 111 clock pins over 0.22 ns
     - 4.24 to 5.16, slew up to 1.04
     - 729 (up to 1.04)
   * - gates moved to their registers, trunk feeds, leaf buffers moved back
       to their loads
     - mean 5.34
     - 1 to 2 ns behind (feeds of 400 to 630 um)
     - not measured
     - not measured
   * - gates cloned per 16 registers, builder subtrees
     - mean 4.48 (hclk included)
     - 5.24 to 6.21, mean 5.75
     - slew up to 1.06
     - not measured
   * - the same, leaf buffers moved back, subtrees flattened, gates fed one
       level up
     - 4.75 to 6.65, mean 5.55
     - mean 6.10; 848 clock pins over 0.22 ns
     - 4.75 to 6.09
     - not measured
   * - gates cloned per 16 registers within 120 um, builder balancing (no
       -no_insertion_delay)
     - 5.42 to 6.52, mean 5.96
     - 4.63 to 6.93, mean 5.49
     - 5.10 to 7.56
     - not measured
   * - gates cloned per 8 within 80 um, subtrees flattened, gates and SRAM
       buffers fed one level up
     - 4.16 to 5.44, mean 4.74
     - 4.16 to 5.58, mean 5.07
     - 4.18 to 5.43
     - 728 (the gates' new feed nets reached 0.95 ns)
   * - the same with -distance_between_buffers 300
     - mean 6.65
     - mean 7.01
     - up to 8.71
     - 768 (up to 2.16 ns)
   * - gates cloned per 8 within 80 um, subtrees flattened, gates and SRAM
       buffers where the builder hung them (kept)
     - 4.04 to 5.10, mean 4.62
     - 4.53 to 5.48, mean 5.02; none over 0.22 ns
     - 4.63 to 5.39, slew up to 0.10
     - 188 (up to 0.69, SRAM buffer inputs and two leaf inputs)

The kept tree has 703 clock gates (13 before), 2,733 clock buffers and
44,107 um2 of clock cells (r12: 2,983 and 32,009 um2).

Moving leaf buffers back to their loads after the tree made every register
about 0.5 ns later (measured on its own on the flattened tree: free mean 4.67
to 5.15 ns), since each move lengthened the parent's wire, and was dropped.

The r13 tree
------------

On the r13 placement the kept tree gave (same probes, before its repair):
free registers 4.09 to 5.38 ns (mean 4.58), gated registers 4.42 to 5.78 ns
(mean 5.09), SRAM clock pins 4.56 to 5.64 ns with at most 0.10 ns of slew,
and no register clock pin over 0.23 ns at ss. 778 clock gates, 2,787 clock
buffers, 46,592 um2 of clock cells. The builder's upper levels, though, left
274 clock-net inputs over 0.4 ns at ss (up to 1.0 ns at leaf-buffer inputs
behind level-7 buffers with 800 to 1,100 um of wire). Trials against them on
that tree:

.. list-table:: Slow clock nets of the r13 tree (ss, placement parasitics)
   :header-rows: 1

   * - Change
     - Inputs over 0.4 ns
     - Free registers (ns)
     - Gated registers (ns)
   * - none (kept)
     - 274 (up to 1.00)
     - 4.09 to 5.38
     - 4.42 to 5.78
   * - -distance_between_buffers 600
     - 376 (up to 1.93)
     - 5.19 to 6.62
     - 5.36 to 7.04
   * - -branching_point_buffers_distance 400
     - 274 (no change)
     - 4.09 to 5.38
     - 4.42 to 5.78
   * - -obstruction_aware
     - 274 (no change)
     - 4.09 to 5.38
     - 4.42 to 5.78
   * - a twin on the driver's input for nets over 0.35 ns, two passes
     - 26 (up to 0.91, one level up)
     - 3.24 to 5.07
     - 3.73 to 5.98
   * - a repeater on the net for its far half or all its loads, two passes
     - 20 (up to 0.59)
     - 4.41 to 6.95
     - 4.59 to 7.71
   * - the same, one pass
     - 58 (up to 0.71)
     - 4.29 to 6.42
     - 4.59 to 6.82

Every repair of the slow upper nets at this stage widened the spread of
arrivals from 1.7 ns to 2.5 to 3.3 ns, which would cost hold buffers and
port-register skew, so the tree went on as built and the slow upper nets are
left to the ECO's clock step on extracted parasitics, which now also takes
clock inputs other than register pins over ECO_CLOCK_NET_SLEW (0.45 ns).

After the tree, its repair met setup to -0.011 ns on one endpoint
(u_detector.rail_q_s8[4][22]) from 451 endpoints (r11: -0.100 ns on one),
and inserted 190 hold buffers for 226 endpoints to hold at the 0.1 ns margin
(r11: 208); the stage took 118 s.

The release run
===============

The whole flow then ran from a clean checkout of 7928004 (make signoff, build
folder empty), side by side with the first r13 stages; it was brought to
27de945 during its placement, and the commits between changed only the
repair margin on the global routes and the ECO, which it had not reached.
Its own figures, from its logs:

.. list-table:: Release run, flow stages (ss, 5% OCV)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan
     - 1 min 20 s, 23 s
     - 64,970 cells; SRAMs as placed by macros.tcl
   * - Placement
     - 46 min (design repair 43 min 55 s)
     - 503 pin registers fixed, 438 pin buffers; setup +0.020 ns after the
       setup repair (142 endpoints before it)
   * - Tree
     - 1 min 22 s
     - 1,764 builder buffers removed under the gates; setup +0.002 ns after
       repair (437 endpoints before), 162 hold buffers
   * - Global route
     - 28 min 44 s
     - 0 overflow; design repair found 4,882 slew and 4 capacitance
       violations (901 buffers); setup repair left -1.556 ns, TNS -374 ns,
       590 endpoints, worst u_detector.rail_q_s8[4][21]; antennas 1,941 to 0

The setup miss at global route is new. On placement parasitics the same
database reads -0.723 ns on 135 endpoints, worst
u_accumulator.bank_pins[3][2] to u_cir3 din0[8]:

::

     7    0.329    0.854    0.958    4.735 ^ clkbuf_7_42_0_clk_sample/X
     1    0.004    0.066    0.315    5.682 ^ u_accumulator.u_gate_lanes.u_cell_clone_88/GCLK
     2    0.048    0.238    0.884    6.566 ^ u_accumulator.bank_pins[3][2]$_DFF_P_/Q
     ...  eight repair buffers to the adder, 2.7 ns
     ...  the add-and-saturate chain, 5.0 ns
     ...  ten repair buffers back to the bank, 3.5 ns
     1    0.009    0.054    0.260   17.801 v sram_pin_u_accumulator_u_cir3_u_macro_din0_8/X
                                    17.801   data arrival time

Each bank's read-modify-write loop runs from its read data (dout1, north
edge) through the lane adder to its write data (din0, south edge). Fixing
the read-data registers at the north edge put the macro's height and half
its width into the loop twice, once to the adder and once back, about 6 ns
of transport against 3.0 to 3.5 ns in r12. The delay buffers' read path,
for which the registers were fixed, needs them at the pin; the banks' loop
does not. A placement that fixes the pin registers of the three delay
buffers alone (96 cells) ran next, to be judged at global route.

Routing and the ECO
-------------------

Detailed routing ended clean in 31 min 41 s (12 threads). The ECO
(flow/oahu_sfd/eco.tcl) extracted the routed database and read, before any
change::

  eco figure setup WNS slow (ns)              -2.470
  eco figure setup TNS slow (ns)            -617.611
  eco figure hold WNS fast (ns)               -0.030
  eco figure setup endpoints failing             662
  eco figure max slew violations                 992
  eco figure max cap violations                    0
  eco split 19 clock nets: 15 twin buffers, 4 repeaters
  eco slow signal nets: 459, 272 buffers for every load, 179 for the far half

Its setup repair on 542 endpoints ran for 26 minutes without finishing one
reporting interval and was stopped; the ECO now repairs setup only where at
most ECO_SETUP_ENDPOINTS (100) fail. Run again from the ECO at c9bf8ce, it
left setup out (532 endpoints after the clock and slow-net steps), and its
hold repair then ran for 27 minutes at its first interval on 108 endpoints
(-0.647 ns, scan inputs behind the new clock twins) and was stopped too, since
the session had no time left for its rerouting and a sign-off after it.

Sign-off
========

The routed database before the ECO was signed off by a copy of the sign-off
configuration that names base/6_final.odb and its GDS (`signoff run` of that
copy, -j 4, 29 min 55 s, both modes, three corners). The copy carries another
name, so the pending rows did not apply to it and it has no row in
runs/signoff.csv. The tool's lines::

  fail setup/func/ss_100C_1v60: -2.4701 ns (at least 0), u_accumulator.bank_pins[4][9]$_DFF_P_/Q
       to u_detector.rail_i_s8[4][13]$_DFF_P_/D; 661 of 15818 endpoints miss, by 617.6 ns in all
  fail hold/func/ff_n40C_1v95: -0.03039 ns (at least 0), u_accumulator.flop_s6_data[0][30]$_DFF_P_/Q
       to u_accumulator.bank_pins[0][30]$_DFF_P_/D; 2 of 15816 endpoints miss
  fail port_skew/func/ss_100C_1v60/clk_sample: 1.8055 ns (at most 0.5),
       u_accumulator.flop_s6_data[5][7]$_DFF_P_/CLK at 6.854, mean 5.048; 7 of 140 port registers over
  fail slew/func/tt_025C_1v80: 372.16 ps (at most 150), u_delay.y_delayed[32]$_DFF_P_/CLK; 1 of 7309 pins over
  fail slew/func/ss_100C_1v60: 992 pins over; worst _056175_/A 1.623 ns (at most 0.5)
  PASS  drc          3 of 3 items passed, 1786 s
  figures: synth_cells=64961 cell_area_um2=7.5183e+05 wire_length_um=5.8517e+06 power_mw=171.7
           setup_slack_ns=-2.4701 hold_slack_ns=-0.03039
  SIGNOFF FAIL oahu_sfd_base (not signed off): 26 passed; failed: slack, clocks, electrical, record

.. list-table:: r12 and r13 at sign-off (ss unless given)
   :header-rows: 1

   * - Figure
     - r12 (ECO database)
     - r13 (before the ECO)
   * - Setup WNS, failing endpoints
     - -0.233 ns, 16
     - -2.470 ns, 661
   * - Hold at ff
     - -0.039 ns, 3
     - -0.030 ns, 2
   * - Port-register skew, clk_sample
     - 0.774 ns, 14 over
     - 1.806 ns, 7 of 140 over
   * - Register clock pins over 150 ps at tt
     - 28 (289.4 ps)
     - 1 (372.2 ps)
   * - Pins over 0.5 ns of slew at ss / tt / ff
     - 1,381 / 122 / 2
     - 992 / 75 / 32
   * - SRAM outputs over their capacitance limit
     - 9
     - 0
   * - Cell area, wire
     - 719,643 um2, 5.23 m
     - 751,830 um2, 5.85 m
   * - Power at tt, IR drop (estimates)
     - 166.3 mW, 0.045%
     - 171.7 mW, 0.045%

Own checks and views
====================

On the same database: check-netlists passes on the synthesis, placement,
tree, global-route and final netlists (0 of 2,006 clock-net cells off the
clock list); check-final-floorplan passes (45.18% of the L core, 970 or 971
flops per clk_sample chain, 514 on hclk); scan-sim shifts 2,000 bits through
each chain with no mismatch and scan-sim-bad fails as it must; hold-area gives
0.39% (306 buffers, 2,944 um2) and fails at a 0.1% limit as it must.
reset-sim failed first: sfd_strobe and ts_valid were unknown at 12 ns, one
edge before the registered reset reaches them, which the check had not been
told; it now judges the sample outputs from the second reset edge and passes,
and reset-sim-bad still fails.

make views wrote the views from the database. views-timing-check passes at
ss and ff (every port within 0.020 ns) and views-timing-check-bad fails on its
shifted arc. views-place-check fails on both copies: 151 met5 straps, VDD at
162.86 um, off the 27.2 um supply pitch, where the grid over the raised delay
buffers now lies; its bad inputs still fail on their own items.

Not done in this run: the ECO, the record of the sign-off figures, signoff
run --release, and a complete make signoff from one clean checkout.

Trials after the sign-off
=========================

A placement that fixed only the delay buffers' pin registers (96 cells, the
banks' read-data registers left to the placer) was run from the r13
floorplan through global route, 4 threads, on the same flow otherwise:

.. list-table:: Delay-buffer pin registers only (ss)
   :header-rows: 1

   * - Stage
     - Setup after the stage's repair
   * - Placement
     - -2.120 ns on 4 endpoints (u_detector.block_sum_s10[18])
   * - Tree
     - -2.184 ns on 7 endpoints; hold met at the 0.1 ns margin
   * - Global route
     - -3.309 ns on 386 endpoints, TNS -325.7 ns (u_detector.reference_scaled[19]);
       6.99 m of global routes, 5,048 slew violations repaired

So the banks' read-data registers are not the whole cause: with them free
the detector's arithmetic paths miss by more. Not yet tested: SKIP_BUFFER_REMOVAL,
which r13 set for the setup repair at placement, tree and global route to keep
design repair's repeaters (the r12 din0 slew cause), takes away the repair's
move that shortens buffered critical paths; it is the other change common to
both placements, and the first to undo in the next trial, for the setup
repairs before routing only.

The tree was then judged on its own: the first r13 placement (the same pin
registers as the release run, built with 6 threads, 456 global-route
overflows left after 50 iterations) was routed globally with the r13 tree and
with the r12 tree (clock_gates.tcl, trunk feeds), 3 threads each, the rest of
the flow as r13. Failing endpoints on global-route parasitics, before the
stage's setup repair:

.. list-table:: r13 and r12 trees on one placement (ss, global routes)
   :header-rows: 1

   * - Tree
     - Setup after the tree's repair (placement parasitics)
     - Endpoints failing at global route, WNS, TNS
   * - r13, cloned gates
     - -0.011 ns, 1 endpoint; 190 hold buffers
     - 833, -4.29 ns, -1,392 ns
   * - r12, trunk feeds
     - -0.454 ns, 14 endpoints; 486 hold buffers
     - 1,154, -5.06 ns, -2,557 ns

The new tree is the better of the two, so the setup miss comes from the
placement and its repair, not from the tree. A third trial, the same
placement's setup repairs with buffer removal allowed again, met setup after
the placement (18 buffers removed) and after the tree, and had not finished
its global route when the session ended.
