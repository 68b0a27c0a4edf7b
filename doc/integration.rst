==========================
oahu_sfd integration notes
==========================

1 Design
========

The radio chip carries two copies of oahu_sfd, one per receive antenna. Both
are the same flat block, an L whose northeast corner (the notch) is left to the
front end, and each copy has its own front-end block placed in its notch. The
copies are placed from the abstract and timed from the Liberty models of
section 9.

Values set by the specification or by the flow are given where they are used.
Every figure measured on a layout is listed once, with the run that made it, in
section 10, so that the release run's figures can replace them in one place.
The figures given now are those of run r42, on its database after the ECO
(sources 8daa4ed, RTL 0acedb9), except the latency ranges of `make
views-figures`, which are r40's (section 10). That layout is not signed off
(section 11).

2 Placement
===========

2.1 Outline and orientation
---------------------------

The die is the L's bounding box, 3,141.80 x 2,094.40 um, which is 6,830 sites of
0.46 um by 770 rows of 2.72 um. The notch is 1,256.72 x 943.84 um. One copy is
placed in orientation R0, with its notch in the northeast corner, and the other
is mirrored about the vertical axis (MY), with its notch in the northwest
corner. Mirroring moves the west-edge pins to the east edge and runs the notch
pins westward from the inner corner. It keeps every y coordinate, so both copies
meet the chip's met5 supply straps alike when their origins are on the same y
modulo 27.2 um (section 3). The shapes of each orientation are listed in the
following table, in block coordinates.

=========================  ========================  =======================
Shape                      R0                        MY
=========================  ========================  =======================
Die                        (0, 0) to                 (0, 0) to
                           (3,141.80, 2,094.40)      (3,141.80, 2,094.40)
Notch                      (1,885.08, 1,150.56) to   (0, 1,150.56) to
                           (3,141.80, 2,094.40)      (1,256.72, 2,094.40)
Inner corner of the notch  (1,885.08, 1,150.56)      (1,256.72, 1,150.56)
Placement keep-out         (1,846.90, 1,112.48) to   (0, 1,112.48) to
                           (3,141.80, 2,094.40)      (1,294.90, 2,094.40)
AHB-Lite and scan pins     West edge                 East edge
Timebase and record pins   South edge                South edge
=========================  ========================  =======================

Each copy is placed with its origin on the chip's site and row grid and with
its y chosen so that its met5 straps lie on the chip's (section 3).

2.2 Notch, keep-out and halo
----------------------------

Nothing of the block lies in the notch. It has no rows, cells or grid, and the
block's routing obstructions cover it on met1 to met5. The abstract leaves the
notch free on every layer for the front-end block. Inside the block, rows,
cells and straps keep a core margin of 38.18 um (x) and 38.08 um (y) from every
edge, the two notch edges included. The block's placement keep-out
is therefore the notch widened by that margin to the west and south, as given
in the table above.

Only the pins lie on the edge, so the block needs no placement halo from the
chip. The chip keeps routing tracks free on met2 along the south edge and the
notch's south-facing edge, and on met3 along the pin-carrying vertical edge, to
reach the pins.

2.3 Pins
--------

Pins on horizontal edges are on met2 and pins on vertical edges on met3
(oahu_sfd specification, section 15.3). The 57 notch pins are placed one by one
in a fixed order on a pitch of 2.76 um, the first 20.01 um from the inner
corner. Every other pin is placed by the pin placer within its edge range, so
its position is taken from the release run's abstract. The pins of R0 are
listed in the following table.

======================  =====  ===========================================  ==========================
Edge (R0)               Layer  Ports                                        Range (um)
======================  =====  ===========================================  ==========================
Notch, south-facing     met2   clk_sample, rst_sample_n, fe_valid,          Centres x = 1,905.09 to
                               fe_start, fe_code_index[0] to [4],           2,059.65 at y = 1,150.56
                               fe_sample[0] to [47], in this order from
                               the inner corner
South                   met2   sfd_strobe, ts_valid, ts_ready, tb_time,     x = 58.18 to 40 um west
                               ts_record, in the placer's order             of u_dly0
West, lower             met3   scan_en, test_mode, scan_in, scan_out, in    y = 58.08 to 440.77
                               the placer's order
West, upper             met3   AHB-Lite, hclk, hresetn, in the placer's     y = 460.77 to 1,047.20
                               order
======================  =====  ===========================================  ==========================

In MY the notch pins keep their order from the inner corner, so clk_sample is at
x = 1,236.71 um and fe_sample[47] at 1,082.15 um. The spans that the pins take
within their ranges are given in section 10.

3 Supplies and met5
===================

VDD and VSS are the block's only supply pins. They are the met5 straps of its
grid, horizontal, 1.6 um wide and 27.2 um (ten rows) apart for each net, with
the two nets alternating every 13.6 um. In the grid settings this is a pitch of
27.2 um at an offset of 13.6 um from the core's south edge (y = 38.08 um). The
straps run from core edge to core edge. In the south arm they span x = 38.18 to
3,103.62 um, and in the west arm they start at x = 38.18 um and end at the
notch, at 1,884.50 um (VDD) or 1,883.48 um (VSS). Their positions are listed in
the following table.

===  ==========================  ==========  ===============
Net  Centre y (um)               South arm   West arm
===  ==========================  ==========  ===============
VSS  51.68 + 27.2k, k = 0 to 73  41 straps   33 straps
VDD  65.28 + 27.2k, k = 0 to 73  40 straps   34 straps
===  ==========================  ==========  ===============

The chip's met5 supply straps use the same pitch and run over the block's
straps, which connects them by overlap. Every strap of both nets is to be
connected, because the block's IR drop (section 4) is computed with all 74
straps of each net held at the supply. The west-arm straps end 0.58 um or
1.60 um short of the notch edge, so a met5 shape of the chip in the notch next
to a strap end either continues that strap or keeps met5 spacing from it.

Between neighbouring straps 12.0 um of met5 is clear. The chip may route met5
there, parallel to the straps and at met5 spacing from them, but places no via
down into the block, since met1 to met4 over the L belong to the block. The
block's own met4 straps (1.6 um wide at a pitch of 27.14 um) and their
connections to the SRAMs' met4 supply pins lie under met5 and are internal. The
abstract leaves met5 free but for these straps.

4 Power and IR drop
===================

Static IR drop must stay within 3% per rail (54 mV at 1.80 V), at tt_025C_1v80
with the activity of the sustained workload (oahu_sfd specification,
section 16). The block is one level, so the specification gives it the whole
3%. Sign-off computes the drop with the met5 straps held at the supply, so the
chip's own drop up to the straps is not included. The block's measured share is
given in section 10.

Power is given per copy at tt_025C_1v80 on the sustained workload, with both
clocks at their functional periods. Each SRAM counts its Liberty power plus
6 mW, since the SRAM model is typical-only. The power and the IR drop are
therefore estimates, and both overstate the SRAMs' share. The two copies at work
draw twice the figure of one.

5 Clocks
========

5.1 Clock pins and latency
--------------------------

The block has two clocks, asynchronous to each other, listed in the following
table. Every crossing between them is synchronized inside the block (oahu_sfd
specification, section 12).

==========  ====================  ==============  ====================  ==============
Clock pin   Functional period     Shift period    Position              Driver assumed
==========  ====================  ==============  ====================  ==============
clk_sample  12.019 ns (83.2 MHz)  40 ns (25 MHz)  Notch, first pin      clkbuf_8
hclk        20 ns (50 MHz)        40 ns (25 MHz)  West (R0), AHB range  clkbuf_8
==========  ====================  ==============  ====================  ==============

The chip's clock tree treats each copy's clock pin as a sink with an insertion
delay. The clock reaches the port registers at the latency given per corner in
section 10, early and late with the 5% OCV of the constraints. The port budgets
of section 7 count from the reference latency, the arrival at the register
nearest the mean arrival over every register of the clock. The Liberty models
give a minimum and a maximum clock tree path for each clock pin for the chip's
clock tree synthesis. These span more than the port registers and are listed in
section 10 beside the database figures.

5.2 Two copies and their timestamps
-----------------------------------

A timestamp counts samples, not clock edges. Frame sample a arrived at
tb_start + 128a, where tb_start is the tb_time value of the frame's start cycle
(oahu_sfd specification, section 7). A copy's clock phase therefore enters its
timestamps only through the cycle in which each value is taken. One unit is
1/128 chip, 15.65 ps at 499.2 Mchip/s, and one clk_sample cycle is 768 units.
The effect of each kind of skew between the two copies is listed in the
following table.

===================================  ===============================================
Skew                                 Effect on the difference of the timestamps
===================================  ===============================================
Between the two clock pins           None, while every port budget of both copies
                                     is met
tb_time one cycle off in one copy    768 units (12.019 ns) for each cycle
tb_time bits split between cycles    Unbounded, since a carry can change any of the
                                     40 bits (only after a missed budget)
Front-end sampling instants d apart  d in units (63.9 units per ns), added to the
                                     difference of the path arrivals
===================================  ===============================================

Both copies therefore take tb_time from one counter, each in the cycle that
carries its samples. A skew between the two clock pins counts against the
6.0 ns input budget and the 0 ns minimum of tb_time at each copy.

6 Resets
========

Each domain has its own reset pin, active low and synchronous to its clock at
the pin. The block has no reset synchronizer, so the chip's reset controller
releases each reset synchronously to its clock within the pin's input budget.
The clocks must run during reset, and the release order of the two resets is
free. The resets are listed in the following table.

============  ==========  =================  ===============================================
Reset pin     Clock       Minimum length     Outputs at their reset values
============  ==========  =================  ===============================================
rst_sample_n  clk_sample  9 cycles           sfd_strobe, ts_valid and ts_record from the
                          (108.17 ns)        second rising edge with the pin low, until one
                                             edge after the pin is sampled high
hresetn       hclk        5 cycles (100 ns)  hrdata and hresp (0) and hreadyout (1) from
                                             the first rising edge with the pin low
============  ==========  =================  ===============================================

rst_sample_n reaches only the pin registers of fe_valid and fe_start and one
register beside them, whose output resets the rest of the sample domain a cycle
later (oahu_sfd specification, section 11). The sample-side outputs therefore
have a reset latency of one cycle. The sample domain still runs in the cycle
after the first edge with the pin low, so sfd_strobe and ts_valid can still be
high in it, and a record handshake at that edge completes as usual. fe_valid
and fe_start are not taken from that edge. The specification gives the
outcome at each edge. Each minimum length covers the round trip of every
handshake that the reset clears, for any phase of the two clocks and with the
12.0 ns crossing bound, and keeps a margin of at least one hclk period
(oahu_sfd specification, section 11). The chip's reset controller must hold
each pin low for at least that many cycles of its clock.

7 Port budgets by mode
======================

Every input and output is timed in func and in shift mode against a budget
counted from the reference latency of its clock (section 5.1). The minimum input
and output delay is 0 ns at every port. The budgets are listed in the following
table.

=================================  ==========  ===================  ================
Ports                              Clock       func                 shift
=================================  ==========  ===================  ================
fe_*, rst_sample_n                 clk_sample  Input 4.2 ns         Input 16.0 ns
tb_time, ts_ready                  clk_sample  Input 6.0 ns         Input 16.0 ns
sfd_strobe, ts_valid, ts_record    clk_sample  Output 6.0 ns        Output 16.0 ns
AHB-Lite inputs, hresetn           hclk        Input 10.0 ns        Input 16.0 ns
hrdata, hreadyout, hresp           hclk        Output 11.0 ns       Output 16.0 ns
scan_in[6:0], scan_out[6:0]        clk_sample  4.81 ns (40%)        16.0 ns
scan_in[7], scan_out[7]            hclk        8.0 ns (40%)         16.0 ns
scan_en                            Both        Held at 0            Input 16.0 ns
test_mode                          Both        Held at 0            Held at 1
=================================  ==========  ===================  ================

In shift every budget is 40% of the 40 ns period. scan_en is timed in shift
mode from its pin to the SCE pin of every scan flip-flop, against that
flop's own clock, so its 16.0 ns budget is a sign-off check; its delay
against the other clock is a false path for setup. test_mode is static in
both modes and is held by case analysis. The budgets assume inputs
driven by sky130_fd_sc_hd__buf_2 (the clocks by clkbuf_8), 20 fF on every output
and 10 fF on the notch inputs. The worst slacks at the budgets are given in
section 10.

8 Scan and test controls
========================

Full scan has eight chains, chain i from scan_in[i] to scan_out[i]. Chains 0 to
6 shift on clk_sample and chain 7 on hclk. No chain crosses a clock, so the
block has no lockup latch, and a chip that joins chains of different clocks or
of the two copies adds its own lockup stage. The modes are set by the two test
controls, as listed in the following table.

=====  =======  =========  ==============================
Mode   scan_en  test_mode  Clock periods
=====  =======  =========  ==============================
func   0        0          12.019 ns (clk_sample), 20 ns
                           (hclk)
shift  1        1          40 ns each
=====  =======  =========  ==============================

Only these two modes are constrained. A capture with scan_en = 0 and
test_mode = 1 is not a mode of the constraints and is not timed.

The timing models are written in func mode with scan_en held at 0, so they
carry no scan_en arc. The chip must time scan_en itself in shift: it must
reach the block's pin within 16.0 ns of each clock's edge at its reference
latency (section 5.1), with 0 ns as its earliest arrival, since the flops of
both clocks take it.
The block's shift constraints (oahu_sfd.shift.sdc) time the path inside
the block against that budget. test_mode must be set before a shift starts
and held through it, and the chip need not time it.

In shift the clock gates are transparent, since their test enable is scan_en or
test_mode. scan_out is tied low in the RTL, so a chip simulation on the RTL sees
0 there. The chains exist in the netlist and the layout only. The chain lengths
of the run are given in section 10.

9 Views
=======

`make views` writes the hand-off views from the ECO database into build/views.
The views are listed in the following table.

============  ==========================  ==========================================  ==========================
View          File                        Made by                                     Corners
============  ==========================  ==========================================  ==========================
Layout        oahu_sfd.gds                Copy of the ECO database's GDS, with the    None
                                          SRAM layouts
Abstract      oahu_sfd.lef                write_abstract_lef with occupied layers     None
                                          bloated, every obstruction cut at the
                                          notch, and met5 free but for the VDD and
                                          VSS straps, which are the supply pins
Timing model  oahu_sfd_CORNER.lib         write_timing_model in func mode from the    ss_100C_1v60, tt_025C_1v80,
                                          netlist, the corner's extraction and the    ff_n40C_1v95
                                          constraints without driving cells and
                                          port loads, one OpenROAD session per
                                          corner
Netlist       oahu_sfd.v                  Written from the ECO database with the      None
                                          antenna diodes, which the extraction
                                          names on their nets; taps, fill and decap
                                          left out
Parasitics    oahu_sfd_CORNER.spef        ss from the slow extraction, ff from the    ss_100C_1v60, tt_025C_1v80,
                                          fast one, tt from the typical one           ff_n40C_1v95
Constraints   oahu_sfd.sdc, .func.sdc,    The block's constraints; each mode file     Every corner
              .shift.sdc                  reads the oahu_sfd.sdc beside it
============  ==========================  ==========================================  ==========================

Two checks read the views back. `make views-place-check` places two copies of
the abstract in a chip floorplan, in R0 and MY, on the site grid and the met5
supply pitch, with a keep-out of the notch's size in each notch, and checks
the pin edges, the obstructions and the supply pins. `make views-timing-check`
times every port through the model and through the netlist with its
extraction at ss_100C_1v60 and ff_n40C_1v95, and requires them to agree within
0.020 ns. The model must be timed with propagated clocks, since with ideal
clocks OpenSTA takes its clock-tree-path arcs off the arcs. Its setup and hold
arcs are scalars at an ideal input slew, its early clock-to-output equals the
late one, and it carries no OCV or SRAM derate, so the chip applies its own.
The constraints read the port-budget helper of the sign-off installation
(sdc.tcl), which the chip team must replace by the arrival it uses.

The abstract and the timing models are the views for placing and timing the
copies in the chip. The SRAM arcs in all three timing models come from the
typical-only SRAM model with its 10% derate, so every path through an SRAM is an
estimate.

10 Measured figures
===================

Every figure measured on a layout and used in these notes is listed in the
following table with the run that made it. Run r42 is the database of RTL
0acedb9 routed and repaired by the flow of 8daa4ed; run r40 is that of
368379d, whose flow differs from it only in the ECO. `make views-figures`
was not run on r42, so the latency ranges below are r40's. The latency
figures come from `make views-figures` (OpenSTA, func mode, one corner a
session, the views' extractions: slow at ss, fast at ff, the flow's typical at
tt), with the rising clock, early to late and with the 5% OCV of the
constraints. The sample port registers are those at fe_*, tb_time, ts_ready,
sfd_strobe, ts_valid and ts_record, and the AHB port registers those at the
AHB-Lite ports other than hresetn. Figures resting on the typical-only SRAM
model are estimates.

=================================================  ============================================  ==============================
Figure                                             Value                                         Run and source
=================================================  ============================================  ==============================
clk_sample latency, sample input registers         4.112 to 5.051 ns at ss, 2.289 to 2.814 at    r40, make views-figures
                                                   tt, 1.454 to 1.785 at ff (60 registers)
clk_sample latency, sample output registers        4.070 to 4.965 ns at ss, 2.255 to 2.761 at    r40, make views-figures
                                                   tt, 1.442 to 1.751 at ff (66 registers)
clk_sample reference latency, ss, tt, ff           4.522, 2.472, 1.593 ns                        r42 sign-off
clk_sample reference latency, tt, flow extraction  2.512 ns                                      r40, make views-figures
hclk latency, AHB input registers                  1.804 to 2.350 ns at ss, 1.014 to 1.316 at    r40, make views-figures
                                                   tt, 0.644 to 0.836 at ff (704 registers)
hclk latency, AHB output registers                 1.937 to 2.207 ns at ss, 1.087 to 1.238 at    r40, make views-figures
                                                   tt, 0.690 to 0.788 at ff (34 registers)
hclk reference latency, ss, tt, ff                 2.087, 1.154, 0.745 ns                        r42 sign-off
Port-register skew, func, ss                       clk_sample 0.653 ns (139 registers, one over  r42 sign-off
                                                   0.5: missed), hclk 0.185 ns (835 registers)
Port-register skew, shift, ss                      clk_sample 0.772 ns (7,093 registers), hclk   r42 sign-off
                                                   0.185 ns (837 registers), against 1.2 ns
Model against layout, every port group             Within 0.010 ns at ss and ff (tolerance       r42, make views-timing-check
                                                   0.020 ns)
Setup slack, func, ss                              +0.129 ns (estimate); +3.565 ns at tt,        r42 sign-off
                                                   +4.154 at ff
Hold slack, func                                   +0.207 ns at ss, +0.091 at tt, +0.054 at ff   r42 sign-off
Setup slack, shift, ss                             +8.231 ns                                     r42 sign-off
Hold slack, shift                                  +0.207 ns at ss, +0.091 at tt, +0.054 at ff   r42 sign-off
Clock slew, register and SRAM clock pins, tt       116.0 ps                                      r42 sign-off
Slew over 0.5 ns                                   66 pins at ss, none at tt or ff (missed)      r42 sign-off
Pins over their capacitance limit                  None at any corner; the worst, u_cir5         r42 sign-off
                                                   dout1[1], 18.64 fF at ss against 27.56
Antenna                                            Clean                                         r42 sign-off
met5 straps on the chip's supply tracks            148 of 148 in each copy                       r42, make views-place-check
Static IR drop                                     0.816 mV, 0.045% (estimate)                   r42 sign-off
Power at tt on the workload                        187.34 mW, of which SRAMs 82.87 mW, clock     r42 sign-off
                                                   44.22 mW, leakage 0.09 mW (estimate)
Scan chain lengths                                 1,054 or 1,055 flops on each of chains 0 to   r42, make check-final-floorplan
                                                   6, 837 on chain 7 (hclk)
=================================================  ============================================  ==============================

11 Open items
=============

The items below are open at r42, with their figures in section 10.

* Slew exceeds 0.5 ns on 66 internal pins at ss.
* The port-register skew of clk_sample in func mode is 0.653 ns at ss
  against 0.5 ns, on one register (u_accumulator.flop_s6_data[3][13]).
* In shift mode the pairing of scan_en's input delay against the other clock
  is a false path for setup (section 7), which the sign-off's crossing rule
  does not accept.
* The views describe r42's layout, which is not signed off.
* The timing models cover func mode only, so they carry no scan_en arc
  (section 8). The tt model and its SPEF use the flow's typical extraction,
  while sign-off extracts its own at tt, and their reference latencies differ
  by 0.039 ns on clk_sample (section 10).
* The constraints load the sign-off's clock-arrival procedures from its
  installed path, and the mode files load the common file by a path relative to
  the repository. They time the block itself. The chip times the copies with
  the timing models.
