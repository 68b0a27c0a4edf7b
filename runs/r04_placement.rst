=============================================
r04 Placement of the product at SAMPLE_BITS 1
=============================================

The chosen recipe of r03 (64,683 cells, RTL of commit 4a3cd86) was placed on
the L re-derived from its area: die 3141.80 x 2094.40 um, notch corner at
1885.08, 1150.56, 45.02% utilization over the L core by the floorplan check. The
eight scan chains hold 919 or 920 clk_sample flops each and 514 hclk flops.
Timing-driven placement was off. After placement repair the block holds 115,771
instances (8,262 buffers were added for 8,937 slew violations).

.. image:: r04_placed.png

.. list-table:: Placed timing at ss_100C_1v60, 5% OCV
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - func
     - -2.250
     - -55.5
     - +0.598
   * - shift
     - +8.385
     - 0
     - +0.598

The worst path, from the tool's report::

  Startpoint: u_accumulator.y_positions[81]$_DFF_P_
  Endpoint: u_detector.product_s8[5][18]$_DFF_P_
           13.444   data arrival time
           11.194   data required time
           -2.250   slack (VIOLATED)

Against r02, the page select is gone from the product path (-4.09 to -2.25 ns)
and the shift mode passes, because each reset is now registered before it
crosses (-7.22 to +8.39 ns). The remaining violations all end on
u_detector.product_s8: the two 16 x 8 products and their sum take about 11 ns in
one stage, and the product registers sit about 3 ns of repeaters from their
operands. The plan gives the per-bank product two cycles, so the next RTL change
splits it (partial products registered, sum in the next stage) and takes the
cycle from the transport stage, keeping the strobe latency at 11. The picture
also shows the hub packed west of the junction and the south arm empty. A hard
region for the correlator made global placement diverge twice (GPL-0307), so it
was taken out.

Checks on this database: check-floorplan and check-cells pass, and
`signoff run --early` gives SIGNOFF PARTIAL with lock, sdc, constrained,
exceptions and placement passing. The same flow from an empty build (make
ci-flow) took 47 minutes.

Not finished: global route was stopped at extra iteration 21 of 50 with overflow
left, so there is no overflow figure or congestion map. Nothing after global
route was run.
