===========================================
r37: the detector's new registers gathered
===========================================

r36, the release run of the head (RTL f9325d4), missed setup after the tree
stage by -2.949 ns and after the global route by -4.195 ns, against -0.511
and -0.367 ns in r33 on nearly the same RTL. The worst endpoints are the
detector's pair sums. The path below is from r36's tree database, timed at
ss_100C_1v60 on placement parasitics. It starts at a window register in the
hub (x = 1,765 um), runs west to the products of lane pair 0 and its adder at
x = 290 to 430 um, and returns east through 31 buf_6 repeaters to the
pair-sum register near x = 2,440 um.

.. code-block:: text

   Startpoint: u_detector.window_s9[1]$_DFF_P_
   Endpoint: u_detector.pair_sum_s10[0][13]$_DFF_P_
     5.206    5.206   clock network delay (propagated)
     0.897    6.103 ^ u_detector.window_s9[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     0.368    6.471 ^ wire9033/X (sky130_fd_sc_hd__buf_8)
     ...
     0.148   12.150 v _111424_/Y (sky130_fd_sc_hd__xnor2_2)
     0.256   12.406 v wire638/X (sky130_fd_sc_hd__buf_6)
     ...
     0.224   19.102 v wire608/X (sky130_fd_sc_hd__buf_6)
    19.103   data arrival time
    16.125   data required time
    -2.978   slack (VIOLATED)

The registers that the pipeline change added have no entry in the register
plan, which dates from r15's RTL. The placement's seed puts them by a
quadratic solve, so they land wherever their nets pull them, and the
placement then follows the wirelength alone. In r36 the 144 rail_i_s9
product registers spread over x = 84 to 2,881 um, and the 78 pair-sum
registers over x = 1,032 to 2,795 um. r33 had a similar spread (its pair
sums at x = 1,512 to 2,718 um) and missed by -0.511 ns after the tree, so
the outcome swings with small changes of the netlist.

Trial
=====

r37 ran the flow from synthesis to the global route on da210dd (RTL with
the time-out fix 1191395, flow of f1a97c6). The trial added one change to place_seed.tcl. Each
u_detector register without a plan entry, except the input stage h_s8 and
y_s8 that the tree stage's transport step moves, started in a block of
548 registers at 3 um pitch around (1,900, 760) um. That point is near the
planned S11 registers. The registers were held there through the global
placement and released before legalization. Placement ran on 4 threads.

The following table compares r37 with r36.

.. list-table:: r37 against r36
   :header-rows: 1

   * - Figure
     - r36
     - r37
   * - Setup after the tree stage's repair
     - -2.949 ns, 104 endpoints, TNS -48.5 ns (worst a pair sum)
     - -1.014 ns, 160 endpoints, TNS -106.9 ns (worst the GATE pin of a
       lane clock gate clone)
   * - Global-route overflow after 50 iterations
     - 0
     - 5,666 (met1 1,488, met2 2,174, met3 1,466, met4 538)
   * - Global-route usage
     - 29.9%
     - 38.3%

The block drew the products' multipliers and adders of all six lanes into
one spot. Every lane's operands then converge on it, and the global route
could not clear the overflow. The trial was stopped during the extra
iterations and its change was not taken. The pair-sum path itself improved,
so the detector needs a plan of its own that keeps each lane pair's
products, adder and pair-sum register together. That could be a block per
lane pair between its banks and the hub, or a wider region with a density
limit. That is the next step.
