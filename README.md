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

![Routed oahu_sfd after the ECO, run r36](runs/r36_routed.png)

The block is **not signed off**, and release 1.0 is not made. Its run, r36
(record `runs/r36_release.rst`), was one `make signoff` from a clean checkout
of f9325d4, the pipeline change below with its fixes. It reached the ECO in
2 h 24 min, and the ECO then stopped twice in its first antenna round on
DRT-0352, congested guides from antenna repair's own global route. The fix
(c4b4e3b, on the branch release-1.0 and on main) was taken through the same
build folder, so the run is not one clean `make signoff`. Its sign-off, both
modes and three corners on the ECO database, reads **SIGNOFF FAIL**: 26
groups pass; slack, clocks and electrical are open on their rows in
`signoff/pending`; the record check fails because `runs/signoff.csv` still
held r34's figures. A third run, `signoff run --record`, wrote r36's
figures to that file and reads **SIGNOFF OPEN** (26 groups pass; slack,
clocks and electrical open). Setup misses by 4.136 ns on 23 endpoints, every one a
detector pair sum that the placement spread across the die (trial r37,
`runs/r37_detector_gather.rst`); r34, on the RTL before the pipeline change,
missed by 0.547 ns on 64. `signoff run --release` on the same database reads
**SIGNOFF FAIL** (slack, clocks, electrical and record failed, 26 groups
passed). The figures below are r36's unless a row says
otherwise, and r34 is the previous sign-off (record
`runs/r34_eco_setup.rst`: RTL 55a8c13, placement from r21's plan, routed as
r30 and repaired by `make eco` of b922875).

The RTL changed after r25 to remove the die crossings that its setup classes
showed (commits d7112a1 to cf8cc69 and 0c04707, reviewed as findings 39 to 48 of
`doc/design_review.rst`). The detector registers the CIR taps and live lanes
at its input and spreads its sums, peaks and class decision over the stages
that follow (S8 to S12); stage S2, which held no logic, is gone, so the strobe
latency stays 11 cycles from the pins. The first-path search registers its
row data on arrival, and the row-84 select is a register in each lane. Frame
control keeps its region offset as a register, the write-back sum masks its
addend a cycle early, and the write-back data registers take the lane clock
(finding 37). On the bench the SFD latency stays 12 cycles and the record
comes 136 cycles after the strobe (133 before). Its first layout, run r33
(record `runs/r33_pipeline.rst`, RTL cf8cc69), reached the global route with
-0.367 ns on 38 endpoints after the repair (r30: -0.764 ns on 138) and no
overflow. Every class of r30 is gone; what remains is a configuration bit
driving the detector's Dref scaling from across the die, single live-lane
bits into the rail multipliers, and frame control's region offset select.
r33 was not routed, so no figure in the table below comes from the new RTL
except where a row names it. After r33, CLASS_THR got a copy in the detector
and frame control's state decode left the region offset's cycle (38959fb,
854db06); the live-lane bits into the rail multipliers are left, since the
one cure tried (split multipliers with their own operand copies) added about
3,400 cells in a synthesis of the detector alone.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r36 is the release run of f9325d4 with
the ECO of c4b4e3b; r34 is the previous sign-off, on the RTL before the
pipeline change.

| Target | Specification | r36 measured | r34 | Run, commit |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 136 | 6.000; 12; 133 | r36 sign-off bench |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | -4.136 ns, 23 of 17,689 endpoints, TNS -42.6 ns, all detector pair sums (estimate); +3.298 at tt, +4.112 at ff | -0.547 ns, 64 endpoints, TNS -13.8 ns | r36 sign-off |
| Setup, shift mode | WNS >= 0 | +8.157 ns at ss | +8.318 ns | r36 sign-off |
| Hold at ss, tt and ff | WNS >= 0 | +0.291, +0.114, +0.057 ns | +0.244, +0.102, +0.053 ns | r36 sign-off |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6) | clk_sample 0.690 ns at ss, 1 of 140 registers over (0.365 at tt, 0.231 at ff); hclk 0.145 ns | 0.541 ns, 3 registers over | r36 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 120.8 ps | 134.5 ps | r36 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 61 pins over 0.5 ns at ss, none at tt or ff; no pin over its capacitance | 71 pins; two SRAM read-data pins over their capacitance | r36 sign-off electrical |
| Antennas | clean | clean | clean | r36 sign-off antenna |
| Standard cells | about 37,000 (at most 74,000) | 67,715 at synthesis; 65,573 at sign-off without buffers and ties; cell area 808,319 um2 after the ECO | 66,699; 813,320 um2 | r36 synthesis, sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r36 sign-off |
| Approved cells | no excluded instance | 0 off the list and 0 clock-net cells off the clock list in the synthesis, placed, tree, global-route, final and ECO databases | the same | r36 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 1,055 or 1,056 flops per clk_sample chain, 837 on hclk; scan-sim and reset-sim pass, their bad variants fail | 1,003 or 1,004 | r36 make check-final-floorplan, scan-sim, reset-sim |
| Hold buffers | under 8% of cell area | 0.11% (88 buffers, 858 um2) | 0.15% | r36 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 189.2 mW at tt on the workload, 44.8 mW of it clock (estimates) | 0.045%; 191.9 mW, 43.3 mW clock | r36 sign-off ir, power |
| DRC, LVS, router rules | clean | clean | clean | r36 sign-off |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r36 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.51% lines, 98.87% branches; 28 of 30, 20 of 20 | 99.50%, 98.84%, 28 of 30 | r36 sign-off |
| Bench runs | under 40 s together | 8.7 s (rtl_simulation_s) | 7.5 s | r36 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass on r36's ECO database (model within 0.008 ns of the layout), the bad inputs fail | both pass | r36 make views-* |
| CI on a clean clone, emptied environment and HOME | 20 minutes | 7 min 20 s on 18a6852 | 6 min 42 s on 63670bc | .ci/run |

The sign-off bench of r36 is f9325d4's. The head's bench adds the cases of
findings 40 to 46 and the run timeout_edge, and the head's RTL has the
time-out fix 1191395, which no layout has yet.

## Closed and open

Closed before r13: the outline locked as a goal; the registered sample reset
and the CIR_VALID fix (design review, finding 24) with the specification, a new
bench run of the reset latency and a review of the change (findings 26 to 36);
the bench under its time (2.5 s) with every earlier frame played; cloned clock
gates at their registers and each SRAM clock pin on its own buffer; SRAM pins
behind buffers, with no SRAM pin over its capacitance; CI in under 6 minutes;
the hand-off views per corner with two read-back checks; integration notes
(`doc/integration.rst`); the classification of r12's misses and area
(`runs/r12_classes.rst`).

Closed since r13 (records r14 and r15): timing-driven placement (setup at
global route before repair from -2.708 ns on 483 endpoints to -1.507 ns on
321); the tree's far leaves grafted onto latency-matched chains; clock slew
(119.5 ps) within its limit; hold met at every corner; the delay-buffer
SRAMs clear of the met5 straps, so the two-copy placement check passes; soft
blockages between the delay buffers (global route overflow from 914 to 0);
placement that repeats exactly from a clean clone; global-route timing repair
held to 200 iterations.

Closed since r15 (record r16): the ECO finishes, with a second round on the
extraction of its routed result; antennas clean after the ECO; the SRAM read
registers on gate clones of their own and 1.5 ns ahead (setup at ss from
-1.490 ns on 205 endpoints to -1.281 ns on 147); design review findings 28
and 29 fixed in the RTL, their runs in the sign-off bench list, which groups
the four reset-crossing runs into one; a long-preamble run that catches
mutant 26 (12 runs, 7.9 s); the write-back register (68c25bb) with a review
of the change (findings 37 and 38).

Closed since r19: design review finding 27. The minimum reset lengths are 9
clk_sample and 5 hclk cycles, derived in section 11 of the specification from
the round trips of the handshakes that each reset clears, and the run
reset_length holds each reset at that length in every cycle of a copy, a
status return and a CIR read at 8 hclk phases (a member of the
reset_crossing group, so the bench list keeps 12 runs). Finding 38 (a stale
comment on the tap flip-flops in sfd_accumulator) is closed by a comment
change. The stage stamps hash a stage's settings without the comments, and
the repair settings that every stage from the floorplan to the global route
reads (HOLD_SLACK_MARGIN, SKIP_BUFFER_REMOVAL) and the run settings are in
each of those stamps; a comment added to the placement section leaves the
place stamp as it was, and a changed SKIP_BUFFER_REMOVAL changes it.

Closed since r21: r21's ECO ran to its end and r21 has a full sign-off
run, with port-register skew (848c0ec) and hold met. The leaf balance and
the graft-source twins are in the flow, and r25 is its first routed and
signed-off layout: the clock slew miss is gone (122.6 ps at tt), and the
clock power at tt rose from 33.1 mW (r21) to 43.1 mW with the balanced
tree and its 2,649 clkbuf_2 pads. r21's 291 slew pins are classified (81 nets behind a weak driver
with an ECO buf_8 on the net, 20 output port nets that the ECO left out)
and the ECO's slow-net step fixed at that cause (8d487e1): r25 ends with 121
pins, none behind a weak driver and none on a port net, and its ECO took
1 h 44 min against r21's 3 h 13 min. The cause of r21's SRAM pin over its
capacitance is shown (its routed net detoured 82 um along the macro's
edge). Record `runs/r25_routed.rst`.

Closed since r25 on the sources: design review finding 37 (the write-back
data registers on the lane clock, checked by `make bench-checks` in CI); the
RTL change set above with its review (findings 39 to 48), the run decisions
(finding 43), finding 45 (staged configuration applied at the edge that
decides a start mixed the old code into the new frame's first block; the
correlator's chip decode now takes the code applied at that edge, and the run
staged_config, which failed before the fix, passes), the time-out run aimed
again at its boundary after S2 left,
and the tree stage's transport step made to repeat (it took its repeaters in
an order that changed from run to run). Design review findings 40, 41, 42,
44 and 46 have cases in the sign-off runs (class_edges, window_gaps,
seed_adjacent, final_gaps and timeout_edge), and section 6.7 states the
time-out edge as a formula; two gaps between the completing sample and C_f
give a strobe 15 cycles after it, as section 3.4 states. `make bench-misses`
lists no run.

Open, with figures in `signoff/pending` and causes in the records:

- Setup at ss: -4.136 ns on 23 endpoints in r36, met at tt and ff, every
  endpoint a detector pair sum. The placement put lane pair 0's products and
  adder up to 2.1 mm from the pair-sum register (31 repeaters), since the
  registers of the pipeline change have no entry in the placement's register
  plan (r15's). The same RTL change laid out as r33 read -0.367 ns at the
  global route, so the outcome swings with small netlist changes. r37
  gathered the detector's new registers at one point, which took the tree
  stage from -2.949 to -1.014 ns but left 5,666 global-route overflows. The
  next step is a plan per lane pair. r34, on the RTL before the pipeline
  change, missed by 0.547 ns on 64 endpoints after the ECO's setup repair.
- Slew: 61 pins over 0.5 ns at ss in r36, not classified. r34's 71 were
  (r35): repeater links routed round an SRAM row, register transport and
  weak gates. The ECO's slow-net step now puts a buffer whose pin midpoint
  lies on a macro on the routed wire beside it (f1a97c6), not yet run. A
  reroute of the detoured nets gave the same routes. No pin is over its
  capacitance in r36; r34's two SRAM read pins came from router detours.
- Port-register skew: 0.690 ns at ss on clk_sample in r36, 1 of 140 port
  registers over (u_accumulator.flop_s6_data[4][20]), not traced (r34:
  0.541 ns on write_address_s7[0][17], which r25 traced to a graft chain
  that the ECO's clock step lengthened). Met at tt and ff.
- Release 1.0: run r36 (above) is the attempt. Its ECO stopped twice on
  DRT-0352 before c4b4e3b, so it does not meet the release's definition of one
  `make signoff` from a clean checkout.
- The RTL of release 1.0 and of every layout so far ends a frame with
  TIMEOUT one cycle early: a strobe in cycle start + 16 * max(FRAME_LIMIT, 1),
  which section 6.7 counts in time, gets TIMEOUT without a record. The run
  timeout_edge (design review finding 46) found it, and 1191395 fixes the
  counter's load on main. The fix is a constant of frame control, so
  its layout is not expected to move, but no layout has been built from it.
- The reset-length run has known weaknesses: RTL simulation has no crossing
  delay, so 8 clk_sample and 4 hclk cycles pass too and the RTL first fails
  at 1 hclk cycle (one more synchronizer flop on the CIR request fails only
  at 2); a stale half after a sample reset is hidden by the warm-up and
  shows in no run; a stale copy acknowledge is silent; a return acknowledge
  pulse shorter than the 12 ns crossing bound could be missed and no run
  makes one; the minimum length is a rule for the chip's reset controller,
  and no RTL guard stretches a short reset.
- Mutants 11 and 27 survive, 28 of 30 caught (the sign-off groups design,
  bench, coverage and mutants on 676df6f, bench 7.9 s). On the new RTL
  (9f0b09a) the same two survive, numbered 11 and 28. Both are read against
  the RTL and not proved to be equivalent. Mutant 11 (u_rotate_add.by_four[1]
  stuck at 1) sets an add lane only where the write lane is low, because a
  lane is written without being added only in the page's first write, and
  that write lies in the region of seed 0, whose class is +1 whenever
  accumulation reaches it (specification, section 6.2). Mutant 27 lets
  class_table change outside ACCUMULATE, which can happen only in the cycle
  after a TIMEOUT end with a decision still in flight. Every reader of the
  table is gated by ACCUMULATE, and the next frame_begin clears it before the
  first block of that frame reaches S4. Mutant 26 is caught by
  +test=long_preamble, whose peaks lie past frame sample 2^19.
- The cell count (67,715 at synthesis in r36) stays above
  the planned 37,000, within the limit of 74,000; SRAM timing, power and IR
  are estimates on the typical-only model.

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
| `make check-netlists hold-area check-final-floorplan picture-final` | Approved cells in every stage's netlist, hold-buffer area, floorplan and scan check and picture, on the ECO database |
| `make views`, `views-place-check`, `views-timing-check` (each check with a `-bad` target), `views-figures` | Hand-off views (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode); two copies placed from the abstract; the timing model against the netlist with SPEF; clock latency and port slack by port group for the integration notes |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder.
`.ci/run` on a clean clone of commit 63670bc with an empty HOME passed in
6 min 42 s, beside an ECO and a release build; on 554e66a, with a placement
as well (load about 20 on 15 cores), it took 10 min 2 s. It runs the model tests, the bench
checks, and the sign-off groups on the sources beside the flow through global
placement, which legalizes the global placement without design repair. On
e095512, with less load, it took 6 min 22 s.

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
