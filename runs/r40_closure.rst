=====================================================
r40: scan enable leaves kept local, pair sums closed
=====================================================

r40 is one `make signoff` of 368379d, at THREADS=12 and ECO_ROUTE_THREADS=12,
started at 15:22 UTC over a build folder whose synthesis and floorplan were
still valid (their inputs' digests unchanged since r39). The placement had
been rebuilt before, from 15:02, by `make place` on the sources of c54bd1b,
whose placement inputs are those of 368379d; the run reused it and built
everything after it. It answers r39's two misses: the antenna violation on the scan
enable leaf net scan_tree_1_415_net (ratio 593.86 against 400) and setup at
-0.177 ns on three detector pair sums after the ECO.

Causes, measured on r39's sources rebuilt
=========================================

* Antenna. The scan enable tree halved its sinks by count alone: at global
  placement 46 of 512 leaves spanned over 200 um (width plus height) and 15
  over 400 um, up to 971 um. The transport step then moved h_s8 and y_s8
  registers about 590 and 700 um without moving their SCE pins, and
  scan_tree_1_415_net grew from 87 um HPWL at global placement to 495 um on
  the tree database (h_s8[124] 453 um from its buffer).
* Setup. The pair-sum paths are mostly wire. On the tree database
  window_s9[1] sat at x=2150 um with its masks at x 1550-1700 (0.66 ns of
  wire), and about 3.2 ns of buf_6 repeaters ran from the adder (x
  1550-1750) to pair_sum_s10[0] near x=2558. The global route's repair
  stopped at zero slack (-0.089 ns in r39), while the extraction read
  0.38 ns less (-0.466 ns), and the ECO repaired setup only before its
  detailed route.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - c54bd1b
     - a scan enable leaf spans at most 150 um as well as 24 loads
   * - 9186995
     - a moved register joins the scan enable leaf nearest its new place
   * - 32237d0
     - the detector's window registers (window_s9) move to their loads
   * - 5dcda65
     - the global route's setup repair aims 0.4 ns above zero
   * - 368379d
     - the ECO's second round repairs setup on the routed extraction

Flow
====

Figures at ss_100C_1v60 on the flow's own parasitics.

.. list-table:: r40 by stage
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Figures
   * - Global placement and the scan enable tree
     - 15:03
     - 8,219 loads behind 873 buffers in 6 levels (r39: 683); 702 leaf nets,
       none over 150 um, scan_tree_1_415_net 94 um
   * - Placement
     - 15:14
     - the resize stage took 9 min 45 s
   * - Clock tree and its repair
     - 15:26
     - 176 registers moved (h_s8 93, 591 um on average; y_s8 80, 704 um;
       window_s9 3, 402 um), each SCE pin on the leaf nearest its new place;
       setup +0.043 ns, no endpoint failing; 3 leaf nets over 200 um, none
       over 400 um (the longest 235 um), scan_tree_1_415_net 96 um
   * - Global route and its repair
     - 15:46
     - setup repair to +0.216 ns with 21 endpoints under the 0.4 ns margin
       (the worst u_detector.rail_i_s9[1][15]); hold +0.100 ns, 59 hold
       buffers; overflow 0; 6,886,683 um; 0 antenna violations after 823
       diodes
   * - Detailed route, fill, final
     - 16:23
     - 0 violations
   * - ECO, base extraction
     - 16:28
     - setup -0.237 ns on 1 endpoint; hold +0.085 ns at ss and +0.010 ns
       at ff; 1,317 slew pins
   * - ECO, result
     - 17:49
     - setup +0.075 ns; hold +0.294 ns at ss and +0.056 ns at ff; 59 slew
       pins, 1 capacitance pin; 0 antenna violations after five antenna
       rounds, 0 route violations; detailed route 50 min, second round
       23 min, in which the setup repair took its 1 failing endpoint to
       +0.120 ns on placement estimates

An earlier run of the same changes from an uncommitted working copy, at the
same thread counts (p40), was compared stage by stage: r40's placement, tree
and routed databases are byte for byte those of p40, and its global-route
database differs in its bytes while its DEF and route guides are the same.

Sign-off
========

`make signoff` ran `signoff run` (signoff 1.6d) on the ECO database, both
modes and three corners, from 17:49 to 18:18. The items that did not pass,
each open on a row of `signoff/pending`:

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 59 pins over; worst _084842_/Y 0.6687 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst
              u_accumulator.u_cir5.u_macro/dout1[9] 35.2 fF (at most 27.56)
         (the same at tt and ff for capacitance, 33.88 and 30.12 fF, and in shift mode)
   PASS  slack        36 of 36 items passed
   PASS  antenna      1 of 1 items passed
   OPEN  constrained  18 of 19 items passed
         fail crossings/shift: clk_sample to hclk: no bound on the paths to
              hresetn_registered$_DFF_P_/SCE, ... hclk to clk_sample: ...
   OPEN  exceptions   2 of 3 items passed
         fail paths: 2 of 9 exceptions match no path in any mode: set_false_path at
              constraints/oahu_sfd.sdc:187, set_false_path at constraints/oahu_sfd.sdc:188
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.66866 ns (at most 0.5),
              u_accumulator.flop_s6_data[3][13]$_DFF_P_/CLK at 5.192, mean 4.524;
              1 of 139 port registers over
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN oahu_sfd (not signed off): 26 passed; open: clocks, electrical,
   constrained, exceptions; not applicable: frozen, rebuilt, levels, faults

The worst setup paths at ss are +0.075 ns (func, u_detector.y_s8[17] to
rail_i_s9[1][15]) and +8.231 ns (shift, u_bridge.return_record to
u_regs.result_floor[15]); hold is +0.216, +0.084 and +0.056 ns at ss, tt
and ff in both modes. The rtl group passed with the note that 253 of 26,997
compare points rest on 20,000 random cycles, not a proof, among them the
detector's rail registers. The sign-off read every figure of p40's sign-off
alike but the bench time (11.7 s against 16.8 s).

The own checks of `make signoff` then passed, and their bad inputs failed:
check-netlists (every stage's database), hold-area (781 hold cells, 0.96%
of the cell area), scan-enable-check, check-floorplan,
check-final-floorplan, scan-sim, reset-sim, views, views-place-check and
views-timing-check (the model within 0.010 ns of the layout). `make
signoff` ended with "failed: none". The picture (r40_routed.png, `make
picture-final`, scaled to 700 pixels) was made from the ECO database after
the sign-off.

.. image:: r40_routed.png

Not done in this run: the 59 slew pins, the SRAM output over its
capacitance and the port register over its skew were neither classified nor
traced.
