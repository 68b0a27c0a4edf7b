=========================================================
r20 and r21 Placement from a register plan
=========================================================

Runs r20 and r21 place the RTL after freeze (68c25bb, with the comment change
of finding 38 from r21 on) in the floorplan of r15, starting from a plan of
r15's register places rather than from the core centre. Run r19 had shown
that a netlist change of about 1,750 cells moved whole units under
timing-driven placement from the centre (correlator centroid 1,881,522 um
against r15's 839,234), with 136 global route overflows and -3.540 ns of
setup before the global route's repair.

Plan and seed
=============

scripts/place_plan.tcl reads a placed database and writes
flow/oahu_sfd/place_plan.txt: each register group (a name without its last
index) as one centroid when all its registers lie within 50 um of it, and
every register of a wider group on its own line. Registers that synthesis
names by number are left out, since the numbers change with the netlist.
Written from r15's 3_place.odb, the plan holds 7,127 entries for 7,319
registers; 7,031 registers of the new netlist match it, 530 do not (the S8
write-back registers and the numbered ones).

flow/oahu_sfd/place_seed.tcl runs inside the flow's call of
global_placement, after its buffer removal and port buffering. It puts the
planned registers at their places, holds them for a quadratic solve of every
other cell (the placer's initial placement alone, 6 s), and starts the flow's
Nesterov placement from that state (-skip_initial_place). The flow's script
asks for -force_center_initial_place, which in the first try of r20 put all
64,379 movable cells at the centre before the Nesterov placement, so the
wrapper drops it.

Runs
====

.. list-table:: Placement from the plan (centroids of the units' named cells, um)
   :header-rows: 1

   * - Run
     - Plan from
     - Mode
     - u_correlator
     - u_frame_ctrl
     - u_detector
     - u_first_path
     - Outcome
   * - r15 (reference)
     - n/a
     - timing-driven from the centre
     - 839, 234
     - 614, 700
     - 1,562, 757
     - 2,216, 782
     - -1.507 ns before the global route's repair
   * - r20
     - wrong database (see below)
     - timing-driven, registers released
     - n/a
     - n/a
     - n/a
     - n/a
     - first repair at overflow 0.57, not ended after 95 min, stopped
   * - r20b
     - wrong database
     - wirelength only, registers released
     - 850, 288
     - 1,967, 641
     - 1,703, 768
     - 2,037, 820
     - stopped at its resize stage
   * - r21
     - r15's 3_place.odb
     - wirelength only, registers released
     - 842, 283
     - 1,989, 645
     - 1,712, 762
     - 2,052, 807
     - -1.802 ns before the global route's repair, -1.013 ns after
   * - r21h
     - r15's 3_place.odb
     - wirelength only, registers held
     - 839, 234
     - 614, 698
     - 1,562, 756
     - 2,216, 782
     - see below

The plan of r20 and r20b was written from the wrong database: the first,
untimed placement of r15's sources (frame control at 1,165,658 um), not
r15's timing-driven placement. The plan was written again from r15's
database for r21.

From a seed, the timing-driven mode starts its first repair at the first
iteration (overflow 0.566, HPWL 5.19e6 um against 4.07e6 where r19's first
repair began), and r20's repair had not ended after 95 minutes, so the seeded
placement runs without timing-driven mode. The plan carries r15's
timing-driven result. Released, the registers follow the wirelength: both
r20b and r21 moved frame control's registers 1.4 mm east, whatever the plan.
Held until the end of the global placement (PLACE_SEED_HOLD), every unit
stays where r15 put it, at a higher wirelength (HPWL 6.35e6 um at the end of
the Nesterov placement, against 4.78e6 for r21 and 4.79e6 for r15).

Without timing-driven mode the placement's repair runs in the resize stage
instead: in r21 it took 81 min 33 s, found 12,104 slew and 310 capacitance
misses, resized 11,881 cells and inserted 11,135 buffers, 7.6% of area
(r15's resize stage, after a timing-driven placement whose virtual repair
had grown the area by 34.8%: 43 s).

The first tries of r21 and r21h were cut off in their resize stage when
their machine stopped. Both were run again from a clean build folder on a
new machine, at the same commits and 8 threads, and repeated the first
tries' placement figures (7,031 registers matched, HPWL 4.784750e6 and
6.354140e6 um at the end of the Nesterov placement). Centroids here come
from scripts/unit_centroids.tcl (cell origins), which gives r21h's held
registers r15's figures within 1 um.

r21 to global route
===================

.. list-table:: r21 against r15, ss, from the flow's logs
   :header-rows: 1

   * - Figure
     - r15 (timing-driven placement)
     - r21 (seeded, wirelength only)
   * - Setup after the placement's repair (placement parasitics)
     - n/a
     - -0.225 ns (u_detector.reference_valid)
   * - Setup after the tree's repair (placement parasitics)
     - -0.917 ns, 42 endpoints
     - -0.589 ns, 36 endpoints (enables of u_gate_lanes' cloned gates)
   * - Hold buffers at the tree
     - 331
     - 588
   * - Global route overflow, wire length
     - 0, 6,719,164 um
     - 0, 7,403,831 um (22 extra iterations)
   * - Design repair on the global routes
     - 1,463 slew and 5 capacitance misses, 678 buffers, 428 s
     - 5,031 slew and 9 capacitance misses, 1,008 buffers, 1,112 s
   * - Setup before the global route's timing repair
     - -1.507 ns, 321 endpoints
     - -1.802 ns, 313 endpoints, endpoint TNS -154.7 ns (worst
       u_first_path.a_mag[32])
   * - Setup after it (200 iterations)
     - -0.987 ns, 306 endpoints
     - -1.013 ns, 288 endpoints, endpoint TNS -115.6 ns (worst
       u_detector.rail_q_s8[5][23])

The global route stage took 30 min 36 s. Before that repair, r16 (the
placement of r15 with the read lead) read -1.605 ns and -0.797 ns after.
r21 thus reads better than r15 at the tree, and at global route worse
before the repair and within 0.03 ns after it, with about 10% more wire and
frame control's registers 1.4 mm east of r15's. r15's untimed first
placement read -2.708 ns there. At global route the detector's rails and
the first path's magnitudes lead the list, not the banks' loop, which the
write-back register took out of one cycle. r21 went on to detailed routing.

r21h, whose repair in the resize stage ran slower (the wirelength of held
registers is 33% higher), was run beside it at a lower priority.

r21h was stopped in its global route, which was in its 24th extra iteration
against overflow after about an hour at the lower priority (r21 needed 22);
no global route figures of it exist. At the tree it read -0.537 ns after
the repair (24 endpoints after the placement's repair at -0.423 ns), with
447 hold buffers, after a resize stage of 132 min 15 s that inserted 15,191
buffers for 13,977 slew and 513 capacitance misses.

The configuration at f5edde4 releases the planned registers again
(PLACE_SEED_HOLD 0). Its global placement, run from synthesis in a clean
clone of e3b5772 at 8 threads, wrote a 3_3_place_gp.odb whose sha1 begins
67afbde80b5cee5a34c3, as r21's does, with the same HPWL (4.784750e6 um).

r21 routed
==========

Detailed routing took 49 minutes to no violation, and the flow's antenna
rounds (227, 13 and 2 violations) 35 more; the route stage took 84 min 27 s
at 12 threads. The ECO's extraction of the routed database (OpenRCX, ss,
the ECO's first figures) reads:

.. list-table:: r21 routed, before the ECO, against r15 and r16
   :header-rows: 1

   * - Figure
     - r15
     - r16 (r15's placement, read lead)
     - r21
   * - Setup at ss
     - -1.490 ns, 205 endpoints, TNS -64.1 ns
     - -1.212 ns, 153 endpoints, TNS -36.1 ns
     - -1.598 ns, 210 endpoints, TNS -94.8 ns
   * - Hold at ss, ff
     - n/a
     - n/a
     - +0.027 ns, -0.002 ns (one endpoint)
   * - Slew and capacitance misses (ECO's count)
     - n/a
     - n/a
     - 1,247 and 1

scripts/setup_classes.tcl groups the failing endpoints of a database by the
register groups of their start and end points (OpenSTA on 6_final.odb with
the ECO's slow SPEF, propagated clocks, func): 210 endpoints, worst
-1.598 ns, the same as the ECO's figures.

.. list-table:: r21's failing setup endpoints before the ECO, by class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
   * - first-path magnitudes a_mag, from the accumulator's first-path row
       (fp_rd_row_out), the bank read registers and frame control's
       working_page
     - 35
     - -1.598
   * - detector block sum and peak (window_s9 to block_sum_s10 and
       block_peak_s10), block peak to peak_position
     - 29
     - -1.535
   * - detector rails (rail_i_s8, rail_q_s8) from the bank read registers
       and the accumulator's y_positions
     - 91
     - -1.076
   * - accumulator write-back sum (add_s7 to tap_sum_s8, bank_pins to
       tap_sum_s8)
     - 14
     - -0.804
   * - detector history and reference from block_sum_s10, and
       rail_q_s8 to product_s9
     - 27
     - -0.524
   * - haddr to hrdata (AHB read, combinational through the registers)
     - 3
     - -0.391
   * - frame control's block_a to region_index, region_end and two
       unnamed cells
     - 11
     - -0.284

With the banks' loop out of one cycle, the misses are in the units that
held the rest of r16's misses (up to -0.555 ns there), but deeper: the
detector's block sum misses by 1.535 ns here, and the first path's
magnitudes by 1.598 ns (0.823 ns on r15's routed database). The placement
spread these paths by wirelength alone, without the timing-driven mode that
r15 had; that this is the cause is reasoned from the classes, not yet
shown by a run. The ECO repairs setup only where at most 100
endpoints fail (ECO_SETUP_ENDPOINTS), so it left these for the next
placement.

r21's ECO, first round
======================

The ECO (make eco, ECO_THREADS 4, detailed routing at 8) printed:

- 14 clock nets split (9 twin buffers, 5 repeaters) and 516 slow signal
  nets buffered;
- setup repair left out, since 228 endpoints fail, more than
  ECO_SETUP_ENDPOINTS (100);
- hold: 109 delay cells in three rounds, and 9 data pins left without room
  for one, all of them u_accumulator.tap_sum_s8 (worst "hold -0.049 setup
  0.102" at tap_sum_s8[1][13]). Their short paths start at the bank read
  registers, whose clock the read lead brings 1.5 ns ahead at ss: at ff on
  the routed database before the ECO, bank_pins[1][13] is clocked at
  1.129 ns through a gate clone and tap_sum_s8[1][13] at 1.892 ns from a
  plain leaf (OpenSTA, base fast SPEF), and the path's data arrive after
  four gates;
- 4,707 antenna diodes taken off their nets before the repair and put back
  by the antenna rounds after detailed routing (305, 40 and 5 violations).

The ECO's second round, on the extraction of its routed result, buffered
181 slow nets and added 13 delay cells with no pin left, changed 333 nets,
and routed them to no violation; its antenna rounds (21 violations in the
first) were running when the time set aside for runs ended, so the ECO did
not finish.

r21's ECO, run again to its end
===============================

On the same build folder, make eco ran again from the routed database
(flow 4df8d44, same settings) and repeated the first round's lines above
to the figure. It ended after 3 h 13 min (first round's detailed routing
with its antenna rounds 5,263 s, the second round with its routing
5,659 s). The ECO's own extraction of its result (eco.rpt)::

  eco figure setup WNS slow (ns)              -1.590
  eco figure setup TNS slow (ns)            -104.183
  eco figure hold WNS slow (ns)                0.242
  eco figure setup WNS fast (ns)               4.125
  eco figure hold WNS fast (ns)                0.049
  eco figure setup endpoints failing             272
  eco figure hold endpoints failing                0
  eco figure max slew violations                 291
  eco figure max cap violations                    1

The second round gave the nine tap_sum_s8 pins their delay cells (13 in
all, none left without room), so hold is met at ss and ff on the ECO's
extraction. Setup is as before the ECO, which left it out.

r21 sign-off
============

`signoff run signoff/oahu_sfd.toml --record -j 8` on the ECO database
(1,805 s), with the configuration of 4df8d44 and one more pending row for
the record check, since runs/signoff.csv then held r16's figures:

  SIGNOFF FAIL oahu_sfd (not signed off): 26 passed; failed: record; open:
  slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The one failure is that row: "nothing fails under the pending row
oahu_sfd:record: remove the row". runs/signoff.csv now holds r21's figures
(scripts/record_figures.py on this run's report.json), so the row is not
kept. The open checks:

- slack: setup func ss -1.590 ns on 272 of 16,893 endpoints, TNS -104.2 ns,
  worst u_accumulator.fp_rd_row_out[1] to u_first_path.a_mag[32]; +3.550 at
  tt and +4.125 at ff; shift met (+8.322 at ss); hold +0.242, +0.095 and
  +0.049 ns at ss, tt and ff;
- electrical: 291 pins over 0.5 ns of slew at ss (worst 0.898 ns,
  eco_slew2_4/A), none at tt or ff; u_delay.u_dly1.u_macro/dout1[28] over
  its capacitance at every corner (31.48 fF at ss against 27.56);
- clocks: clock slew 153.0 ps at tt on u_bridge.staged_bundle[192]/CLK,
  which hangs on a trunk net (the ECO's twin of clkbuf_7_11_0); port-register
  skew 0.419 ns, within its limit. The report's clock skew figure is
  2.414 ns.

Other figures of the run: 66,699 cells at synthesis, cell area 788,354 um2,
wire 6,081,309 um, 181.4 mW at tt on the workload and 0.045% IR drop
(estimates, typical-only SRAM model), DRC, LVS, antenna and equivalence
clean, bench 9.1 s, coverage 99.50% of lines and 98.84% of branches,
mutants 28 of 30 (survivors 11 and 27).

The own checks on the same database, beside the sign-off run (make, return
code): check-netlists 0, hold-area 0 (727 hold buffers, 0.87% of cell
area), check-floorplan 0, check-final-floorplan 0, scan-sim 0,
scan-sim-bad 0 (the bad variant is seen to fail), reset-sim 0,
reset-sim-bad 0, views 0, views-place-check 0, views-place-check-bad 0,
views-timing-check 0 (PORT TIMING PASS), views-timing-check-bad 0,
picture-final 0 (runs/r21_routed.png, scaled to 558 pixels).
