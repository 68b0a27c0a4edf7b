========================================
r39: the head laid out, scan enable tree
========================================

r39 is one `make signoff` from a clean checkout of 35fbf41, at THREADS=12 and
ECO_ROUTE_THREADS=12, in a build folder of its own, started at 18:08 UTC. It
is r38's change set with the buffer tree for scan enable (a5460c6) and the
own check scan-enable-check (d59e370). Three commits that only the sign-off
reads were pulled into the checkout before its sign-off ran: the SRAM read
registers listed as clocked apart (a7e6fe1), the reset crossings listed in
shift mode (d01e934) and the pending list after r38 (bc45977). It shared the
machine with r38, which ran at a lower priority.

Flow
====

The following table gives each stage with its figures at ss_100C_1v60 on the
flow's own parasitics. r38's figures are given where they differ.

.. list-table:: r39 by stage
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Figures
   * - Synthesis
     - 18:09
     - 65,628 cells
   * - Global placement and the scan enable tree
     - 18:11
     - 8,219 loads behind 683 buffers in 6 levels
   * - Placement
     - 18:20
     - the resize stage took 7 min 42 s (r38: 55 min 53 s)
   * - Clock tree and its repair
     - 18:23
     - setup +0.072 ns, no endpoint failing (r38: -0.772 ns on 79, the
       worst an SCE pin)
   * - Global route and its repair
     - 18:36
     - setup -0.089 ns, 3 endpoints (detector pair sums); hold +0.100 ns;
       overflow 0; 6,896,984 um
   * - Detailed route, fill, final
     - 19:17
     - 38 min, 0 violations, 5,656,699 um of wire
   * - ECO, base extraction
     - 19:19
     - setup -0.466 ns on 3 endpoints; hold +0.079 ns at ss and -0.004 ns at
       ff on 1 endpoint; 1,603 slew pins
   * - ECO, result
     - 21:11
     - setup -0.177 ns on 3 endpoints; hold +0.255 ns at ss and +0.053 ns
       at ff; 52 slew pins; 1 antenna violation left after six antenna
       rounds; detailed route 52 min, second round 55 min

The placement repeats exactly at another thread count: a probe of the same
sources at THREADS=4 (p39, stopped after the tree) wrote databases with the
same digests as r39 at every stage from synthesis to the tree.

Scan enable
===========

The tree took the scan enable net from the chain of r38 to six levels of
buf_8. Timed in shift mode at ss on the tree database, on placement
parasitics:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_sample)
   Endpoint: u_accumulator.bank_pins[1][29]$_DFF_P_
      16.000   21.222 ^ input external delay
       0.219   21.537 ^ input122/X (sky130_fd_sc_hd__buf_8)
       0.496   22.878 ^ scan_tree_6_0/X (sky130_fd_sc_hd__buf_8)
       ...
       0.495   26.663 ^ scan_tree_1_250/X (sky130_fd_sc_hd__buf_8)
      26.668   data arrival time
      42.368   data required time
      15.701   slack (MET)

The same probe on r38's global-route database gave -0.376 ns through the
chain. The tree also ended the slow resize stage, which had spent most of
its hour on that one net.

Sign-off
========

`make signoff` started `signoff run` on the ECO database at 21:14. These
groups had reported when the results were recorded; the others, DRC and LVS
among them, had not, and the own checks had not started. constrained and
exceptions are open on the rows of r38's pending list:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: scan_tree_1_415_net on met1 at
              u_detector.h_s8[116]$_DFF_P_/SCE (ratio 593.86, at most 400.00)
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 52 pins over; worst _084842_/Y 0.6463 ns (at most 0.5)
   FAIL  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -0.17695 ns (at least 0), u_detector.rail_q_s9[0][1]$_DFF_P_/Q
              to u_detector.pair_sum_s10[0][12]$_DFF_P_/D; 3 of 17646 endpoints miss, by 0.2973 ns in all
   PASS  macros       7 of 7 items passed
   OPEN  constrained  18 of 19 items passed
   OPEN  exceptions   2 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.52425 ns (at most 0.5),
              u_accumulator.flop_s6_data[5][6]$_DFF_P_/CLK at 5.093, mean 4.568; 1 of 139 port registers over
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed

The setup miss is again a detector pair sum, whose placement the register
plan does not cover (r37); r38 met setup on the same RTL by the placement's
outcome. The antenna violation is on a leaf net of the scan enable tree; the ECO's
six antenna rounds did not clear it. Both misses were traced after this run
and are mended in r40 (record r40_closure.rst, section Causes).

Not checked: the rest of the sign-off, the own checks and the views, which
the end of the work cut off, and the picture of this layout.
