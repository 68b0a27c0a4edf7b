=====================================
r03 Synthesis recipe at SAMPLE_BITS 1
=====================================

The RTL was synthesized flat at SAMPLE_BITS = 1 on the approved list with five
recipes and timed without wires at ss_100C_1v60 in functional mode. Every
recipe maps adders to Kogge-Stone carry trees, since the flow passes that map
to every synthesis. The RTL was the working tree of 32101f1 while the page
select and the reset crossings were being moved, so the first two rows still
carry the old reset paths into the synchronizers (shift WNS -4.36 ns). Their
functional figures are unaffected.

.. list-table:: Synthesis at SAMPLE_BITS = 1
   :header-rows: 1

   * - Recipe
     - Cells
     - Cell area less SRAMs (um2)
     - Unplaced WNS func (ns)
     - Unplaced TNS func (ns)
   * - ABC delay script (ABC_AREA = 1), no adder map
     - 78,568
     - 464,597
     - +1.64
     - 0
   * - The same with Booth multipliers
     - 74,012
     - 451,244
     - +3.28
     - 0
   * - ABC speed script (ABC_AREA = 0), no adder map
     - 51,025
     - 420,269
     - -6.54
     - -1,634.5
   * - Booth, full adders everywhere
     - 52,287
     - 431,146
     - -3.04
     - -151.8
   * - Booth, full adders outside the detector and search
     - 64,683
     - 437,901
     - +2.35
     - 0

The speed script leaves deep logic in the detector, the accumulator, the
search and frame control. With full adders everywhere, only the detector fails,
on its products and the threshold multiply, where a chain of fa_1 cells
(1.1 to 1.2 ns each) sits in one stage::

  _104618_/SUM (sky130_fd_sc_hd__fa_1)   1.219    4.220
  _104652_/SUM (sky130_fd_sc_hd__fa_1)   1.152    5.371
  _104682_/SUM (sky130_fd_sc_hd__fa_1)   1.152    6.523
  u_detector.reference_scaled[35]$_DFF_P_/D     15.127 arrival, -3.76 slack

The correlator meets the period with full adders (+3.55 ns), and they halve its
trees. The product recipe therefore extracts full adders everywhere except in
the fan-in of the detector and search registers (flow/oahu_sfd/synth.tcl).
The first attempt named the registers alone, which left their cones out of the
selection (the detector still missed by 3.76 ns), and the cone now starts from
the registers' inputs.

Decision: Booth multipliers, full adders outside the detector and search, ABC
delay script. It is 9,300 cells below the best recipe without full adders and
keeps 2.35 ns of unplaced slack (frame control, then the accumulator at
+2.62 ns). The count is 75% above the planned 37,000, but every recipe nearer
to it misses the period before placement.

Not run: SAMPLE_BITS 2 and 3 with these recipes, and placement of any recipe
but the chosen one.
