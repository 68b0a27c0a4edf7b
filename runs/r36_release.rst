=====================================
r36: the release run of the head
=====================================

r36 is the release run for version 1.0. It was one `make signoff` from a
clean checkout of f9325d4, the head when it started, which holds the
pipeline change with the fixes 0c04707, 38959fb and 854db06. It ran in a
build folder of its own, started at 01:46 UTC, and shared the machine with
the trial r37 (4 threads, 03:37 to 05:25) and the bench's simulations.

Flow
====

The following table gives each stage of the flow with its figures, at
ss_100C_1v60 on the flow's own parasitics.

.. list-table:: r36 by stage
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Figures
   * - Synthesis
     - 01:48
     - 67,715 cells (r33: 67,900)
   * - Placement
     - 02:57
     - the resize stage's repair took 68 minutes
   * - Clock tree and its repair
     - 03:01
     - setup -2.949 ns, 104 endpoints, endpoint TNS -48.5 ns (r33: -0.511 ns
       on 51); hold +0.100 ns
   * - Global route and its repair
     - 03:22
     - setup -4.195 ns, 35 endpoints, endpoint TNS -47.0 ns (r33: -0.367 ns
       on 38); hold +0.101 ns; overflow 0; wire 6,962,086 um
   * - Detailed route, fill, final
     - 04:10
     - 45 minutes on 12 threads, 0 violations
   * - ECO, base extraction
     - 04:12
     - setup -4.150 ns, 26 endpoints, TNS -42.5 ns; hold +0.324 ns at ss
       and +0.074 ns at ff

Every failing endpoint after the tree and the global route is a pair sum of
the detector (u_detector.pair_sum_s10) or one of its products. The cause
and a first trial are in r37_detector_gather.rst. The ECO's setup repair
could do little against paths that miss by 4 ns.

ECO stopped by the detailed router
==================================

The ECO routed its changes once and then stopped in its first antenna
round, at 04:35:

.. code-block:: text

   [INFO GRT-0006] Repairing antennas, iteration 1.
   [INFO GRT-0012] Found 299 antenna violations.
   [INFO GRT-0015] Inserted 429 diodes.
   [INFO GRT-0009] rerouting 299 nets.
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 790 DRT-0352

repair_antennas routes the nets it changes in a global route of its own.
That route marks a guide over capacity as congested, and the detailed
router refuses to start on such a guide. The ECO's own global routes pass
-allow_congestion, which leaves the mark off, but repair_antennas has no such
option. Every earlier ECO had cleared its antenna rounds, and r34's took four.

The first fix, 2e8b157, set grt::set_allow_congestion before the repair. The
ECO, run again in the same build folder, stopped the same way at 05:35.
Nothing before the ECO ran again, since the stage stamps hold the content of
each stage's inputs and only eco.tcl had changed. The second fix, c4b4e3b,
writes each guide that carries the mark again without it (dbGuide has no
setter for the mark). In the third ECO it cleared the mark on 4,745 guides,
and the detailed route went on.

Both fixes are on the branch release-1.0, which is f9325d4 with these two
commits, and on main. The run therefore does not meet the release's own
definition of one `make signoff` from a clean checkout. Its first part is
from f9325d4, and its ECO and sign-off are from c4b4e3b in the same build
folder.

ECO result
==========

The third ECO ran from 05:40 to 07:51. Its detailed route took 51 minutes
with three antenna rounds (47, 11 and 2 nets), and the second round on the
extraction another 68 minutes with its own antenna rounds. The ECO's own
report, on the extraction of its result:

.. code-block:: text

   setup WNS slow (ns)              -4.150       -4.136
   setup TNS slow (ns)             -42.454      -42.596
   hold WNS slow (ns)                0.324        0.291
   hold WNS fast (ns)                0.074        0.057
   setup endpoints failing              26           23
   max slew violations                1405           61

The setup repair could not move the pair-sum paths. The slow-net step took
the pins over its own slew threshold from 1,405 to 61.

Sign-off
========

`make signoff` then ran `signoff run` on the ECO database, both modes and
three corners, in 2,007 s beside the run with the release bars:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 61 pins over; worst eco_slew2_3/A 0.6762 ns (at most 0.5)
   OPEN  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -4.1357 ns (at least 0), u_detector.window_s9[0]$_DFF_P_/Q
              to u_detector.pair_sum_s10[0][5]$_DFF_P_/D; 23 of 17689 endpoints miss, by 42.6 ns in all
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.69044 ns (at most 0.5),
              u_accumulator.flop_s6_data[4][20]$_DFF_P_/CLK at 5.139, mean 4.449; 1 of 140 port registers over
   FAIL  record       14 of 18 items passed
   SIGNOFF FAIL oahu_sfd (not signed off): 26 passed; failed: record; open: slack, clocks, electrical

The record check compares the figures with runs/signoff.csv, which still held
r34's (setup -0.547 ns, wire 6,262,668 um, 133 cycles to the record), so it
fails until the file is written again by a run with --record. The other
checks pass, DRC, LVS, antennas and equivalence among them. No SRAM pin is
over its capacitance, so r34's read-pin detours did not recur in this
layout. The following table compares r36 with r34.

.. list-table:: r36 against r34 at sign-off
   :header-rows: 1

   * - Figure
     - r34
     - r36
   * - Setup, func, ss
     - -0.547 ns, 64 endpoints
     - -4.136 ns, 23 endpoints
   * - Setup at tt and ff
     - +3.634, +4.117 ns
     - +3.298, +4.112 ns
   * - Hold at ss, tt and ff
     - +0.244, +0.102, +0.053 ns
     - +0.291, +0.114, +0.057 ns
   * - Port-register skew, clk_sample, ss
     - 0.541 ns, 3 registers over
     - 0.690 ns, 1 register over
   * - Clock slew at tt
     - 134.5 ps
     - 120.8 ps
   * - Slew over 0.5 ns at ss
     - 71 pins
     - 61 pins
   * - Pins over their capacitance
     - 2
     - 0
   * - Wire
     - 6,262,668 um
     - 5,661,651 um
   * - Cell area
     - 813,320 um2
     - 808,319 um2
   * - Power at tt on the workload
     - 191.9 mW
     - 189.2 mW

The 61 slew pins and the port register over its skew were not classified or
traced in this run.

Own checks and views
====================

After the sign-off, `make signoff` ran the own checks and the views on the
same database. Every check passed and each bad variant failed as it must:
check-netlists (0 cells off the approved list in the synthesis, placed,
tree, global-route, final and ECO databases), hold-area (88 hold buffers,
858 um2, 0.11% of the cell area), check-floorplan and check-final-floorplan
(chains of 1,055 or 1,056 flops on clk_sample and 837 on hclk), scan-sim,
reset-sim, views, views-place-check and views-timing-check. The timing model
was within 0.008 ns of the routed netlist at every port group, at ss and ff,
against a tolerance of 0.020 ns. The run ended at 08:32 with
`make signoff: failed: signoff`, since the sign-off verdict was FAIL.

Release bars
============

`signoff run --release` on the same database ran beside the sign-off in
2,855 s:

.. code-block:: text

   SIGNOFF FAIL oahu_sfd (not signed off): 26 passed; failed: slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

With the release bars, the open items fail, as they must, and the record
check fails for the reason above. Release 1.0 is therefore not made.

Record
======

A third run, `signoff run --record` on the same database, wrote r36's
figures to runs/signoff.csv and read SIGNOFF OPEN (26 passed; open: slack,
clocks and electrical). The record check is not applicable in such a run.
