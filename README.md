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

![Routed oahu_sfd after the ECO, run r38](runs/r38_routed.png)

The block is **not signed off**, and release 1.0 is not made. Its layout is
run r38 (record `runs/r38_change_set.rst`, branch r38): one `make signoff`
from a clean checkout of 0acedb9 at THREADS=12, with the CIR read fix, the
shift-mode timing of scan_en and the count of every hold cell. The
constraints' false paths of scan_en (1ddb961) and the sign-off
configuration's entries for scan_en and the SRAM read registers (branch r38)
were pulled into the checkout before its sign-off; nothing that builds the
layout changed. Setup and
hold are met in both modes at every corner, and DRC, LVS, antennas,
equivalence, the bench on the netlist and IR pass. The sign-off read
**SIGNOFF FAIL**: crossings (the reset synchronizers unlisted in shift mode,
listed since in d01e934, after which the group passes on the same database),
slack (only its stale pending row, removed), constrained and exceptions (the
pairing of scan_en against the other clock, open in `signoff/pending`) and
record (runs/signoff.csv, since written from r38's report by
`scripts/record_figures.py`) failed; clocks (one port register of
clk_sample 0.527 ns from the mean) and electrical (53 slew pins) are open.
Run again on the same database with the head's configuration, pending list
and record file, the seven groups that failed or were open read: crossings,
slack and record pass; clocks, electrical, constrained and exceptions are
open on their pending rows (SIGNOFF PARTIAL; the other 23 groups had passed
in the full run).

The head adds a buffer tree for the scan enable net (a5460c6), which took
the resize stage from 56 to 8 minutes and scan_en's shift slack on the
global-route database at ss from -0.376 ns (r38, before its ECO) to
+15.813 ns. Its layout is run r39 (record `runs/r39_layout.rst`), one `make
signoff` of 35fbf41. Its ECO ended with setup at -0.177 ns on 3 endpoints
and one antenna violation, on a leaf net of the scan enable tree
(scan_tree_1_415_net on met1, ratio 594 against 400), and its sign-off had
not finished when these results were recorded. No figure in the table below
is r39's.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r36 (record `runs/r36_release.rst`,
RTL f9325d4) is the layout before the change set.

| Target | Specification | r38 measured | r36 | Run |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 136 | 6.000; 12; 136 | r38 sign-off bench |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | +0.205 ns (estimate); +3.453 at tt, +4.095 at ff | -4.136 ns on 23 endpoints | r38 sign-off |
| Setup, shift mode, ss | WNS >= 0 | +0.567 ns, scan_en to u_delay.y_delayed[15] SCE (scan_en timed) | +8.157 ns (scan_en held at 1) | r38 sign-off |
| Hold, func, ss, tt and ff | WNS >= 0 | +0.423, +0.161, +0.071 ns; shift +0.367, +0.149, +0.071 ns | +0.291, +0.114, +0.057 ns | r38 sign-off |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6; shift 1.2) | clk_sample 0.527 ns at ss in func, 1 of 139 registers over (0.283 at tt, 0.172 at ff); shift 0.782 ns; hclk 0.190 ns | 0.690 ns, 1 register over | r38 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 121.3 ps | 120.8 ps | r38 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 53 pins over 0.5 ns at ss, none at tt or ff; no pin over its capacitance | 61 pins | r38 sign-off electrical |
| Antennas, DRC, LVS, router rules | clean | clean | clean | r38 sign-off |
| Standard cells | about 37,000 (at most 74,000) | 65,619 at synthesis; 63,573 without buffers and ties; cell area 790,423 um2 after the ECO | 67,706; 808,319 um2 | r38 sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r38 sign-off |
| Approved cells | no excluded instance | 0 off the list and 0 clock-net cells off the clock list in the synthesis, placed, tree, global-route, final and ECO databases | the same | r38 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 1,054 or 1,055 flops per clk_sample chain, 837 on hclk; scan-sim and reset-sim pass, their bad variants fail | 1,055 or 1,056 | r38 make check-final-floorplan, scan-sim, reset-sim |
| scan_en in shift | every SCE pin timed against its own clock | 7,381 and 837 SCE pins timed, no path of the other pairing constrained; the bad input fails | not timed | r38 make scan-enable-check |
| Hold cells | under 8% of cell area | 1.07% (877 cells, 8,482 um2: 603 at the clock stage, 54 by repair_timing, 220 by the ECO) | 0.11% counted (hold<N> only) | r38 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 186.8 mW at tt on the workload, 43.7 mW of it clock (estimates) | 0.045%; 189.2 mW | r38 sign-off ir, power |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r38 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.50% lines, 98.86% branches; 28 of 30, 20 of 20 | 99.51%, 98.87%, 28 of 30 | r38 sign-off |
| Bench runs | under 40 s together | 16.1 s (rtl_simulation_s, beside two flows) | 8.7 s | r38 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass on r38's ECO database, the bad inputs fail | both pass | r38 make views-* |
| CI on a clean clone, emptied environment and HOME | 20 minutes | 6 min 7 s on d598dde | 7 min 20 s | .ci/run |

## Closed and open

The following hold on the head and in r38 unless an item says otherwise.

- Function: the specification and the interface specification settle every
  finding of the design review (`doc/design_review.rst`, findings 1 to 51),
  each with its fix or reason and the run or check that covers it. The
  sign-off bench has twelve runs (groups of runs count as one) and passes in
  16.1 s, coverage is 99.50% of lines and 98.86% of branches, and
  28 of 30 mutants are caught. `make bench-misses` lists no run.
- A CIR read that waits at a frame end is served before the next frame can
  hold it back (finding 49, run read_at_end in the group timeout_read).
- scan_en is timed in shift mode at every SCE pin against its own flop's
  clock (finding 50, `make scan-enable-check`) and meets its 16.0 ns budget.
  On the head its net is a buffer tree built by location after global
  placement; in r38 it is still the chain that repair_design made.
- Every hold cell is counted by `make hold-area` (finding 51).
- Flow: the block builds from a clean checkout with `make signoff`; each
  stage runs again only when the content of its inputs changes, and the
  placement repeats exactly from a clean clone, also at another thread count
  (r39 at 12 threads and a probe at 4 wrote databases of the same digest at
  every stage from synthesis to the tree).
- Layout: the outline, pins, supplies and met5 straps of the integration
  notes; SRAM pins behind buffers; clock gates cloned at their registers;
  the hand-off views and their two read-back checks.
- CI: `.ci/run` on a clean clone with an emptied environment and HOME.

Open, with figures in `signoff/pending` and causes in the records:

- Slew: 53 pins over 0.5 ns at ss in r38 (worst _084842_/Y 0.660 ns), none
  at tt or ff, not classified. r34's 71 were (r35): repeater links routed
  round an SRAM row, register transport and weak gates. No pin is over its
  capacitance.
- Port-register skew: 0.527 ns at ss on clk_sample in func mode in r38, one
  of 139 port registers over (u_accumulator.flop_s6_data[3][0]), not traced.
  Met at tt and ff, in shift mode and on hclk.
- scan_en's delay against the other clock in shift mode: the constraints
  leave that pairing out of setup, since each SCE pin is timed against its
  own flop's clock. The sign-off's constrained check wants a bound on it,
  and none can hold: the crossing bound may be at most 12 ns, while the shift
  budget alone is 16.0 ns. Its exceptions check reports the two false paths
  as matching no path, which OpenSTA applies. Both rows are open in
  `signoff/pending` (the second as 'tool:'), and `make scan-enable-check`
  stands in.
- Setup margin: r36, on nearly the same RTL, missed by 4.136 ns with the
  detector's pair sums spread across the die, while r38 and r39 came out
  within 0.1 ns at the global route. The pipeline change's registers still
  have no entry in the placement's register plan (r37), so the margin rests
  on the placement's outcome.
- The head's own layout, r39, misses setup after its ECO (-0.177 ns on 3
  endpoints) and leaves one antenna violation on a scan enable tree leaf
  net, which the ECO's six antenna rounds did not clear.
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
- The cell count (65,619 standard cells at synthesis in r38) stays above the planned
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
`.ci/run` on a clean clone of d598dde with an emptied environment and HOME
passed in 6 min 7 s, beside a sign-off run (6 min 39 s on 0acedb9, beside two
placements). It runs the model tests, the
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
