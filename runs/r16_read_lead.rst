=========================================================
r16 and r17 Read lead and write lag, ECO on r15
=========================================================

Runs r16 and r17 rebuilt the tree, the global route and, for r16, the
detailed route and the ECO from r15's placement (frozen RTL 4111e9a,
placement of flow 2c7d25d, whose inputs these runs leave unchanged, which the
stage stamps confirm). Each ran in a clean clone of its commit with r15's
build folder copied up to 3_place.odb. Before them, the ECO of 22c4569 ran
on r15's routed database.

ECO on r15's routed database
============================

With the incremental global route as the parasitics source, every timing
update of the ECO rerouted the changed nets, and on r15 the first update
after the slow-net step sat in FastRoute's maze routing for over 30 minutes,
twice. Since 22c4569 the unchanged nets keep the extraction and the changed
nets take placement estimates until the incremental route ends, once, after
legalization. The edit steps then took 45 s and that route 3 s, and the ECO
finished (``eco.rpt``)::

  figure                             base          eco
  setup WNS slow (ns)              -1.490       -1.652
  hold WNS slow (ns)                0.292       -0.225
  hold WNS fast (ns)                0.081       -0.133
  setup endpoints failing             205          238
  hold endpoints failing                0           11
  max slew violations                1652          238
  max cap violations                    1            2
  antenna violations                    -            1

The slow-net step took most of the slew misses, but the ECO broke hold at ss
and ff on 11 scan inputs. OpenSTA on the ECO database with its SPEF showed
each of them on a shift path between two bank read registers, one on a gate
clone that the read lead had reached (clock at 2.45 ns at ss) and one on a
clone shared with tap-data registers that it had passed over (4.91 ns); the
ECO's twins of the root buffers moved both arrivals, and the delay cell that
the ECO had put on each pin, sized on placement estimates, fell short. Since
a5c28c6 the ECO extracts its routed result and pads what is left in a second
round.

The read lead missed most read registers
========================================

On r15's routed database (ss, extracted) every failing setup group started
at the bank read registers, while the read path into them had 3.53 ns to
spare at worst (u_cir5; u_cir4 2.06 with its registers late). 111 of the 192
bank read registers were clocked after 4.8 ns, against a median register
clock of 5.08 ns: their gate clones also drove the tap-data registers beside
them (flop_s6_data), so the lead, which takes only clones that drive read
registers alone, passed them over::

  u_accumulator.u_gate_lanes.u_cell_clone_100/GCLK: 4 late bank_pins, 6 loads,
      others: flop_s6_data[3][5], flop_s6_data[3][8]

Since 07119a9 each gate groups its read registers apart from its other
registers (288 read registers on 55 clones of their own), and READ_LEAD is
1.5 ns. r17 (c9d307c) also grafted each SRAM write clock (clk0) 1.0 ns after
the median SRAM clock, since u_cir3's clk0 came 0.8 ns before it.

.. list-table:: Tree and global route, ss (placement and global-route parasitics)
   :header-rows: 1

   * - Step
     - r15
     - r16 (lead 1.5, read clones)
     - r17 (and write lag 1.0)
   * - After the tree's repair (endpoint TNS)
     - -1.459 ns (-39.4 ns)
     - -0.791 ns (-16.6 ns)
     - -0.956 ns (-23.5 ns)
   * - Global route, before its timing repair
     - -1.507 ns, 321 endpoints (-146.1 ns)
     - -1.605 ns, 275 endpoints (-122.3 ns)
     - -2.061 ns, 292 endpoints (-161.9 ns)
   * - Global route, after its repair
     - -0.987 ns, 306 endpoints (-105.2 ns)
     - -0.797 ns, 227 endpoints (-58.9 ns)
     - -0.706 ns, 243 endpoints (-69.4 ns)

The lead reached banks 1 and 2 in full (read registers at 3.5 ns against a
median register clock of 5.17 ns, placement parasitics on r16's global
route) but only 0.3 to 1.1 ns for bank 0 and the north row: their chains
from an early trunk buffer need five or six stages of about 0.41 ns to reach
the strip along the north edge. The write lag reached u_cir3's clk0 only in
part (0.25 ns later than in r16), and before its repair the global route
read worse. r17 was stopped during detailed routing, since the write data is
now registered (below) and the lag is off.

r16 routed
==========

Detailed routing ended with no violation. The ECO's extraction of the routed
database (base figures)::

  eco figure setup WNS slow (ns)              -1.212
  eco figure setup TNS slow (ns)             -36.106
  eco figure setup endpoints failing             153
  eco figure hold WNS fast (ns)                0.047
  eco figure max slew violations                1497
  eco figure max cap violations                    0

.. list-table:: Failing setup endpoints of r16 at ss, routed and extracted, by start and end
   :header-rows: 1

   * - Start to end
     - Endpoints
     - Worst (ns)
   * - bank read registers to u_cir3 write data
     - 28
     - -1.212
   * - bank read registers to the tap flip-flops
     - 24
     - -0.691
   * - bank read registers to u_cir5 write data
     - 20
     - -0.639
   * - correlator offset to correlator trees
     - 2
     - -0.555
   * - search row registers to the first-path magnitudes
     - 14
     - -0.520
   * - correlator trees to detector seed magnitude
     - 3
     - -0.512
   * - delayed samples to the tap flip-flops
     - 24
     - -0.444
   * - bank read registers to the detector rails
     - 16
     - -0.326
   * - host configuration (active_bundle) to the detector reference
     - 7
     - -0.305
   * - detector block sum to the detector reference
     - 10
     - -0.271
   * - others (detector, u_cir0 write data)
     - 5
     - -0.141

97 of the 153 endpoints lie on the read-add-write loop of the banks: the
read data leaves each macro on its north edge, the write data enters on its
south edge, and the adders sat by the detector, 700 um south of the bank
rows (u_cir3's adder cells at y = 920 to 980 um, its read registers at
y = 2,050 um and its write pins at y = 1,632 um, on r15's database). The
loop is a structural cause: 68c25bb registers the sums, write enables and
write addresses (S8), and the banks and tap flip-flops take them a cycle
later (S9), which the specification's pipeline allows. Run r19 rebuilds the
block with it.

r16 ECO and sign-off
====================

The ECO of a5c28c6 (copied into r16's clone before its ECO stage, which the
clone's working tree shows) finished in 87 minutes, 58 of them in the first
detailed route and its three antenna rounds. Its second round found 15 data
pins under the hold margin on the extraction of the first round's result and
padded them (``eco.rpt``)::

  figure                             base          eco
  setup WNS slow (ns)              -1.212       -1.281
  setup endpoints failing             153          147
  hold WNS fast (ns)                0.047        0.046
  max slew violations                1497          362
  max cap violations                    0           11
  route violations                      0
  antenna violations                    0

`signoff run` on the ECO database (both modes, three corners, -j 4, r16's
clone at 07119a9 with that ECO script): **SIGNOFF FAIL**, 26 groups pass.

.. list-table:: r16 sign-off against r15
   :header-rows: 1

   * - Item
     - r15 (before the ECO)
     - r16 (after the ECO)
   * - Setup at ss, func
     - -1.490 ns, 205 endpoints, TNS -64.1 ns
     - -1.281 ns, 147 endpoints, TNS -41.8 ns
   * - Hold (ss, tt, ff)
     - +0.298, +0.160, +0.081 ns
     - +0.237, +0.078, +0.046 ns
   * - Slew over 0.5 ns (ss, tt, ff)
     - 1,652, 0, 0
     - 362, 103, 70
   * - Capacitance over the limit
     - 1 (u_dly1 dout1[2])
     - 11 (ss), 9 of them ECO delay cells
   * - Antennas
     - 1 net
     - clean
   * - Port-register skew, clk_sample
     - 0.473 ns
     - 0.903 ns at ss, 0.514 ns at tt (2 of 140 registers)
   * - Clock slew at tt
     - 119.5 ps
     - 111.8 ps
   * - DRC, LVS, rtl, equiv, gatesim, IR, power
     - pass
     - pass (IR 0.045%, power 175.8 mW at tt, estimates)

Three faults of the ECO and the tree showed there, each fixed for the next
run:

- The ECO placed each hold delay cell at its pin's instance origin, which for
  an SRAM input lies up to 480 um away: delay cells drove u_cir2's csb1 and
  addr1 at up to 3.45 ns of slew (6418df3 places them at the pin).
- One buffer a net left long nets slow, and the slow-net step took load
  positions from instance origins too (f48df66 positions by pin and runs the
  step again in the second round; on this database that round found 140
  nets).
- Two bank read registers end scan chains and drive scan_out ports through
  buffers; clocked 0.9 ns ahead, they broke the port-register skew (848c0ec
  keeps such registers on the median clock).

The layout picture of the ECO database is runs/r16_routed.png
(flow/lib/picture.tcl, RESOLUTION 6).
