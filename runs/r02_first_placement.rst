============================
r02 First placement on the L
============================

The delay-recipe netlist of r01 was placed on an L derived from its area at 45%
utilization (die 3223.22 x 2148.80 um, notch corner at 1933.84, 1180.48), with the
nine macros in the plan's regions, eight scan chains (seven of 1,075 clk_sample
flops and one of 513 hclk flops) and timing-driven placement off. The flow files
are those of commit ac041d7.

.. image:: r02_placed.png

.. list-table:: Placed timing at ss_100C_1v60
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - func
     - -4.090
     - -168.7
     - +0.595
   * - shift
     - -7.224
     - -13.16
     - +0.595

The worst functional path, from the tool's report::

  Startpoint: u_frame_ctrl.working_page$_SDFFE_PN0P_
  Endpoint: u_detector.product_s8[1][19]$_DFF_P_
    0.646    0.646 v u_frame_ctrl.working_page$_SDFFE_PN0P_/Q (sky130_fd_sc_hd__sdfxtp_2)
   ...
    0.318   12.086 v _109247_/Y (sky130_fd_sc_hd__xnor2_2)
    0.224   15.284 v wire334/X (sky130_fd_sc_hd__buf_6)
           -4.090   slack (VIOLATED)

Diagnosis. The page select of the flip-flop taps 504 to 507 sits between the
working-page register and the 16 x 8 multipliers, so the product stage holds about
10 ns of logic, and the product register was placed 2.5 ns of repeaters away. In
shift mode the raw reset pins feed the other clock's synchronizer directly: the
shift budget puts a 16 ns input delay on them while the crossing bound is 12 ns,
which no placement can meet.

Fix for the next run. The page selection moves ahead of the register that feeds
the multipliers, and each reset is registered in its own domain before it crosses.
The picture also shows the hub packed west of the junction and the south arm
nearly empty, against the plan's correlator under the notch, so the next floorplan
guides the correlator there. SAMPLE_BITS = 1 (r01) shrinks the design.

Not run: global route (stopped with overflow at iteration 19 of 50 when the
netlist was superseded), clock tree and anything later.
