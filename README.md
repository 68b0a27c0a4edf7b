# oahu-sfd

oahu-sfd is the start-of-frame and timestamp engine of an IEEE 802.15.4z HRP UWB
BPRF receiver. It correlates six 499.2 MS/s samples per 83.2 MHz cycle against the
loaded length-127 preamble code, accumulates the channel impulse response (CIR) of
the symbols it classifies as preamble, matches the eight-symbol BPRF SFD, raises
the SFD strobe and then searches the CIR for the first path to form a 40-bit
timestamp in 1/128-chip units. The radio chip carries two copies, one per receive
antenna. This repository hardens one copy as a single flat block, `oahu_sfd`, in
sky130_fd_sc_hd on a yield-restricted cell list, with nine
sky130_sram_1kbyte_1rw1r_32x256_8 macros in an L-shaped outline whose northeast
corner is left to the front end.

![Routed oahu_sfd after the ECO, run r42](runs/r42_routed.png)

The block is **not signed off**, and release 1.0 is not made. Its layout is
run r42 (record `runs/r41_sram_outputs.rst`): the ECO of 8daa4ed, on the
routed database of r41 (`make signoff` of aba619d from an empty build
folder, whose stages before the ECO have the same inputs as 8daa4ed's),
then `make signoff` of 8daa4ed over it. The sign-off read **SIGNOFF OPEN**:
26 groups pass, among them slack, antenna, record, DRC, LVS, equivalence,
the bench on the netlist and IR, and the electrical group's capacitance
items at every corner in both modes; four are open on their rows in
`signoff/pending`: clocks (one port register of clk_sample 0.653 ns from
the mean at ss), electrical (66 slew pins at ss), constrained and
exceptions (the pairing of scan_en against the other clock in shift mode).
The own checks, the views and their read-back checks of `make signoff`
pass, and their bad inputs fail.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r40 (record `runs/r40_closure.rst`,
368379d, RTL 0acedb9, the RTL at the head) is the layout before the SRAM
output step.

| Target | Specification | r42 measured | r40 | Run |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 136 | 6.000; 12; 136 | r42 sign-off bench |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | +0.129 ns (estimate), u_detector.y_s8[17] to rail_i_s9[1][15]; +3.565 at tt, +4.154 at ff | +0.075 ns; +3.566, +4.154 | r42 sign-off slack |
| Setup, shift mode, ss | WNS >= 0 | +8.231 ns, u_bridge.return_record to u_regs.result_floor[15]; scan_en, timed at every SCE pin, has more | +8.231 ns | r42 sign-off slack |
| Hold, func, ss, tt and ff | WNS >= 0 | +0.207, +0.091, +0.054 ns; the same in shift | +0.216, +0.084, +0.056 ns | r42 sign-off slack |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6; shift 1.2) | clk_sample 0.653 ns at ss in func, 1 of 139 registers over (missed; 0.363 at tt, 0.227 at ff); shift 0.772 ns; hclk 0.185 ns | 0.669 ns, 1 register over | r42 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 116.0 ps | 116.0 ps | r42 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 66 pins over 0.5 ns at ss, none at tt or ff (missed; worst _084842_/Y 0.692 ns); no pin over its capacitance at any corner (worst u_accumulator.u_cir5.u_macro/dout1[1] 18.64 fF at ss against 27.56) | 59 pins; 1 pin over its capacitance (dout1[9] of u_cir5, 35.2 fF) | r42 sign-off electrical |
| Antennas, DRC, LVS, router rules | clean | clean | clean | r42 sign-off antenna, drc, lvs, routing |
| Standard cells | about 37,000 (at most 74,000) | 65,619 at synthesis; 63,573 without buffers and ties; cell area 796,003 um2 after the ECO | 65,619; 795,784 um2 | r42 sign-off size, placement |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r42 sign-off |
| Approved cells | no excluded instance | 0 off the list and 0 clock-net cells off the clock list in the synthesis, placed, tree, global-route, final and ECO databases | the same | r42 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 1,054 or 1,055 flops per clk_sample chain, 837 on hclk; scan-sim and reset-sim pass, their bad variants fail | the same | r42 make check-final-floorplan, scan-sim, reset-sim |
| scan_en in shift | every SCE pin timed against its own clock | 7,381 and 837 SCE pins timed, no path of the other pairing constrained; the bad input fails | the same | r42 make scan-enable-check |
| Hold cells | under 8% of cell area | 0.96% (782 cells, 7,656 um2: 589 at the clock stage, 59 by repair_timing, 134 by the ECO) | 0.96% | r42 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 187.3 mW at tt on the workload, 44.2 mW of it clock (estimates) | 0.045%; 187.3 mW | r42 sign-off ir, power |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r42 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.50% lines, 98.86% branches; 28 of 30, 20 of 20 | the same | r42 sign-off |
| Bench runs | under 40 s together | 16.1 s (rtl_simulation_s, beside the sign-off's other groups) | 11.7 s | r42 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass on r42's ECO database (model within 0.010 ns), the bad inputs fail | both pass | r42 make views-* |
| CI on a clean clone, emptied environment and HOME | 20 minutes | 6 min 41 s on 9626f5d | 7 min 24 s on ef48785 | .ci/run |

## Closed and open

The following hold on the head and in r42 unless an item says otherwise.

- Function: the specification and the interface specification settle every
  finding of the design review (`doc/design_review.rst`, findings 1 to 51),
  each with its fix or reason and the run or check that covers it. The
  sign-off bench has twelve runs (groups of runs count as one) and passes in
  11.7 s, coverage is 99.50% of lines and 98.86% of branches, and
  28 of 30 mutants are caught. `make bench-misses` lists no run.
- A CIR read that waits at a frame end is served before the next frame can
  hold it back (finding 49, run read_at_end in the group timeout_read).
- scan_en is timed in shift mode at every SCE pin against its own flop's
  clock (finding 50, `make scan-enable-check`) and meets its 16.0 ns budget.
  Its net is a buffer tree built by location after global placement, whose
  leaves hold at most 24 pins within 150 um; a register that the clock
  stage moves to its loads joins the leaf nearest its new place.
- Every hold cell is counted by `make hold-area` (finding 51).
- Setup and hold are met in both modes at every corner after the ECO, and
  antennas, DRC, LVS and the router's rules are clean (r42).
- Capacitance: no pin is over its limit at any corner in either mode (r42).
  The ECO reads each SRAM output's load on the extraction, in both rounds,
  and buffers at the pin any output loaded over 80% of its Liberty limit.
- Flow: the block builds from a clean checkout with `make signoff`; each
  stage runs again only when the content of its inputs changes, and the
  placement repeats exactly at a fixed thread count (r40's placement, tree
  and routed databases are byte for byte those of an earlier run of the
  same changes, and r41, built from an empty folder on another machine,
  read r40's figures at the ECO's base extraction to the digit).
- Layout: the outline, pins, supplies and met5 straps of the integration
  notes; SRAM pins behind buffers; clock gates cloned at their registers;
  the hand-off views and their two read-back checks.
- CI: `.ci/run` on a clean clone with an emptied environment and HOME.

Open, with figures in `signoff/pending` and causes in the records where
they are known:

- Slew: 66 pins over 0.5 ns at ss in r42 (worst _084842_/Y 0.692 ns, the
  same pin as r40's 0.669 ns), none at tt or ff, not classified. r40 had 59
  and r41 62: the count moves with the ECO's repairs, and no step aims at it.
  r34's 71 were classified (r35): repeater links routed round an SRAM row,
  register transport and weak gates.
- Hold: +0.207 ns at ss and +0.054 ns at ff in r42, against +0.216 and
  +0.056 in r40; met, but below r40's figures, not traced.
- Port-register skew: 0.653 ns at ss on clk_sample in func mode in r42, one
  of 139 port registers over (u_accumulator.flop_s6_data[3][13]), not traced.
  Met at tt and ff, in shift mode and on hclk.
- scan_en's delay against the other clock in shift mode: the constraints
  leave that pairing out of setup, since each SCE pin is timed against its
  own flop's clock. The sign-off's constrained check wants a bound on it,
  and none can hold: the crossing bound may be at most 12 ns, while the shift
  budget alone is 16.0 ns. Its exceptions check reports the two false paths
  as matching no path, which OpenSTA applies; tried again with signoff 1.6d
  in r40 and r42, it reads the same. Both rows are open in `signoff/pending` (the
  second as 'tool:'), and `make scan-enable-check` stands in.
- Setup margin: +0.129 ns at ss after the ECO in r42, on the detector's
  rails. The pipeline change's registers have no entry in the placement's
  register plan (r37), so the margin rests on the placement's outcome and
  on the ECO's two setup repairs; the second aims at 0.15 ns on estimates.
- Release 1.0 needs one clean `make signoff` of a head that closes these.

- Mutants 11 and 28 survive. Both are read against the RTL and not proved
  to be equivalent. Mutant 11 (u_rotate_add.by_four[1] stuck at 1) sets an
  add lane only where the write lane is low, because a lane is written
  without being added only in the page's first write, and that write lies in
  the region of seed 0, whose class is +1 whenever accumulation reaches it
  (specification, section 6.2). Mutant 28 lets class_table change outside
  ACCUMULATE, which can happen only in the cycle after a TIMEOUT end with a
  decision still in flight. Every reader of the table is gated by
  ACCUMULATE, and the next frame_begin clears it before the first block of
  that frame reaches S4.
- The reset-length run has known weaknesses: RTL simulation has no crossing
  delay, so 8 clk_sample and 4 hclk cycles pass too and the RTL first fails
  at 1 hclk cycle; a stale half after a sample reset is hidden by the
  warm-up and shows in no run; a stale copy acknowledge is silent; a return
  acknowledge pulse shorter than the 12 ns crossing bound could be missed and
  no run makes one; the minimum length is a rule for the chip's reset
  controller, and no RTL guard stretches a short reset.
- The cell count (65,619 standard cells at synthesis in r42) stays above the planned
  37,000, within the limit of 74,000.
- SRAM timing, power and IR are estimates on the typical-only model.

## Use

The project needs the installed `signoff` command (sign-off is its verdict, and
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python
3 with numpy and pytest, and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants` beside the flow through global placement (legalized without design repair) with its checks and `signoff run --early` (`.ci/run` calls it) |
| `make place`, `cts`, `groute`, `route`, `final`, `eco` | Each stage of the flow under `build/flow/main`; a stage runs again when the content of its inputs changes; `eco` builds the flow to GDS where needed and repairs the routed database into the variant `eco` |
| `make signoff` | Everything to GDS and the ECO, then `signoff run`, the own checks and the views with their read-back checks on the ECO database |
| `make guide-map`, `congestion` | Detours and demand map of the global routes, congestion picture |
| `make timing picture check-floorplan check-cells` | Placed timing in both modes, layout picture, floorplan and scan check, approved-cell check |
| `make scan-sim ODB=...`, `make reset-sim` | Scan shift through all eight chains; four-state reset check (each has a `-bad` target that must fail) |
| `make bench-misses [RTL_DIR=...]` | Bench runs of known RTL misses, kept out of the sign-off bench list until a fix lands; none are listed now |
| `make bench-checks` | The workload and time-out runs with a check bound into the accumulator that fails a write-back registered with the lane clock gated (finding 37); `bench-checks-bad` must fail |
| `make check-netlists hold-area scan-enable-check check-final-floorplan picture-final` | Approved cells in every stage's netlist, the area of every hold cell, scan_en's shift-mode pairings at every SCE pin, floorplan and scan check and picture, on the ECO database (each check has a bad input that must fail) |
| `make views`, `views-place-check`, `views-timing-check` (each check with a `-bad` target), `views-figures` | Hand-off views (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode); two copies placed from the abstract; the timing model against the netlist with SPEF; clock latency and port slack by port group for the integration notes |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder.
`.ci/run` on a clean clone of 9626f5d with an emptied environment and HOME
passed in 6 min 41 s. It runs the model tests, the
bench checks, and the sign-off groups on the sources beside the flow through
global placement, which legalizes the global placement without design repair.
The scripts setup_classes.tcl, unit_centroids.tcl, detours.tcl (`make
detours`), trace_pin.tcl and trace_legalize.tcl are probes that the run records use on any database; no ECO script
or patch lies outside `make eco`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level bench and the SRAM behavioural model |
| `model/` | Reference model and case generator |
| `tests/` | Model unit tests, generated cases, check inputs |
| `constraints/` | SDC for the flow and for each mode |
| `flow/` | Flow library, per-stage Tcl of the block, hand-off views |
| `scripts/` | Approved-cell list and check, floorplan check, CI |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and records |
