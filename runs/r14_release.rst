=========================================================
r14 Clock islands, ECO hold step, release run
=========================================================

Run r14 follows r13 (record r13_closure.rst) on the same RTL (4111e9a). It
takes r13's sign-off apart by the failing paths' clock arrivals, fixes the
clock tree over the SRAM rows, replaces the ECO's hold repair, moves the
delay-buffer SRAMs off the supply straps, and is the run of release 1.0.

Diagnosis of r13's setup miss
=============================

The 661 failing endpoints of r13's sign-off were grouped by the units of
their start and end registers, with the clock arrival at the launching and
capturing register taken from OpenSTA on the routed database and the sign-off
SPEF at ss (build probe, report_checks of every failing endpoint):

.. list-table:: r13 failing setup endpoints by unit pair (ss, routed)
   :header-rows: 1

   * - Launch unit to capture unit
     - Endpoints
     - Worst (ns)
     - Launch clock, mean (ns)
     - Capture clock, mean (ns)
   * - u_accumulator to u_detector
     - 219
     - -2.470
     - 6.923
     - 4.358
   * - u_accumulator to u_accumulator
     - 320
     - -2.394
     - 7.006
     - 5.552
   * - u_accumulator to u_first_path
     - 49
     - -1.639
     - 6.646
     - 4.893
   * - u_detector to u_detector
     - 52
     - -1.109
     - 5.180
     - 4.303
   * - u_bridge to u_detector
     - 20
     - -0.721
     - 5.108
     - 4.113
   * - u_correlator to u_detector
     - 1
     - -0.856
     - 5.510
     - 4.601

561 of the 589 accumulator paths start at bank_pins, the CIR read-data
registers fixed on the north edge of each bank. Their clock came 2.6 ns after
the detector's: the worst path's launch clock passes clkbuf_7_58_0 at
(1,004.6, 1,069.0) um, whose net runs 1,210 um (HPWL) north across two SRAM
rows to clkbuf_leaf_346 at y = 2,048 um, and arrives at 7.32 ns against 4.19
ns at the capture register. The tree builder's H-tree has few taps over the
SRAM rows, and it hung the leaves of the registers in the north strip and the
channels on level-7 buffers south of the rows: on r13's tree 17 level-7 nets
ran 750 to 1,280 um. On placement parasitics they looked harmless (r13's tree
at the tree stage: registers 4.09 to 5.78 ns); routed round the macros they
were the slowest nets of the tree.

Clock islands
=============

clock_tree::graft_far (clock_tree.tcl, called in clock.tcl after the builder,
the gate flattening and the SRAM clock buffers) takes every leaf input (leaf
buffer, clock gate, register or SRAM clock buffer) more than 350 um from its
tree driver off that net, groups these inputs (at most six within 250 um) and
feeds each group by a chain of clkbuf_8, at most 300 um apart, on a Manhattan
path round the SRAM boxes and the notch, from the tree buffer whose arrival
plus the chain's estimated delay comes nearest the median arrival of the
other inputs of the same kind. Three passes rebuild each chain that misses
that median by more than 0.15 ns, with the stage delay measured on it.

On r13's placement (the tree stage alone, 4 threads):

.. list-table:: Grafted tree on the r13 placement (ss)
   :header-rows: 1

   * - Figure
     - r13 tree
     - Grafted tree
   * - Leaf inputs over 350 um from their driver
     - 55
     - 0 (34 chains, medians: leaf 4.236 ns, clock gate 4.323 ns)
   * - Chains off the median after passes 1, 2, 3
     - 
     - +1.114, -0.804, -0.586 ns (worst)
   * - Register clock arrival, placement parasitics
     - free 4.144 to 5.203, gated 4.595 to 5.745, SRAM 4.499 to 5.597 ns
     - free 4.106 to 5.254, gated 4.087 to 5.635, SRAM 4.472 to 5.107 ns
   * - Setup at global route, before its repair
     - -3.273 ns, 670 endpoints, TNS -686.5 ns
     - -2.891 ns, 503 endpoints, TNS -447.1 ns
   * - Setup at global route, after its repair
     - -1.556 ns, 590 endpoints, TNS -374.0 ns
     - -1.090 ns, 424 endpoints, TNS -196.6 ns (worst u_cir3 din0[25])

The grafted nets follow the channels, so their routed length is close to the
placement estimate; the gain shows only at global route.

Residual skew at global route
-----------------------------

The grafted tree's global-route database (after its repair) was routed
globally again with the flow's settings and its failing paths grouped as
above (OpenSTA on global-route parasitics, ss):

.. list-table:: Grafted tree, failing setup endpoints at global route (ss)
   :header-rows: 1

   * - Launch unit to capture unit
     - Endpoints
     - Worst (ns)
     - Launch clock, mean (ns)
     - Capture clock, mean (ns)
   * - u_accumulator to u_accumulator
     - 160
     - -1.549
     - 4.928
     - 4.337
   * - u_accumulator to u_first_path
     - 22
     - -1.084
     - 5.018
     - 4.488
   * - u_accumulator to u_detector
     - 141
     - -1.066
     - 5.092
     - 4.091
   * - u_detector to u_detector
     - 69
     - -1.059
     - 4.645
     - 3.994
   * - u_bridge to u_detector
     - 20
     - -0.971
     - 4.473
     - 3.903
   * - u_correlator to u_detector
     - 3
     - -0.876
     - 4.957
     - 3.957

The launch clock of the accumulator paths fell from about 7 ns to about 5 ns,
and the rest of the spread (0.6 to 1.0 ns) is mostly the clock gate's own
delay: bank_pins sit behind cloned gates, their capture registers behind
leaf buffers only.

Trial: clock gates ahead
------------------------

The same procedure was then given every clock gate on a leaf buffer (742
gates in 185 groups), with the leaf inputs' median (4.236 ns) as the goal, so
that a gate would stand one buffer ahead of the free registers. On the r13
placement (tree stage alone, 4 threads) the chains did not settle (worst miss
of the median +1.394, +1.412 and -1.705 ns after the three passes), 160 leaf
buffers were left without loads and removed, and the tree's repair ended at
-1.559 ns on 326 endpoints with 837 hold buffers (the grafted tree alone:
+0.001 ns, 193 hold buffers). The trial was dropped; the 213 chains loaded
the level-6 nets that fed them.

The release run at 987aef4
==========================

``make signoff`` was started from a clean clone at 987aef4 (placement built
at 30e76eb, whose content is the same for every stage up to the tree). Its
figures, from the flow's own logs:

- Placement: setup +0.001 ns at ss after the placement repair.
- Tree: 59 leaf inputs over 350 um from their driver, grafted; worst chain
  -0.440 ns off its median after pass 3; setup +0.001 ns after the tree's
  repair, 204 hold buffers.
- Global route: 914 overflows after 50 iterations, 641 of them in gcells of no
  capacity over and beside the delay buffers dly0 and dly1 (x = 1,600 to
  2,000 um, y = 50 to 480 um). The placer had put correlator adders into the
  290 um channel between dly0 and dly1, and their nets crossed the macros.
  Design repair on the overflowed routes ran slowly (41,000 of 82,000 nets
  after an hour).

The machine running it was shut down during that repair; no routed database
was made, and the run gave no sign-off figures. Its cause was fixed at the
floorplan (df044bf): soft blockages in the channels between the delay
buffers, like those between the banks.

Two trials on the r14 placement, both stopped by the same shutdown during
their global route's repair:

- Read registers ahead (READ_LEAD = 1.0): the 49 clock inputs of the SRAM
  read registers grafted to arrive 1.0 ns before the median leaf
  (worst chain +1.523 ns off its goal); setup +0.006 ns after the tree's
  repair with 425 hold buffers; 985 global-route overflows (the same channel).
- Pin registers only at the delay buffers (sram_pins.tcl restricted to
  u_dly*, a placement of its own): 16 grafted chains, setup 0.000 ns after
  the tree's repair with 140 hold buffers; 37 global-route overflows, and a
  global-route wire demand of 747,000 against 857,000 for the placement with
  every SRAM's registers fixed.

Both were carried into run r15, on the blockage floorplan.
