=================================================
r35: slew classes of r34 and a reroute of detours
=================================================

r35 reads r34's ECO database (RTL 55a8c13, ECO of b922875) to classify the 71
pins that sign-off found over the 0.5 ns slew limit at ss, and tries one cure
for the route detours behind them and behind the two SRAM read pins over
their capacitance. Nothing in the flow changed, and r34's sign-off figures
stand.

Slew classes
============

The 71 pins lie on 30 nets (sign-off's max_slew report at func,
ss_100C_1v60). They fall into three classes by driver, as the following table
shows. Distances are from the driver to its farthest load.

.. list-table:: Slew misses of r34 by class
   :header-rows: 1

   * - Class
     - Nets
     - Pins
     - Worst slew (ns)
     - Driver to far load (um)
   * - Repeaters across the west arm's second SRAM row (buf_8, buf_6)
     - 10
     - 17
     - 0.607
     - 331 to 629
   * - Registers driving transport nets (sdfxtp_4, sdfxtp_1)
     - 8
     - 22
     - 0.574
     - 98 to 434
   * - Weak logic gates (o21ai_4, nor4_4, o21ai_0, a31oi_1, nand2_1)
     - 12
     - 32
     - 0.747
     - 6 to 151

The repeater class is a routing detour. Each net has its driver in the
channel above an SRAM of the second row and its load in the channel below,
and met1 to met4 are blocked over the macro, so the global route runs round
the macro's side. ``make detours`` (scripts/detours.tcl, new) lists every
routed net whose wire exceeds 1.5 times a bound on its Steiner length by more
than 150 um. It finds 36 of 84,347 nets on r34's database. These are its first
lines:

.. code-block:: text

   u_delay.u_dly0.read_data\[20\]    2     19.7     605.6     576.1  sky130_sram_1kbyte_1rw1r_32x256_8
   net8110                           2    430.0     971.9     326.9  buf_8
   eco_slew2_2_net                   2    449.4     993.7     319.7  buf_8

The guide of net8110 runs from the buffer at (322, 1489) west on met1 to
x = 103, down the west channel on met2, and back east to the load at
(322, 1052). Five of the ten nets are the ECO's own slow-net buffers. That
step places its buffer half-way between the pins, which lies on the macro,
so legalization moves it into one channel and both halves still span the
row.

The register class is on RTL that the pipeline change has since replaced
(h_positions and the bank pin registers). The weak-gate class is short nets
(6 to 165 um of wire) whose loads are buf_8 repair buffers or xor2 cells. Why
the ECO's weak-driver step, which gives a weak driver a stronger twin, left
these was not traced.

Capacitance
===========

u_delay.u_dly0.read_data[20] joins the SRAM pin dout1[20], one register and
two antenna diodes, all within 21 um. Its guide spans 55 um, but the routed
wire is 605.6 um. It leaves the pin on met4 and wanders east to x = 1832 and
back on met1 to met4. The detailed router built this detour outside the guide,
in the row of read-data pins at the macro's top edge.

Reroute trial
=============

The trial cleared the wires of the 36 listed nets on r34's ECO database and
ran the detailed router again on the stored guides. It used 4 threads and
took 19 minutes, and its violations fell from 780 to 0 in six iterations.
These are the commands after reading the database with the flow's
route.tcl:

.. code-block:: tcl

   global_route -start_incremental
   odb::dbWire_destroy [$net getWire]      ;# for each listed net
   global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
   detailed_route -verbose 1

The routes came back as before, as the following table shows, so a reroute
alone cures neither class.

.. list-table:: Wire before and after the reroute
   :header-rows: 1

   * - Net
     - Before (um)
     - After (um)
   * - u_delay.u_dly0.read_data[20]
     - 605.6
     - 643.0
   * - u_delay.u_dly1.read_data[20]
     - 305.4
     - 311.5
   * - net8110
     - 971.9
     - 971.0
   * - eco_slew2_2_net
     - 993.7
     - 992.0

Next
====

For the repeater class, the ECO's slow-net step now places its buffer at
the point of the routed wire farthest from both ends wherever the pins'
midpoint lies on a macro. Read on r34's database, that point is in the side
channel for the nets of this class (net8110 at (83, 1273) for a pin midpoint
of (322, 1274) on the SRAM). The step has not run in a full ECO yet. The register and weak-gate classes are to be classified again
on the first routed layout of the new RTL. No cure for the read-pin detour was
tried beyond the reroute. None of this was run in a full ECO.
