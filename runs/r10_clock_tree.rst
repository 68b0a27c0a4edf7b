==================================================
r10 Shared bank addresses, clock tree rebuilt
==================================================

Run r10 starts again from synthesis, because two findings of r09 called for
changes ahead of placement.

The netlist-to-RTL comparison of r09 found 21 registers that differ from the
RTL, all in u_accumulator's port 1 addresses. Banks 2k and 2k+1 always take the
same row, since the bank-row select compares the bank number with twice the
phase and gives the same answer for both banks of a pair. Flat synthesis merged
the equal registers, and the survivors kept names that the comparison paired
with other banks. The RTL now declares one address register for each pair
(commit 02e6971). The RTL bench passes (14 items of design and bench), and
coverage and mutants pass as before.

The r09 tree gave the SRAMs and the clock gates a tree of their own and
balanced it against the register tree with 86 delay buffers, so the registers
sat 7 to 8 ns behind the clock port, with 534 dummy-load inverters off the
approved clock cells. The tree is now built as one tree without dummy loads
(-no_insertion_delay, -dont_use_dummy_load). On that tree every gated branch
arrived 1 to 3 ns after the free registers, because the builder hangs each gate
on a leaf. A script of the clock stage (clock_gates.tcl) feeds each of the 13
gates from the trunk net that arrives its branch depth earlier, through a
clkbuf_8 at the trunk buffer, and corrects its choice in three passes.

Trials on the r09 placement, clock tree alone before repair, placement
parasitics at ss_100C_1v60:

.. list-table:: Clock tree trials on the r09 placement
   :header-rows: 1

   * - Tree
     - Delay buffers
     - Free registers (ns)
     - Gated branches (ns)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - r09 settings, no dummy loads
     - 86
     - mean 7.20
     - 5.42 to 7.80
     - -1.72 / -109.4
     - -2.38
   * - one tree
     - 0
     - mean 4.61
     - 5.53 to 7.45
     - -2.66 / -471.1
     - -3.07
   * - one tree, gates fed early (kept)
     - 0
     - mean 4.64
     - 4.76 to 5.43
     - -0.71 / -6.1
     - -0.43

The run on the r10 placement (RTL 02e6971, flow 1ef34ed), same corners and
parasitics as the trials:

.. list-table:: r10 placement and clock tree
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 65,078 cells, 445,301 um2 of standard cells
   * - Floorplan
     - 491,217 um2 of cells after scan replacement, 53,236 um2 of taps, 1,716,413 um2 of SRAMs;
       45.21% of the L core (make check-floorplan)
   * - Scan chains
     - 970 or 971 flops on each clk_sample chain, 514 on hclk
   * - Placed timing (make timing)
     - func WNS -0.059 ns, TNS -0.634 ns; shift +8.616 ns; hold +0.637 ns
   * - Tree (make cts, 160 s)
     - 1,397 clock-net cells, none off the approved clock cells; gated branches 4.47 to 5.55 ns
       against 4.68 ns for the free registers
   * - Repair after the tree
     - setup from 61 endpoints to 1 at -0.232 ns (u_bridge.active_bundle[41], behind the
       rst_sample_n port budget); 405 hold buffers, hold met at the 0.1 ns margin
   * - Port registers (own estimate, 592 registers)
     - clock arrival 4.34 to 5.16 ns, mean 4.79 ns, none more than 0.5 ns from the mean
   * - SRAM paths
     - read data to the pin registers +1.14 ns, write data to din0 +0.02 ns

The approved-cell check passes on the synthesis, placement and tree netlists of
r10 (make check-netlists on those three stages).

Global routing stopped in the first attempt. After 50 iterations 7 gcells in
the hub kept one track of overflow each, and the stock script then spent 54
minutes in repair_design over 2,557 slew misses, after which its incremental
route failed on the remaining congestion::

  Total          2570088        755969           29.41%             1 /  1 /  7
  [ERROR GRT-0116] Global routing finished with congestion.

A second attempt without repair at global route stalled in the first antenna
round, whose incremental route could not clear the same overflow. The third
attempt left met1 and met2 0.05 more capacity (adjustments 0.25 and 0.2) and
left design and timing repair to the routed database. It routed without
overflow in 288 s, 6,122,301 um, and the whole stage took 9 minutes::

  met1            850512        275673           32.41%             0 /  0 /  0
  met2            769193        212092           27.57%             0 /  0 /  0
  met3            649186        165752           25.53%             0 /  0 /  0
  met4            415632         41775           10.05%             0 /  0 /  0

Detailed routing (make route, 12 threads, 2 h 15 min) ended with 0 router
violations after three antenna rounds, 4,833,552 um of wire and 605,394 vias;
the router's own antenna check still found 5 nets. make final wrote the GDS in
12 minutes.

The full `signoff run --record` on that database passed lock, design, size,
structure, bench, equiv, crossings, coverage, placement, gatesim, grid, macros,
mutants, parasitics, corners, power, constrained, exceptions, sdc, ir, routing,
rtl and lvs. The rtl group now passes, which confirms the cause of the r09
miss. The misses, from the tool's lines::

  fail setup/func/ss_100C_1v60: -2.5935 ns, u_accumulator.add_s7[4]$_DFF_P_/Q to
       u_accumulator.u_cir4.u_macro/din0[29]; 395 of 15081 endpoints miss, by 290.8 ns in all
  fail hold/func/ss_100C_1v60: -0.42247 ns, u_accumulator.flop_s6[4]$_DFF_P_/Q to
       u_accumulator.flop_s7[4]$_DFF_P_/D; 26 of 15079 endpoints miss
  fail port_skew/func/ss_100C_1v60/clk_sample: 1.022 ns (at most 0.5); 77 of 602 port registers over
  fail slew/func/tt_025C_1v80: 332.71 ps (at most 150), u_first_path.fp_ts[38]$_DFFE_PP_/CLK; 31 of 7309 pins over
  fail slew/func/ss_100C_1v60: 9206 pins over; worst wire5066/A 7.551 ns (at most 0.5)
  fail nets: 5 nets break an antenna rule: net619 on met4 at u_accumulator.u_cir5.u_macro/din0[24]
       (ratio 13785.73, at most 8872.64)

The port-register skew fell from 1.305 ns (302 registers over) to 1.022 ns (77
over). Setup, hold and slew are worse than in r09 because nothing repaired the
design after the tree: the repair at global route was taken out, and the ECO
stage that is to replace it has not finished a run. The worst setup path is
the CIR write data to din0, which had +0.02 ns after the tree (finding 20).
DRC (sky130A_mr.drc, 33 minutes) found no marker. The run ended::

  figures: ... synth_cells=65069 die_area_um2=6.5802e+06 cell_area_um2=6.6684e+05
           wire_length_um=4.8336e+06 power_mw=162.17 setup_slack_ns=-2.5935 hold_slack_ns=-0.42247
  SIGNOFF FAIL oahu_sfd (not signed off): 25 passed; failed: antenna; open: slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

Antenna failed only because it was not yet on the pending list; it is listed
now. The figures went to runs/signoff.csv (--record).
