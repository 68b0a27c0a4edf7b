====================
oahu_sfd run records
====================

Every flow run that decided something is listed below, failed ones too. Timing
figures are at ss_100C_1v60 with 5% OCV and the specification's uncertainties,
from placement-estimated parasitics unless the stage says otherwise. Macro timing
rests on the typical-only SRAM model with a 10% derate, so every slack figure that
crosses a macro is an estimate.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL commit
     - SAMPLE_BITS
     - Stage reached
     - WNS func (ns)
     - TNS func (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - r01 synthesis, stock recipe
     - 32101f1
     - 2
     - synthesis
     - -16.9 (unplaced)
     - -3513
     - n/a
     - n/a
     - n/a
     - 46,994
     - 477,000
   * - r01 synthesis, delay recipe
     - 32101f1
     - 2
     - synthesis
     - +1.69 (unplaced)
     - 0
     - n/a
     - n/a
     - n/a
     - 93,653
     - 550,238
   * - r02 first placement
     - 32101f1
     - 2
     - global and detailed placement
     - -4.090
     - -168.7
     - +0.595
     - not run
     - not run
     - 93,653
     - 600,524 (after scan)
   * - r03 synthesis, chosen recipe
     - 32101f1 and working tree
     - 1
     - synthesis
     - +2.35 (unplaced)
     - 0
     - n/a
     - n/a
     - n/a
     - 64,683
     - 437,901

   * - r04 product placement
     - 4a3cd86
     - 1
     - placement; global route stopped with overflow
     - -2.250
     - -55.5
     - +0.598
     - not measured
     - not run
     - 64,683 (115,771 placed)
     - 437,901 (synthesis)

   * - r05 two-stage product, density 0.50 and 0.40
     - working tree before 35021e1
     - 1
     - placement, global-route probe
     - -0.754 (0.50), -0.610 (0.40)
     - -3.06, -9.04
     - +0.414, +0.594
     - 10,651 and 6,375 after 3 iterations
     - not run
     - 64,621
     - 437,000 (synthesis)
   * - r06 placement, density 0.40
     - 35021e1
     - 1
     - placement with setup repair; global-route probe
     - +0.014
     - 0
     - +0.388
     - 12 after 50 iterations (probe)
     - not run
     - 65,478 (117,062 placed)
     - 446,162 (synthesis)

   * - r07 clock tree and global route
     - 35021e1 (flow 118b36a)
     - 1
     - clock tree, global route
     - +0.004 after the tree; -0.911 at global route
     - -4.0 (12 endpoints)
     - at the 0.1 ns margin
     - 0 (third attempt)
     - not run
     - 121,664 after the tree
     - not measured
   * - r08 detailed route
     - 35021e1 (flow c7a45b0)
     - 1
     - detailed route, five antenna rounds, fill, GDS
     - see r09
     - see r09
     - see r09
     - 0
     - 0 router violations, 0 antenna violations
     - 126,145 at global route
     - 700,253 (final, no fill, tap or decap)
   * - r09 first full sign-off run
     - 35021e1 (flow c7a45b0)
     - 1
     - signoff run, both modes, three corners
     - -2.587 (extracted)
     - -62.0
     - -0.081 (ff)
     - 0
     - DRC unfinished at the record
     - 470,125 instances with fill
     - 700,253
   * - r10 shared bank addresses, tree rebuilt
     - 02e6971 (flow 17e6d79)
     - 1
     - synthesis to detailed route
     - -0.232 after the tree (1 endpoint)
     - -0.2
     - at the 0.1 ns margin (405 hold buffers)
     - 0 (third attempt)
     - see its record
     - 65,078 (119,192 after the tree)
     - 445,301 (synthesis)
   * - r11 density 0.25, repair on the global routes
     - 02e6971 (flow 2a584e0)
     - 1
     - signoff run, both modes, three corners
     - -0.440 (extracted, 37 endpoints)
     - -4.26
     - -0.055 (tt, one input)
     - 0
     - no marker
     - 65,078 (126,484 at global route)
     - 718,553 (final)
   * - r12 r11 rebuilt, ECO on the routed database
     - 02e6971 (flow ae85519)
     - 1
     - signoff run, both modes, three corners
     - -0.233 (extracted, 16 endpoints)
     - -1.29
     - -0.039 (ff, three endpoints)
     - 0
     - no marker
     - 65,078
     - 719,643 (ECO)
   * - r13 registered sample reset, cloned gates, SRAM pin registers
     - 4111e9a (flow c9bf8ce)
     - 1
     - signoff run on the routed database before the ECO, which did not finish
     - -2.470 (extracted, 661 endpoints)
     - -617.6
     - -0.030 (ff, two endpoints)
     - 0
     - no marker
     - 64,961
     - 751,830 (before the ECO)
   * - r14 grafted clock islands, release attempt
     - 4111e9a (flow 987aef4)
     - 1
     - global route (914 overflows), stopped by a machine shutdown
     - +0.001 (after the tree's repair)
     - n/a
     - n/a
     - 914
     - n/a
     - n/a
     - n/a
   * - r15 first placement, without timing-driven mode (read-register lead)
     - 4111e9a (flow 524ea59)
     - 1
     - global route (its timing repair stopped twice)
     - -1.157 (after the tree's repair), -2.708 (global route, before its timing repair)
     - -571.1 (global route)
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - r15 release run, timing-driven placement
     - 4111e9a (flow 2c7d25d)
     - 1
     - signoff run on the routed database before the ECO, which did not finish
     - -1.490 (extracted, 205 endpoints)
     - -64.1
     - +0.081 (ff)
     - 0
     - no marker
     - 64,961
     - 760,449 (before the ECO)

   * - r16 read registers on clones of their own, lead 1.5 ns, from r15's placement
     - 4111e9a (flow 07119a9)
     - 1
     - the ECO's extraction of the routed database (no signoff run)
     - -1.212 (extracted, 153 endpoints)
     - -36.1
     - +0.047 (ff)
     - 0
     - n/a
     - 64,961
     - n/a
   * - r17 r16 and the write clocks 1.0 ns behind, from r15's placement
     - 4111e9a (flow c9d307c)
     - 1
     - global route, stopped in detailed route
     - -2.061 (global route, before its timing repair), -0.706 (after)
     - -161.9 (endpoints, global route)
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - r19 RTL after freeze (findings 28 and 29, write-back register), from synthesis
     - 68c25bb (flow f48df66)
     - 1
     - global route (136 overflows), stopped in its timing repair by the end of its session
     - -1.392 (after the tree's repair), -3.540 (global route, before its timing repair)
     - -622.7 (endpoints, global route)
     - n/a
     - 136
     - n/a
     - 66,708
     - n/a
   * - r20 placement from a register plan (plan from the wrong database), timing-driven
     - 68c25bb (flow 6f62a3a)
     - 1
     - global placement, stopped in its first timing-driven repair after 95 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r20b the same plan, wirelength only
     - 68c25bb (flow 0651ff1, a branch)
     - 1
     - resize stage, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r21 register plan of r15's placement, wirelength only, registers released
     - 55a8c13, a comment after 68c25bb (flow 4df8d44)
     - 1
     - routed, ECO (run again to its end), sign-off: SIGNOFF FAIL (a record row with nothing under it); slack, clocks and electrical open
     - -0.589 (after the tree's repair), -1.802 (global route, before its timing repair), -1.013 (after), -1.598 (routed, extracted, 210 endpoints), -1.590 (sign-off, 272 endpoints)
     - -94.8 (routed, extracted), -104.2 (sign-off)
     - +0.242 (ss), +0.095 (tt), +0.049 (ff), sign-off
     - 0
     - clean (sign-off drc)
     - 66,699 (sign-off synth_cells)
     - 788,354 (sign-off)
   * - r21h the same plan, registers held through global placement
     - 55a8c13, a comment after 68c25bb (flow f8000ca)
     - 1
     - global route, stopped in its 24th extra iteration; -0.537 after the tree's repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r22 r21's placement, graft chains from twins and leaves balanced at the tree
     - 55a8c13 (flow d596472)
     - 1
     - global route, 0 overflow
     - +0.004 (after the tree's repair), -1.615 (global route, before its timing repair), -0.819 (after, 220 endpoints)
     - -124.3 and -85.7 (endpoint TNS, global route before and after its repair)
     - n/a
     - 0
     - n/a
     - 66,708
     - n/a
   * - r24 as r22 with clkbuf_2 pads, transport moves off
     - 55a8c13 (flow 1340d5f)
     - 1
     - global route, 0 overflow
     - -0.003 (after the tree's repair), -1.839 (global route, before its timing repair), -0.848 (after, 196 endpoints)
     - -123.3 and -71.5 (endpoint TNS, global route before and after its repair)
     - n/a
     - 0
     - n/a
     - 66,708
     - n/a
   * - r25 as r24, y_positions moved to its loads and relinked in its scan chains; routed, ECO (eco.tcl of 8d487e1), sign-off
     - 55a8c13 (flow 1deb842)
     - 1
     - sign-off, SIGNOFF OPEN (ECO database)
     - -1.646 at sign-off (190 of 16,940 endpoints); -0.216 after the tree's repair, -2.466 and -0.999 at global route before and after its repair (158 endpoints)
     - -87.7 at sign-off; -92.8 and -50.6 (endpoint TNS, global route)
     - +0.055 (ff)
     - 0
     - 0
     - 66,699
     - 807,807
   * - r26 as r25, global_route -critical_nets_percentage 10
     - 55a8c13 (flow 1deb842 and the flag)
     - 1
     - global route only (stopped in the design repair)
     - identical route to r25's (7,722,549 um)
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r27 as r25, registers on trunk buffers moved to twins
     - 55a8c13 (flow 827ba9b)
     - 1
     - global route, 0 overflow
     - -0.120 (after the tree's repair), -1.776 (global route, before its timing repair), -0.727 (after, 144 endpoints)
     - -88.3 and -43.0 (endpoint TNS, global route before and after its repair)
     - n/a
     - 0
     - n/a
     - 66,708
     - n/a
   * - r28 as r27, looping repeater chains laid straight after the global route's design repair
     - 55a8c13 (flow 1aa8239)
     - 1
     - global route, 0 overflow
     - -0.120 (after the tree's repair), -1.760 (global route, before its timing repair), -0.825 (after, 147 endpoints)
     - -90.1 and -46.5 (endpoint TNS, global route before and after its repair)
     - n/a
     - 0
     - n/a
     - 66,708
     - n/a
   * - r30 as r28, hold delay cells at the pins before the tree stage's repair
     - 55a8c13 (flow 2b5f450)
     - 1
     - detailed route (ECO not finished)
     - -0.120 (after the tree's repair), -1.650 and -0.764 at global route before and after its repair (138 endpoints), -1.352 on the routed database's extraction (120 endpoints)
     - -87.6 and -43.2 (endpoint TNS, global route), -46.2 (routed)
     - +0.028 (ff, routed)
     - 0
     - 0
     - 66,708
     - n/a
   * - r31 as r30 with READ_LEAD 2.0 (not kept)
     - 55a8c13 (flow 2b5f450 and the setting)
     - 1
     - global route, stopped after its timing repair
     - -0.247 (after the tree's repair), -2.033 (global route, before its timing repair), -1.151 (after, 175 endpoints)
     - -85.7 and -45.9 (endpoint TNS, global route before and after its repair)
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r32 as r30, leaves with port registers left out of the balance (dropped)
     - 55a8c13 (flow 2b5f450 and the change)
     - 1
     - clock tree (stopped in the global route)
     - port registers within 0.404 ns of their mean at the tree stage (r30: 0.097)
     - n/a
     - n/a
     - n/a
     - n/a
     - 66,708
     - n/a
   * - r34 r30's routed database, ECO with setup repair up to 400 endpoints, signed off
     - 55a8c13 (flow 2b5f450, ECO of b922875)
     - 1
     - ECO and sign-off (SIGNOFF OPEN: slack, clocks, electrical)
     - -0.547 (sign-off, 64 endpoints; -1.352 on 120 before the ECO)
     - -13.8
     - +0.053 (ff)
     - 0
     - 0
     - 66,699
     - 813,320
   * - r33 the pipeline change (detector input stage, S2 removed, first-path row registers)
     - cf8cc69 (flow b922875, transport groups of 637e138)
     - 1
     - global route, stopped as planned
     - -0.511 (after the tree's repair, 51 endpoints), -0.367 (after the global route's repair, 38 endpoints)
     - -8.4 (endpoint TNS after the global route's repair)
     - +0.100
     - 0
     - n/a
     - 67,900
     - n/a
   * - r36 release run, make signoff from a clean checkout (ECO fixes c4b4e3b in the same build)
     - f9325d4 (flow f9325d4, ECO c4b4e3b)
     - 1
     - ECO (stopped twice in its antenna round on DRT-0352, then finished) and sign-off: SIGNOFF FAIL (record); slack, clocks and electrical open
     - -2.949 (after the tree's repair, 104 endpoints), -4.195 (after the global route's repair, 35 endpoints), -4.136 (sign-off, 23 endpoints)
     - -42.6 (sign-off)
     - +0.057 (sign-off, ff)
     - 0
     - 0
     - 67,715
     - 808,319
   * - r37 as r36, the detector's registers without a plan entry gathered and held at one point
     - da210dd (RTL 1191395, flow f1a97c6, and the trial's seed)
     - 1
     - global route, stopped in its extra iterations
     - -1.014 (after the tree's repair, 160 endpoints)
     - -106.9 (endpoint TNS after the tree's repair)
     - n/a
     - 5,666
     - n/a
     - n/a
     - n/a
   * - r38 the change set (CIR read fix, scan_en timed in shift, every hold cell counted), make signoff from a clean checkout
     - 0acedb9 (sign-off inputs 1ddb961 and branch r38 pulled in before the ECO)
     - 1
     - ECO and sign-off: SIGNOFF FAIL (crossings, slack's stale row, constrained, exceptions, record); clocks and electrical open
     - -0.772 (after the tree's repair, 79 endpoints), -0.078 (after the global route's repair, 2 endpoints), +0.205 (sign-off)
     - 0 (sign-off)
     - +0.071 (sign-off, ff)
     - 0
     - 0
     - 65,619
     - 790,423
   * - r39 as r38, with the scan enable tree and the scan-enable check
     - 35fbf41 (sign-off inputs bc45977 pulled in before the sign-off)
     - 1
     - ECO (setup -0.177 ns on 3 endpoints, one antenna violation on a scan enable tree net) and a sign-off not finished when recorded
     - +0.072 (after the tree's repair, 0 endpoints), -0.089 (after the global route's repair, 3 endpoints), -0.177 (the ECO on its extraction, 3 endpoints)
     - -0.297 (the ECO on its extraction)
     - +0.053 (the ECO on its extraction, ff)
     - 0
     - 0 route violations (the ECO)
     - 65,619
     - n/a
   * - r40 as r39, with scan enable leaves of at most 150 um, SCE pins of moved registers on their nearest leaf, the window registers moved to their loads, the global route's setup margin 0.4 ns and setup repair in the ECO's second round; make signoff
     - 368379d (RTL 0acedb9)
     - 1
     - sign-off (SIGNOFF OPEN: clocks, electrical, constrained, exceptions)
     - +0.043 (after the tree's repair, 0 endpoints), +0.216 (after the global route's repair, 21 endpoints under its 0.4 ns margin), +0.075 (sign-off, ss)
     - 0 (sign-off)
     - +0.056 (sign-off, ff)
     - 0
     - 0 (sign-off drc)
     - 65,619
     - 795,784
   * - r41 as r40, with SRAM outputs loaded over 80% of their Liberty limit buffered at the pin by the ECO, in both rounds; make signoff from an empty build folder
     - aba619d (RTL 0acedb9)
     - 1
     - sign-off (SIGNOFF FAIL: slack; open: clocks, electrical, constrained, exceptions)
     - +0.216 (after the global route's repair, 21 endpoints under its 0.4 ns margin, as r40), -0.001 (sign-off, ss)
     - -0.001 (sign-off)
     - +0.055 (sign-off, ff)
     - 0
     - 0 (sign-off drc)
     - 65,619
     - 795,972
   * - r42 the ECO of r41's final database with the second setup repair under a 0.15 ns margin; make signoff over it
     - 8daa4ed (RTL 0acedb9)
     - 1
     - sign-off (SIGNOFF OPEN: clocks, electrical, constrained, exceptions)
     - +0.218 (the ECO's second repair, on estimates), +0.129 (sign-off, ss)
     - 0 (sign-off)
     - +0.054 (sign-off, ff)
     - 0
     - 0 (sign-off drc)
     - 65,619
     - 796,003
   * - r23 as r22, and transport registers moved to their loads before the tree
     - 55a8c13 (flow ee75dd6)
     - 1
     - global route
     - -0.675 (after the tree's repair, 144 endpoints)
     - n/a
     - n/a
     - 134
     - n/a
     - 66,708
     - n/a

Records: r01_first_synthesis.rst, r02_first_placement.rst, r03_synthesis_recipe.rst,
r04_placement.rst, r05_product_split.rst, r06_placement.rst,
r07_clock_tree_and_global_route.rst, r08_detailed_route.rst, r09_signoff.rst,
r10_clock_tree.rst, r11_placement_density.rst, r12_eco.rst, r12_classes.rst,
r13_closure.rst, r14_release.rst, r15_release.rst, r16_read_lead.rst, r19_rebuild.rst,
r20_register_plan.rst (r20, r20b, r21, r21h), r22_leaf_balance.rst (r22, r23, r24, r25),
r25_routed.rst (r25 routed and signed off, r26 to r31), r33_pipeline.rst (r33), r34_eco_setup.rst (r34), r35_detours.rst (r35), r36_release.rst (r36), r37_detector_gather.rst (r37), r38_change_set.rst (r38),
r39_layout.rst (r39), r40_closure.rst (r40), r41_sram_outputs.rst (r41, r42).
