=====================================================
r12 misses by class, and where the cell area went
=====================================================

The slew and setup misses and the standard-cell area of the r12 ECO database
were classified before the r13 rebuild. Each corner was timed in an OpenROAD
session of its own, in the order of the sign-off's timing script, on the
ECO database with its extractions (max RC at ss, the sign-off's own at tt,
min RC at ff); the violating pins and the 16 failing setup endpoints came out
as the sign-off reported them. Earlier stages were timed on their saved
databases. SRAM figures rest on the typical-only model and are estimates.

1 Slew
======

A net took the first class that fits: it touches an SRAM pin; it is in the
clock network; it loads a clock-gate enable; it is a scan net; it is
high-fanout control (a reset, valid or enable tree, or 24 sinks or more); it
is routed 400 um or longer (long transport); otherwise short. Antenna-diode
pins (480 of the 1,381) count with their net. The classes are given in the
following table.

==================  ======  =====  =====  =======  ========================================
Class               Pins    Pins   Pins   Nets ss  Worst at ss
                    ss      tt     ff
==================  ======  =====  =====  =======  ========================================
SRAM pins           325     78     2      36       1.415 ns, u_cir3 din0[0]
Long transport      403     3      0      130      0.922 ns, wire635/A
High-fanout         64      0      0      13       0.764 ns
control
Scan                67      0      0      11       0.653 ns
Clock nets          293     41     0      22       0.933 ns, clkbuf_leaf_753_clk_sample/A
Short nets          229     0      0      83       0.814 ns
Total               1,381   122    2      295
==================  ======  =====  =====  =======  ========================================

The net count over 0.5 ns at ss went 737 on the placed database (placement
parasitics), 1,277 after the tree, 616 after the repair on the global routes,
837 on a fresh global route of that database, 1,418 routed and extracted
before the ECO and 1,381 after it. Each net was given one cause, the first
that fits, as in the following table.

===================================================  ====
Cause                                                Nets
===================================================  ====
Clock tree net (design repair does not touch them)   28
Repeaters removed by setup repair, global route      24
Repeaters removed by setup repair, tree stage        4
Load upsized after the tree                          10
Over 0.5 ns already at the global-route estimate     19
Routed over 1.5 times its pin box                    66
Under the limit at the estimate, over it extracted   144
===================================================  ====

The estimate on the global routes tracks the minimum extraction, while the
sign-off pairs ss cells with the maximum one: the extracted capacitance of
the violating nets was 1.21 times the estimate at the median (quartiles 1.10
and 1.31). With the nominal extraction the same database showed 1,009 pins,
with the minimum one 432. The worst net, u_cir3 din0[0], had three buf_6
repeaters at placement; setup repair on the global routes removed them, and
a buf_8 then drove 1,576 um with 55 antenna diodes. The bank channels were
3.4% to 4.8% filled with cells, so room for repeaters was not the limit.

2 Setup
=======

The 16 failing func endpoints at ss fall into three groups, as the following
table gives.

=================  =========  ======================================================
Group              Endpoints  Cause
=================  =========  ======================================================
Reset transport    7          rst_sample_n's 4.2 ns budget into u_bridge, u_delay,
                              u_frame_ctrl and u_correlator: 15 to 21 buffers over
                              3.9 to 5.5 mm walked (-0.233 to -0.029 ns)
SRAM write data    7          u_accumulator.bank_pins[3][18] through the
                              add-and-saturate chain (33 cells, 5.8 to 6.2 ns) to
                              u_cir3 din0, with the SRAM clock 1.21 ns ahead of
                              the launching register on clk_lanes (-0.110 to
                              -0.005 ns)
Detector products  2          clk_lanes registers to ungated u_detector.rail_i_s8,
                              29 cells and 1.05 to 1.70 ns of skew (-0.098, -0.011)
=================  =========  ======================================================

3 Area
======

The final standard-cell area, 719,643 um2 with the antenna diodes, was 46.6%
above the scan netlist's 491,026 um2 (43.8% without the diodes). The growth
by class is given in the following table.

========================================  =======  =======  =========
Class                                     Cells    um2      Share
========================================  =======  =======  =========
Repair buffers (wire, load_slew,          11,609   119,364  52.2%
max_cap, rebuffer, clone)
Upsizing of synthesized cells and flops   12,680   67,441   29.5%
Clock tree (builder, feeds, ECO)          1,517    20,879   9.1%
Antenna diodes                            5,379    13,460   5.9%
Hold buffers                              551      5,393    2.4%
Port buffers and ties                     279      2,148    0.9%
Total growth                                       228,617  100%
========================================  =======  =======  =========

The total is net of 69 um2 of synthesized cells removed. Design repair at
placement made 72% of the growth: 111,852 um2 of repeaters
and 52,552 um2 of upsizing, against 11,201 slew violations found on placement
parasitics at density 0.25 in the L outline, with buf_8 the largest buffer
allowed.

Not checked: the repair on the global routes saw a database that was not
saved, so its figures come from a fresh global route of the final
global-route database; the 737 violators left on the placed database were
not traced to a step; shift-mode slew and hold and the 9 dout1 capacitance
misses were not classified; the ECO's setup and hold repair did not see the
pin capacitance of the 5,362 antenna diodes that it disconnects while it
repairs.
