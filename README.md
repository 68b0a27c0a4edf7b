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

![Routed oahu_sfd after the ECO, run r40](runs/r40_routed.png)

The block is **not signed off**, and release 1.0 is not made. Its layout is
run r40 (record `runs/r40_closure.rst`): one `make signoff` of 368379d at
THREADS=12, over the synthesis and floorplan of the same inputs and a
placement built by `make place` on the same placement inputs. The sign-off
read **SIGNOFF OPEN**: 26 groups pass, among them antenna, slack, record,
DRC, LVS, equivalence, the bench on the netlist and IR, and four are open on
their rows in `signoff/pending`: clocks (one port register of clk_sample
0.669 ns from the mean at ss), electrical (59 slew pins at ss and one SRAM
output over its capacitance), constrained and exceptions (the pairing of
scan_en against the other clock in shift mode). The own checks, the views
and their read-back checks of `make signoff` pass, and their bad inputs
fail.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r38 (record `runs/r38_change_set.rst`,
RTL 0acedb9, the RTL at the head) is the layout before the scan enable tree.

| Target | Specification | r40 measured | r38 | Run |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 136 | 6.000; 12; 136 | r40 sign-off bench |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | +0.075 ns (estimate), u_detector.y_s8[17] to rail_i_s9[1][15]; +3.566 at tt, +4.154 at ff | +0.205 ns; +3.453, +4.095 | r40 sign-off slack |
| Setup, shift mode, ss | WNS >= 0 | +8.231 ns, u_bridge.return_record to u_regs.result_floor[15]; scan_en, timed at every SCE pin, has more | +0.567 ns, scan_en to an SCE pin | r40 sign-off slack |
| Hold, func, ss, tt and ff | WNS >= 0 | +0.216, +0.084, +0.056 ns; the same in shift | +0.423, +0.161, +0.071 ns | r40 sign-off slack |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6; shift 1.2) | clk_sample 0.669 ns at ss in func, 1 of 139 registers over (missed; 0.371 at tt, 0.232 at ff); shift 0.787 ns; hclk 0.185 ns | 0.527 ns, 1 register over | r40 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 116.0 ps | 121.3 ps | r40 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 59 pins over 0.5 ns at ss, none at tt or ff (missed); 1 pin over its capacitance at every corner, u_accumulator.u_cir5.u_macro/dout1[9] 35.2 fF at ss against 27.56 (missed) | 53 pins; none over its capacitance | r40 sign-off electrical |
| Antennas, DRC, LVS, router rules | clean | clean | clean | r40 sign-off antenna, drc, lvs, routing |
| Standard cells | about 37,000 (at most 74,000) | 65,619 at synthesis; 63,573 without buffers and ties; cell area 795,784 um2 after the ECO | 65,619; 790,423 um2 | r40 sign-off size, placement |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r40 sign-off |
| Approved cells | no excluded instance | 0 off the list and 0 clock-net cells off the clock list in the synthesis, placed, tree, global-route, final and ECO databases | the same | r40 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 1,054 or 1,055 flops per clk_sample chain, 837 on hclk; scan-sim and reset-sim pass, their bad variants fail | the same | r40 make check-final-floorplan, scan-sim, reset-sim |
| scan_en in shift | every SCE pin timed against its own clock | 7,381 and 837 SCE pins timed, no path of the other pairing constrained; the bad input fails | the same | r40 make scan-enable-check |
| Hold cells | under 8% of cell area | 0.96% (781 cells, 7,647 um2: 589 at the clock stage, 59 by repair_timing, 133 by the ECO) | 1.07% | r40 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.817 mV); 187.3 mW at tt on the workload, 44.2 mW of it clock (estimates) | 0.045%; 186.8 mW | r40 sign-off ir, power |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r40 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.50% lines, 98.86% branches; 28 of 30, 20 of 20 | the same | r40 sign-off |
| Bench runs | under 40 s together | 11.7 s (rtl_simulation_s, beside the sign-off's other groups) | 16.1 s | r40 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass on r40's ECO database (model within 0.010 ns), the bad inputs fail | both pass | r40 make views-* |
| CI on a clean clone, emptied environment and HOME | 20 minutes | 7 min 24 s on ef48785 | 6 min 7 s on d598dde | .ci/run |

## Closed and open

The following hold on the head and in r40 unless an item says otherwise.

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
  antennas, DRC, LVS and the router's rules are clean (r40).
- Flow: the block builds from a clean checkout with `make signoff`; each
  stage runs again only when the content of its inputs changes, and the
  placement repeats exactly at a fixed thread count (r40's placement, tree
  and routed databases are byte for byte those of an earlier run of the
  same changes).
- Layout: the outline, pins, supplies and met5 straps of the integration
  notes; SRAM pins behind buffers; clock gates cloned at their registers;
  the hand-off views and their two read-back checks.
- CI: `.ci/run` on a clean clone with an emptied environment and HOME.

Open, with figures in `signoff/pending` and causes in the records where
they are known:

- Slew: 59 pins over 0.5 ns at ss in r40 (worst _084842_/Y 0.669 ns), none
  at tt or ff, not classified. r34's 71 were (r35): repeater links routed
  round an SRAM row, register transport and weak gates.
- Capacitance: one SRAM output, u_accumulator.u_cir5.u_macro/dout1[9], drives
  35.2 fF at ss against its Liberty limit of 27.56 fF (33.88 at tt, 30.12 at
  ff) in r40, not traced.
- Port-register skew: 0.669 ns at ss on clk_sample in func mode in r40, one
  of 139 port registers over (u_accumulator.flop_s6_data[3][13]), not traced.
  Met at tt and ff, in shift mode and on hclk.
- scan_en's delay against the other clock in shift mode: the constraints
  leave that pairing out of setup, since each SCE pin is timed against its
  own flop's clock. The sign-off's constrained check wants a bound on it,
  and none can hold: the crossing bound may be at most 12 ns, while the shift
  budget alone is 16.0 ns. Its exceptions check reports the two false paths
  as matching no path, which OpenSTA applies; tried again with signoff 1.6d
  in r40, it reads the same. Both rows are open in `signoff/pending` (the
  second as 'tool:'), and `make scan-enable-check` stands in.
- Setup margin: +0.075 ns at ss after the ECO in r40, on the detector's
  rails. The pipeline change's registers have no entry in the placement's
  register plan (r37), so the margin rests on the placement's outcome and
  on the ECO's two setup repairs.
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
- The cell count (65,619 standard cells at synthesis in r40) stays above the planned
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
`.ci/run` on a clean clone of ef48785 with an emptied environment and HOME
passed in 7 min 24 s, beside a partial sign-off run. It runs the model tests, the
bench checks, and the sign-off groups on the sources beside the flow through
global placement, which legalizes the global placement without design repair.
The scripts setup_classes.tcl, unit_centroids.tcl and detours.tcl (`make
detours`) are probes that the run records use on any database; no ECO script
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
