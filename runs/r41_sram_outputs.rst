=====================================================
r41 and r42: SRAM outputs buffered on the extraction
=====================================================

r42 is the layout that the README names.

r41 is one `make signoff` of aba619d at THREADS=12 and ECO_ROUTE_THREADS=12,
from an empty build folder on a new machine, started with `make floorplan`
at 14:45 UTC, `make cts` at 14:58 and `make signoff` at 15:20. Placement
ended at 15:09, the global route at 15:42, the detailed route at 16:23 and
the ECO at 17:52. It answers
r40's one SRAM output over its capacitance limit
(u_accumulator.u_cir5.u_macro/dout1[9], 35.2 fF at ss against 27.56).

Cause
=====

Traced on r41's own databases, whose stages before the ECO repeat r40's:
the ECO's base extraction read r40's figures to the last digit (setup
-0.237 ns on 1 endpoint, hold +0.085 ns at ss and +0.010 ns at ff, 1,317
slew pins, 1 capacitance pin).

The net u_accumulator.u_cir5.read_data[9] runs from the pin, at (1490.7,
2029.0), to one load, the read-data mux _074187_ (mux2_2, pin A0). Its
distance from the pin, stage by stage (`scripts/trace_pin.tcl` on each
database):

.. list-table::
   :header-rows: 1

   * - Database
     - Mux origin (um)
     - From the pin (um)
   * - global placement (3_3)
     - 1488.6, 2040.0
     - 12.6
   * - resize (3_4)
     - 1488.6, 2040.0
     - 12.6
   * - detailed placement (3_5), when the SRAM pin buffers are placed
     - 1488.6, 2050.9
     - 23.4
   * - clock tree (4_cts)
     - 1455.4, 2053.6
     - 58.9

The place stage buffers an SRAM pin only where a load lies more than 30 um
from it, so this pin got none. In the clock stage (one run of the stage at 7
threads on a copy of the placed results, with each legalization wrapped as
`scripts/trace_legalize.tcl` does, the cell's name then written in the
probe; it ended with the mux where 4_cts has it) the mux moved 2.7 um in the legalization after the gate
clones and 33.2 um west in the stage's legalization after the tree's
buffers went in (max displacement 198.6 um in that call). The detailed
router then drew the net about 145 um long, with a detour of about 42 um
to the east. The ECO's base extraction read 34.43 fF at either corner. No
step after the detailed route repaired capacitance: the ECO runs no
repair_design, and its slow-net step reads only slew violators and skips
every net an SRAM drives.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - aba619d
     - the ECO, in both rounds, reads each SRAM output's load on the
       extraction and puts a buf_4 just outside the macro on the pin's side
       of any output loaded over ECO_SRAM_CAP (80%) of its Liberty limit
       (22.05 fF) at either corner; the buffer takes the whole net
   * - 8daa4ed
     - the ECO's second setup repair runs wherever the worst slack is under
       ECO_SETUP_MARGIN2 (0.15 ns), failing or not, and aims at it (r42)

r41: the ECO of aba619d
=======================

The ECO buffered one output, dout1[9] (34.43 fF at the base extraction),
and none in its second round (no output over 22.05 fF on the round-one
extraction). Its buffer eco_sram_1, put 7 um above the macro's edge, was
legalized to (1487.6, 2053.6), 28.9 um from the pin; the mux stays 58.9 um
away, now on the buffer's net. Its figures (eco.rpt):
setup -0.001 ns on 1 endpoint at ss, hold +0.293 ns at ss and +0.060 ns at
ff, 62 slew pins, 0 capacitance pins. The first round's setup repair met
27 endpoints under its margin and left -0.098 ns on its estimates; the
second round found no endpoint
failing on its estimates and so repaired no setup, and the extraction after
its route read -0.001 ns on u_detector.y_s8[17] to rail_i_s9[1][15], the
path that was r40's worst at +0.075 ns.

`make signoff` ran `signoff run` (signoff 1.6d) on the ECO database from
17:52 to 18:29, then the own checks, which ended at 18:39.

.. code-block:: text

   PASS  electrical: every capacitance item, both modes, three corners
         capacitance/func/ss_100C_1v60: 0 pins over; worst
              u_accumulator.u_cir5.u_macro/dout1[1] 18.64 fF (at most 27.56)
         (18.17 fF at tt, 16.84 fF at ff; the same in shift mode)
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 62 pins over; worst _084842_/Y 0.6923 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: the same
   FAIL  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -0.001204 ns (at least 0),
              u_detector.y_s8[17]$_DFF_P_/Q to u_detector.rail_i_s9[1][15]$_DFF_P_/D
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.66261 ns (at most 0.5),
              u_accumulator.flop_s6_data[3][13]$_DFF_P_/CLK at 5.184, mean 4.521
   OPEN  constrained  18 of 19 items passed (crossings/shift, as r40)
   OPEN  exceptions   2 of 3 items passed (paths, as r40)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL oahu_sfd (not signed off): 25 passed; failed: slack; open:
   clocks, electrical, constrained, exceptions; not applicable: frozen,
   rebuilt, levels, faults

Against r40: the capacitance items pass where r40 failed them at every
corner and in both modes. Setup at ss moved from +0.075 to -0.001 ns; hold
from +0.216, +0.084 and +0.056 ns to +0.209, +0.092 and +0.055 ns; slew
from 59 pins (worst 0.669 ns) to 62 (worst 0.692 ns); port-register skew
from 0.669 to 0.663 ns; antenna, DRC, LVS, equivalence, the gate-level
bench and IR pass as in r40. The own checks passed and their bad inputs
failed (hold-area: 782 hold cells, 0.96%). `make signoff` ended with
"failed: signoff".

r41 therefore mends the capacitance miss and loses setup, hold and slew
figures to r40. Its ECO had r40's base database and r40's script but for
the SRAM step, whose one buffer is the only difference before the first
round's repairs; their outcome and the routes after them then differed,
and the second round repaired setup only where an endpoint failed on
estimates. r42 takes the second setup repair to a margin.

r42: the ECO of 8daa4ed
=======================

r42 is the ECO of 8daa4ed on r41's final database, whose stages before the
ECO have the same inputs in 8daa4ed (only eco.tcl and the ECO section of
config.mk changed). It ran as `make eco RUN=r41b THREADS=12
ECO_ROUTE_THREADS=12` from 17:55 to 19:39, in a copy of r41's build folder
made while r41's sign-off was reading the original; its ECO results, logs,
reports and stage stamp were then copied into the main build folder, where
`make signoff THREADS=12 ECO_ROUTE_THREADS=12` found every stage current and
ran the sign-off (19:40 to 20:20) and the own checks.

The first round repeated r41's to the figure (one SRAM output buffered, 27
setup endpoints met, -0.098 ns left on estimates). In the second round the
worst slack on estimates was +0.004 ns with no endpoint failing; the repair
ran under its 0.15 ns margin, took its one endpoint to +0.218 ns (11 cells
resized, 4 buffers, 15 pin swaps) and the extraction after the route read
+0.129 ns. Its eco.rpt: setup +0.129 ns, hold +0.286 ns at ss and +0.060 ns
at ff, 66 slew pins, 0 capacitance pins, 625 cells added, 0 route
violations, 0 antenna violations after five rounds.

.. code-block:: text

   PASS  electrical: every capacitance item, both modes, three corners
         capacitance/func/ss_100C_1v60: 0 pins over; worst
              u_accumulator.u_cir5.u_macro/dout1[1] 18.64 fF (at most 27.56)
         (18.17 fF at tt, 16.84 fF at ff; the same in shift mode)
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 66 pins over; worst _084842_/Y 0.6923 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: the same
   PASS  slack        36 of 36 items passed
         setup/func/ss_100C_1v60: 0.12916 ns, u_detector.y_s8[17] to rail_i_s9[1][15]
         hold 0.20731, 0.090546 and 0.054499 ns at ss, tt and ff (both modes)
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.65293 ns (at most 0.5),
              u_accumulator.flop_s6_data[3][13]$_DFF_P_/CLK at 5.175, mean 4.522
   OPEN  constrained  18 of 19 items passed (crossings/shift, as r40)
   OPEN  exceptions   2 of 3 items passed (paths, as r40: tried again, same)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN oahu_sfd (not signed off): 26 passed; open: clocks,
   electrical, constrained, exceptions; not applicable: frozen, rebuilt,
   levels, faults

Against r40's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r40
     - r42
   * - SRAM outputs over their capacitance (every corner, both modes)
     - 1 (35.2 fF at ss)
     - 0 (worst 18.64 fF at ss)
   * - Setup, func, ss (estimate across SRAMs)
     - +0.075 ns
     - +0.129 ns
   * - Hold at ss, tt, ff
     - +0.216, +0.084, +0.056 ns
     - +0.207, +0.091, +0.054 ns
   * - Slew pins over 0.5 ns at ss (worst)
     - 59 (0.669 ns)
     - 66 (0.692 ns)
   * - Port-register skew, clk_sample, func, ss
     - 0.669 ns
     - 0.653 ns
   * - Antenna, DRC, LVS, equivalence, gate-level bench, IR
     - pass
     - pass
   * - Cell area, power at tt
     - 795,784 um2, 187.32 mW
     - 796,003 um2, 187.34 mW (estimate)

Setup and port-register skew improve. Hold at ss and ff and the slew count
move past r40's figures, by 9 and 2 ps of hold and by 7 slew pins (the
worst slew 23 ps higher): these are the outcome of a different second
round, not of a step that targets them, and they are not traced further.
Hold stays positive at every corner; the slew pins stay on their open row
in `signoff/pending`. The worst slew pin is _084842_/Y in r40, r41 and r42.

The own checks of `make signoff` then passed, and their bad inputs failed:
check-netlists, hold-area (782 hold cells, 7,656 um2, 0.96% of the cell
area), scan-enable-check, check-floorplan, check-final-floorplan, scan-sim,
reset-sim, views, views-place-check (148 met5 straps in each copy) and
views-timing-check (the model within 0.010 ns of the layout). `make
signoff` ended with "failed: none". `make views-figures` was not run on
r42. The picture (r42_routed.png, `make picture-final`, scaled to 700
pixels) was made from the ECO database after the sign-off.

.. image:: r42_routed.png
