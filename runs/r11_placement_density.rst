=====================================================
r11 Placement density and repair on the global routes
=====================================================

Run r11 takes the r10 netlist (RTL 02e6971) and floorplan unchanged and places
it again, because the r10 sign-off misses came from routing detours that no
stage before detailed routing had timed.

Cause
=====

At r10 the worst slew pin (wire5066/A, 7.55 ns) sits on a net of two pins,
wire5067/X at (1251, 374) um and wire5066/A at (1502, 467) um: 344 um apart,
0.1 pF in the placement estimate, 0.96 pF extracted. Its detailed route is
4,738 um long, and its global-route guide already runs from the southwest of
the hub to the west edge of the core, north to the channel between the two
SRAM rows, east past cir2 and back south. The global router needed 34 of its
50 extra iterations to clear the hub's overflow, and it cleared it by such
detours. The other worst slew and capacitance pins lie on nets of the same kind
(3.4 to 4.9 mm routed for 250 to 630 um between pins).

`make guide-map` (scripts/route_guides.py) counts these detours in a guide file
and draws its demand map (red: share of the horizontal capacity of met1 and
met3 taken; green: vertical, met2 and met4; SRAM outlines in blue). On the r10
guides, 232 of 40,906 two-pin nets run more than twice their half-perimeter
plus 100 um, and the two-pin nets together run 407 mm beyond their pins. The map
shows the hub's horizontal capacity taken throughout:

.. image:: r11_r10_guide_map.png

Probes
======

Each placed database was routed globally with the flow's settings (met1 to
met4, adjustments 0.25, 0.2, 0.1, 0.1, 50 iterations) or with 0.15 and 0.1 on
met1 and met2, then timed at ss_100C_1v60 in the func mode on the global
routes' parasitics with ideal clocks (before the tree). Density 0.40 is the r10
placement; 0.30 and 0.25 were placed from the r10 floorplan with the flow's
placement stage.

.. list-table:: Global-route probes on the placed databases
   :header-rows: 1

   * - Density, met1/met2 adjustment
     - Extra iterations
     - Guides (um)
     - Setup WNS / TNS (ns)
     - Slew pins over
     - 2-pin excess (mm)
     - 2-pin detours
   * - 0.40, 0.25/0.2 (r10)
     - 26
     - 5,775,341
     - -2.015 / -214.4
     - 6,394
     - 282
     - 196
   * - 0.40, 0.15/0.1
     - 19
     - 5,517,902
     - -1.710 / -147.7
     - 5,830
     - 164
     - 104
   * - 0.30, 0.25/0.2
     - 17
     - 5,845,617
     - -1.197 / -124.2
     - 6,349
     - 181
     - 105
   * - 0.30, 0.15/0.1
     - 14
     - 5,783,469
     - -1.242 / -118.6
     - 6,181
     - 158
     - 80
   * - 0.25, 0.25/0.2 (kept)
     - 14
     - 6,214,926
     - -1.095 / -167.4
     - 5,780
     - 145
     - 111
   * - 0.25, 0.15/0.1
     - 15
     - 6,170,697
     - -1.078 / -163.2
     - 5,673
     - 129
     - 99

All placed databases timed within 0.2 ns of zero on the placement estimate
(-0.059, -0.060 and -0.162 ns). A lower density halves the setup miss on the
global routes; lower adjustments shorten the detours but add little once the
density is lower, and they would leave the detailed router more to do, so the
adjustments of r10 stay. The 0.30 database was lost to a rerun of the placement
stage, so 0.25 went on. About 5,700 slew misses remain at every density: half
of r10's extracted slew misses lay between 0.50 and 0.70 ns, so the flow now
repairs on the global routes with a 10% slew and capacitance margin
(route.tcl) instead of waiting for the routed database.

Run
===

Flow at commit 2a584e0 (PLACE_DENSITY 0.25, SKIP_INCREMENTAL_REPAIR 0,
margins in route.tcl), netlist and floorplan of r10.

.. list-table:: r11 placement, tree and global route
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement (56 minutes, 53 of them in design repair)
     - 118,795 instances after design repair; make timing: func WNS -0.162 ns,
       TNS -0.329 ns, shift +8.569 ns, hold +0.465 ns; make check-floorplan passes
       (45.21% of the L core, chains 970 or 971 and 514)
   * - Clock tree (make cts, 174 s)
     - 1,497 clock-net cells, none off the clock list; free registers at 4.77 ns,
       gated branches 4.71 to 5.41 ns; setup -0.100 ns on 1 endpoint
       (u_bridge.active_bundle[41]); 208 hold buffers
   * - Global route (make groute, 37 minutes)
     - 0 overflow after 19 extra iterations, 6,408,782 um; repair_design 1,193 s
       (4,660 slew and 50 capacitance misses; 4,424 cells resized, 583 buffers);
       repair_timing 645 s, setup from -1.310 ns on 220 endpoints to -0.165 ns on
       10 (u_bridge.active_bundle[41]), hold met at the 0.1 ns margin but for 36
       endpoints (worst +0.003 ns); incremental routes without overflow; five
       antenna rounds from 1,820 to 2 violations
   * - Guides (make guide-map)
     - 55 two-pin detours against 232 at r10, 98 mm beyond the pins against 407

.. image:: r11_guide_map.png

The approved-cell check passes on the synthesis, placement, tree and
global-route netlists of r11 (scripts/approved_cells.py check).

Detailed routing (make route, 12 threads) took 33 minutes in all, against
2 h 15 min at r10: the first pass ended with 0 violations in 21 minutes, and
three antenna rounds followed (172, 8 and 2 nets in the router's check). It
left 5,230,336 um of wire and 587,020 vias, and one net still over the antenna
ratio in the router's own check (net652 on met4 into u_cir3 din0[0], side-area
ratio 18,568 against 10,964). make final wrote the GDS in 13 minutes.

A trial for the ECO stage read the r10 final database, cleared the wires of one
net (the input of wire5066), and ran the incremental global route and detailed
routing on 3 threads: the router kept every other net's wires, started from 2
violations and ended with 0 in 12 minutes. The ECO script now clears only the
changed nets' wires instead of every signal wire.

Sign-off
========

The full `signoff run --record` on the r11 final database (both modes, three
corners; the figures went to runs/signoff.csv) ended::

  SIGNOFF OPEN oahu_sfd (not signed off): 25 passed; open: antenna, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Its lines for the open items::

  fail nets: 1 nets break an antenna rule: net652 on met4 at u_accumulator.u_cir3.u_macro/din0[0]
       (ratio 18567.60, at most 10963.52)
  fail slew/func/ss_100C_1v60: 1418 pins over; worst u_accumulator.u_cir3.u_macro/din0[1] 1.192 ns (at most 0.5)
  fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_delay.u_dly1.u_macro/dout1[15] 125.9 fF (at most 27.56)
  fail setup/func/ss_100C_1v60: -0.43962 ns (at least 0), u_accumulator.add_s7[5]$_DFF_P_/Q to
       u_accumulator.u_cir5.u_macro/din0[5]; 37 of 15081 endpoints miss, by 4.26 ns in all
  fail hold/func/tt_025C_1v80: -0.054841 ns (at least 0), tb_time[32] to u_input.in_time[32]$_DFF_P_/D;
       1 of 15079 endpoints miss
  fail port_skew/func/ss_100C_1v60/clk_sample: 0.58835 ns (at most 0.5), u_bridge.active_bundle[7]$_SDFFE_PN0P_/CLK
       at 5.283, mean 4.695; 66 of 602 port registers over
  fail slew/func/tt_025C_1v80: 504.41 ps (at most 150), u_correlator.g_phase[4].u_tree_q.stage2_rows_q[12]$_DFF_P_/CLK;
       112 of 7309 pins over

.. list-table:: Sign-off figures, r10 and r11
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Setup at ss, func (ns)
     - -2.594 (395 endpoints)
     - -0.440 (37 endpoints)
   * - Hold, worst corner (ns)
     - -0.422 (ss)
     - -0.055 (tt, one input)
   * - Slew pins over 0.5 ns at ss
     - 9,206
     - 1,418
   * - Port-register skew at ss (ns)
     - 1.022 (77 over)
     - 0.588 (66 over)
   * - Clock slew at tt (ps)
     - 332.7 (31 pins)
     - 504.4 (112 pins)
   * - Antenna nets
     - 5
     - 1
   * - Wire (um)
     - 4,833,552
     - 5,230,336
   * - Power at tt (mW, estimate)
     - 162.17
     - 165.92
   * - DRC (33 minutes and 32 minutes)
     - no marker
     - no marker

The clock slew is the one figure that got worse. A probe at tt on the signoff
parasitics traced every register clock pin over 150 ps to its driver: all sit
behind the clock gates, on leaf nets of the gated subtrees (clk_stage2,
clk_stage3, clk_lanes; clkbuf_8 driving up to 22 sinks at up to 504 ps) and on
the nets from the clkgate_feed buffers to the gates (171 to 294 ps). At density
0.25 these subtrees spread wider, and the tree builder gave them the same
clusters. The own checks on the final database: make check-netlists, hold-area
(0.70%), check-final-floorplan, scan-sim (and scan-sim-bad failing as it must)
pass.
