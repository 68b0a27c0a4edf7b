=========================================================
r15 Release run
=========================================================

Run r15 is the run of release 1.0, on the frozen RTL (4111e9a) with the
floorplan of df044bf and the flow of 2c7d25d. Its build folder started empty
in a clean clone of 524ea59 whose checkout set GPL_TIMING_DRIVEN to 1, as a
trial of timing-driven placement, and ran `make groute`. The trial's figures
at global route were better in every respect than those of the placement
without it (below), so the setting was committed (2c7d25d, with the
placement settings byte for byte those of the trial, which the stage stamps
confirm) and the clone was advanced to it. `make signoff` then ran the global
route stage again, since 2c7d25d holds the route.tcl of 0c5ef5c, and went on
to the sign-off. A clean run of 2c7d25d repeats it, since placement now
repeats exactly.

Two clean runs of df044bf before it found two faults of the flow, both fixed
before r15, and a first placement of r15's sources without timing-driven mode
showed the cause of the setup miss.

Faults found before the run
===========================

Placement did not repeat
------------------------

Two clean runs of df044bf (the second with a trial setting that only the tree
stage reads) placed differently. Global placement saw 9,920 and 9,922
placement blockages, and legalised HPWL differed by 0.7%. sram_pins.tcl ordered
the SRAM pin cells by x alone before legalising them one by one, and cells
with the same x kept the order of a Tcl array keyed by object handles, which
changes from run to run. The ECO sorted clock inputs by handle in the same
way. Since 3c30466 ties are broken by y and name, and the ECO takes clock
inputs by pin name. Two clean runs of the same placement sources,
started together, then wrote identical databases at every placement step (3_1 to 3_place, the
same MD5 sums).

The tree stage stopped without READ_LEAD
----------------------------------------

The read-register lead of df044bf called clock_tree::groups on an empty list
when READ_LEAD is 0, and its spread subtracted empty strings::

    Error: cts.tcl, 90 can't use empty string as operand of "-"

Every run without the lead stopped at the tree stage. 524ea59 returns no
groups for an empty list.

First placement, without timing-driven mode
============================================

Tree stage
----------

Two clean runs of the sources of 524ea59 shared one placement (their
databases had the same MD5 sums), one with the read-register lead of 9609ba8 (READ_LEAD = 1.0: the
37 clock inputs of the SRAM read registers grafted 1.0 ns ahead of the median
leaf) and one without. The lead, committed as a trial, is kept for the
release. The tree stage of both:

.. list-table:: Tree stage of r15, ss, placement parasitics
   :header-rows: 1

   * - Figure
     - Without lead
     - With lead
   * - Leaf inputs over 350 um from their driver
     - 59
     - 59
   * - Grafted chains, worst miss of the goal after pass 3
     - 32, +0.500 ns
     - 53, +1.039 ns
   * - Setup after the tree's repair
     - -1.076 ns, 45 endpoints
     - -1.157 ns, 27 endpoints
   * - Hold buffers
     - 182
     - 267

The worst endpoints of both are the same path inside the first-path search,
u_first_path.fp_rd_row[6] to u_first_path.anchor[16] (-1.086 ns on the tree
stage's database without lead, OpenSTA, placement parasitics): 35 repeaters
carry the row match from x = 2,141 um to 453 um, back to 2,012 um and again
to 444 um, about 5.9 ns of wire. The placer spread the first-path search over
the south arm under the notch: 690 of its 779 registers stand east of
x = 1,900 um, while its inputs come from the CIR banks' read registers in the
west arm (x = 358 to 1,526 um) and its anchor registers stay there. The
floorplan plans it in the hub below the bank rows; at a placement density of
0.25 (chosen in r11 against route detours in the hub) the global placer
fills the empty south arm too, and with timing-driven placement off (34
minutes for its first repair at this size) nothing pulls the search back.

Global route
------------

With the soft blockages between the delay buffers the global route of the
tree database ended without overflow (r14: 914 overflows after 50
iterations, 641 of them over and beside dly0 and dly1). Its repair on the
global routes' parasitics::

  [INFO RSZ-0034] Found 4981 slew violations.
  [INFO RSZ-0036] Found 6 capacitance violations.
  [INFO RSZ-0039] Resized 4660 instances.
  [INFO RSZ-0038] Inserted 822 buffers in 2329 nets.
  Took 989 seconds: repair_design -verbose -cap_margin 10 -slew_margin 10
  [INFO RSZ-0094] Found 483 endpoints with setup violations.

Setup before the timing repair was -2.708 ns (TNS -571.1 ns, worst
u_detector.rail_i_s8[5][23]); the run without the lead read -2.938 ns on 541
endpoints (TNS -607.7 ns) at the same point, which confirms the lead. The
first setup repair took all 483 endpoints and ran 25 minutes and 1,220
iterations for 3% of the TNS, with the worst slack held at -1.563 ns on the
first-path search's anchor registers. It was stopped, and the stage ran again
with the repair on the worst fifth (a7abded), which after 33 minutes and
1,640 iterations stood at -1.559 ns and TNS -529.0 ns. That was stopped too,
and the stage ran a third time with the repair held to 200 iterations
(0c5ef5c), leaving the rest to the ECO.

Timing-driven placement (the run)
=================================

Global placement in timing-driven mode took 47 min 50 s, with a virtual
repair that grew the cell area by 34.8% (GPL-1013) and left the design
repair after it 43 s (781 buffers, against about 50 minutes before). The
search still lies under the notch (689 of its 779 registers east of
x = 2,000 um), but the row-match path no longer crosses the arm. The two
placements compared (both with the lead, the tree stage and the global route
of the same commits):

.. list-table:: r15 placement against the first placement, ss
   :header-rows: 1

   * - Figure
     - First placement
     - Timing-driven (r15)
   * - Setup after the tree's repair (placement parasitics)
     - -1.157 ns, 27 endpoints (first-path anchor)
     - -0.917 ns, 42 endpoints (enables of u_gate_lanes' cloned gates)
   * - Hold buffers at the tree
     - 267
     - 331
   * - Global route overflow, wire length
     - 0, 7,196,838 um
     - 0, 6,719,164 um
   * - Design repair on the global routes
     - 4,981 slew and 6 capacitance misses, 822 buffers, 989 s
     - 1,463 slew and 5 capacitance misses, 678 buffers, 428 s
   * - Setup before the global route's timing repair
     - -2.708 ns, 483 endpoints, TNS -571.1 ns
     - -1.507 ns, 321 endpoints, TNS -477.2 ns (worst u_cir3 din0[30])

At the tree stage the worst endpoints are the GATE pins of the 278 cloned
gates of u_accumulator.u_gate_lanes, whose one enable reaches gates spread
over the accumulator lanes (-0.916 ns at clone 85, OpenSTA on the tree
database, placement parasitics).

The global route's timing repair, held to 200 iterations on the worst fifth,
took 74 s and ended at -0.987 ns on 306 endpoints (TNS -462.9 ns, worst
u_cir3 din0[19]), with 9 hold buffers.

Detailed route and the ECO
==========================

Detailed routing ended with no violation in 44 min 54 s (12 threads), after
antenna repair rounds. The ECO read the routed database, extracted at the
slow and fast corners, before any change::

  eco figure setup WNS slow (ns)              -1.490
  eco figure setup TNS slow (ns)             -64.133
  eco figure hold WNS slow (ns)                0.292
  eco figure hold WNS fast (ns)                0.081
  eco figure setup endpoints failing             205
  eco figure hold endpoints failing                0
  eco figure max slew violations                1652
  eco figure max cap violations                    1
  eco split 6 clock nets: 6 twin buffers, 0 repeaters
  eco slow signal nets: 410, 332 buffers for every load, 76 for the far half

With 205 failing endpoints, more than ECO_SETUP_ENDPOINTS (100), the ECO
leaves setup repair out.

The ECO's first run stopped in its step that takes hold buffers off failing
setup paths: after 30 minutes a backtrace showed the process in FastRoute's
maze routing under Resizer::removeBuffers, since every remove_buffers call
updates the parasitics of its nets by an incremental global route, and the
step called it once per buffer. It was stopped; 061b0e0 removes them in one
call, and the ECO ran again from the routed database. In the meantime the
routed database before the ECO was signed off by a copy of the configuration
that names it (below).

The ECO ran again with 061b0e0 and stopped in the same step: the single
remove_buffers call sat for 33 minutes in the same incremental global route
(FastRoute maze routing under Resizer::removeBuffers). The first timing
update after the slow-net step routes the nets of its 408 new buffers
incrementally, and on this database that route does not end in useful time.
The ECO was stopped, and r15 has no ECO database. Its sign-off, own checks
and views are those of the routed database before the ECO.

Sign-off
========

The routed database before the ECO was signed off by a copy of the
configuration with the same name that names base/6_final.odb and its GDS
(`signoff run`, -j 4, both modes, three corners, 35 min)::

  fail antenna: net49300 on met1 at u_frame_ctrl.fp_anchor[17]$_DFFE_PP_/SCD (ratio 599.89, at most 400.00)
  fail setup/func/ss_100C_1v60: -1.4896 ns (at least 0), u_accumulator.bank_pins[3][17]$_DFF_P_/Q
       to u_accumulator.u_cir3.u_macro/din0[19]; 205 of 15828 endpoints miss, by 64.13 ns in all
  fail pending/*: nothing fails under the pending row oahu_sfd:clocks: remove the row
  fail slew/func/ss_100C_1v60: 1652 pins over; worst ANTENNA_493/DIODE 0.7902 ns (at most 0.5)
  fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_delay.u_dly1.u_macro/dout1[2] 44.93 fF (at most 27.56)
  SIGNOFF FAIL oahu_sfd (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical

Clocks pass in full (port-register skew 0.473 ns on clk_sample at ss, clock
slew 119.5 ps at tt), hold passes at every corner (+0.081 ns at ff), and DRC,
LVS, IR, power, rtl, equiv and gatesim pass. Record failed against r12's
figures; runs/signoff.csv now holds this run's (scripts/record_figures.py).
The pending list now carries slack, electrical and antenna with these
figures, and no clocks row.

.. list-table:: Failing setup endpoints of r15 by launch unit and capture group (ss)
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Worst (ns)
   * - u_accumulator to u_accumulator tap registers (g_flop)
     - 54
     - -0.957
   * - u_accumulator to the banks' write data (u_cir3, u_cir4, u_cir5, u_cir0)
     - 53
     - -1.490
   * - u_accumulator to the detector rails
     - 51
     - -0.765
   * - u_accumulator to the first-path magnitudes
     - 20
     - -0.823
   * - others, all into the detector
     - 27
     - -0.544

The own checks ran on that database (make with SIGNED, SIGNED_GDS and the
three SPEF sources set to it): check-netlists, hold-area, check-floorplan,
check-final-floorplan, scan-sim, scan-sim-bad, reset-sim and reset-sim-bad
passed. The views were built from it and read back: views-place-check passes
(two copies, 148 met5 straps each on the chip's supply tracks), its two bad
abstracts fail as they must, views-timing-check passes at ss and ff, and its
shifted arc fails as it must.

`signoff run --release` on the same database, from the run's checkout (which
still held the pending row for clocks and r12's recorded figures), 21 min::

  SIGNOFF FAIL oahu_sfd (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

Release 1.0 is therefore not made. What it needs: setup at ss met (the
accumulator's paths above), an ECO that finishes, whose slow-net and antenna
steps take the slew, capacitance and antenna misses, and then `make signoff`
from a clean checkout with nothing open.

Figures for the integration notes
=================================

`make views-figures` on the same database and the views' extractions (one
OpenSTA session a corner, func mode), rising clock, early to late:

.. list-table:: Clock latency of the port registers (ns)
   :header-rows: 1

   * - Group
     - Registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - Sample inputs (fe_*, tb_time, ts_ready)
     - 60
     - 4.211 to 5.193
     - 2.367 to 2.905
     - 1.486 to 1.830
   * - Sample outputs (sfd_strobe, ts_valid, ts_record)
     - 66
     - 4.538 to 5.229
     - 2.548 to 2.924
     - 1.604 to 1.843
   * - AHB inputs
     - 381
     - 1.918 to 2.442
     - 1.085 to 1.381
     - 0.669 to 0.852
   * - AHB outputs
     - 34
     - 1.960 to 2.419
     - 1.100 to 1.358
     - 0.681 to 0.838
   * - Reference (mean arrival), clk_sample and hclk
     - 
     - 4.859, 2.187
     - 2.716, 1.232 (flow's typical extraction)
     - 1.706, 0.761

The sign-off's reference latencies at tt, from its own extraction, are 2.662
and 1.201 ns.
