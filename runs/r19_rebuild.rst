=========================================================
r19 Rebuild of the RTL after freeze
=========================================================

Run r19 builds the block from synthesis on the RTL at 68c25bb: the
configuration copy bundle in registers of its own (design review finding
28), the CIR_VALID mask (finding 29) and the write-back register of the
accumulator (S8). Its build folder started empty in a clean clone of
68c25bb, with the read lead of 07119a9 and WRITE_LAG at 0. The clone was
advanced before each stage that a later commit changes: to 3dfafae (a
comment of the tree settings) before the tree stage, and to f48df66 for the
ECO scripts. The tree stage was restarted once, at its start, to give the
ECO's detailed route 12 threads (`make eco ECO_ROUTE_THREADS=12`).

Write-back register
===================

Every run of the sign-off bench list passes on 68c25bb. The bench sees the
change: with the write address taken a cycle early (write_address_s8 from
write_address_s6, in a copy of the RTL outside the repository) the workload
run fails with 24 errors and the multipath run with 9 ("status return of
frame 1 never came"). The change was reviewed against the specification
alone (design review, findings 37 and 38).

Synthesis: 66,708 cells and 2,177,114 um2, against 66,311 and 2,171,093 on
the RTL with findings 28 and 29 only, and 64,970 and 2,160,152 on 4111e9a.

Placement and global route
==========================

Timing-driven global placement took 67 minutes (r15: 48) and placed the
units elsewhere than r15's placement of the same floorplan did.

.. list-table:: Centroids of the units' cells after placement (um)
   :header-rows: 1

   * - Unit
     - r15
     - r19
   * - u_correlator
     - 839, 234
     - 1,881, 522
   * - u_first_path
     - 2,216, 782
     - 1,364, 811
   * - u_detector
     - 1,562, 757
     - 1,285, 670
   * - u_frame_ctrl
     - 614, 700
     - 814, 546
   * - u_accumulator
     - 1,323, 1,183
     - 1,184, 1,141

With the correlator's trees in the middle of the hub, the global route
needed all 50 of its extra iterations and ended with 136 overflows of one
track each (r16: none after 19), most of them at x = 1,746 um between
y = 510 and 830 um, and 8.64 m of wire against 6.74 m. The route took
29 minutes against 2, and its design repair ran at about a third of r16's
pace. After the tree's repair, setup at ss read -1.392 ns on the enable of
a gate clone of the lane clock (placement parasitics).

The global route's design repair took 119 minutes (r16: 6). Its timing
repair then started from -3.540 ns on 579 endpoints (endpoint TNS
-622.7 ns, worst u_detector.rail_q_s8[3][15]) and stood at -2.573 ns after
246 iterations, against r16's -1.605 ns on 275 endpoints before and
-0.797 ns after. The loop that the write-back register takes out no longer
leads the list; the detector's products and peak tracking do, with the
correlator's trees placed among them.

At the time of the last commit r19 was still in that repair, and no routed
database of the RTL at the head exists. The placement, which a change of
about 1,750 cells moved this far, is the first thing to look at: it should
keep the units where r15's placement put them, by regions or guides, before
timing-driven placement refines it.
