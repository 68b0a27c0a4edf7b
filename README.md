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

![Routed oahu_sfd after the ECO, run r21](runs/r21_routed.png)

The block is **not signed off**, and release 1.0 is not made. The latest
sign-off of a whole routed database is run r21 (record
`runs/r20_register_plan.rst`): the RTL at the head (55a8c13, a comment
change after the frozen 68c25bb), placed from a plan of r15's register
places by wirelength (flow 4df8d44), routed, and repaired by `make eco`.
`signoff run --record`, both modes, three corners: **SIGNOFF FAIL**, 26
groups pass; slack, clocks and electrical are open (rows in
`signoff/pending`), and record failed only because the run carried a
pending row for it under which nothing failed; that row is not kept. Every
own check passes on the same database, and each bad variant fails. The
figures below are r21's unless a row says otherwise; r16 is the layout of
the earlier RTL, for comparison.

Since r21 the flow balances the clock tree at its leaves (d596472, 1340d5f;
record `runs/r22_leaf_balance.rst`). On r21 the registers' clock spread over
1.5 ns at ss, which cost the detector's worst paths about 1.5 ns. Run r22,
from r21's placed database, read +0.004 ns after the tree's repair (r21:
-0.589) and -0.819 ns after the global route's repair (r21: -1.013). Its pads
were clock delay cells off the approved clock list; run r24 repeats it with
clkbuf_2 pads: -0.003 ns after the tree's repair, and -0.848 ns on 196
endpoints (endpoint TNS -71.5 ns) after the global route's repair, against
r21's 288 endpoints and -115.6 ns. Run r25 also moves y_positions, a
transport register group 2 mm from its loads, to the detector and relinks it
in its scan chains: 158 endpoints and -50.6 ns, but -0.999 ns at worst in
frame control. No layout with the balanced tree is routed yet.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r21 ran its ECO and sign-off in a
clone of 4df8d44; r16 (RTL 4111e9a, ECO of a5c28c6) is the previous
sign-off.

| Target | Specification | r21 measured | r16 | Run, commit |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 133 | the same | bench workload, r21 sign-off |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | -1.590 ns, 272 of 16,893 endpoints, TNS -104.2 ns (estimate); +3.550 at tt, +4.125 at ff | -1.281 ns, 147 endpoints | r21 sign-off |
| Setup, shift mode | WNS >= 0 | +8.322 ns at ss | +6.443 ns | r21 sign-off |
| Hold at ss, tt and ff | WNS >= 0 | +0.242, +0.095, +0.049 ns | +0.237, +0.078, +0.046 ns | r21 sign-off |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6) | 0.419 ns | 0.903 ns at ss | r21 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 153.0 ps on one pin, a register on a trunk net | 111.8 ps | r21 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 291 pins over 0.5 ns at ss, none at tt or ff; one SRAM read-data pin over its capacitance at every corner (31.48 fF at ss against 27.56) | 362 at ss, 103 at tt, 70 at ff; 11 pins over | r21 sign-off electrical |
| Antennas | clean | clean | clean | r21 sign-off antenna |
| Standard cells | about 37,000 (at most 74,000) | 66,699 at synthesis; cell area 788,354 um2 after the ECO | 64,961; 768,531 um2 | r21 sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r21 sign-off |
| Approved cells | no excluded instance | 0 off the list and 0 clock-net cells off the clock list in the global-route, final and ECO databases | the same | r21 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 1,003 or 1,004 flops per clk_sample chain, 837 on hclk; scan-sim and reset-sim pass, their bad variants fail | the same | r21 make check-final-floorplan, scan-sim, reset-sim |
| Hold buffers | under 8% of cell area | 0.87% (727 buffers, 6,824 um2) | 0.43% | r21 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 181.4 mW at tt on the workload (estimates) | 0.045%; 175.8 mW | r21 sign-off ir, power |
| DRC, LVS, router rules | clean | clean | clean | r21 sign-off |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r21 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.50% lines, 98.84% branches; 28 of 30, 20 of 20 | 99.49%, 98.66%; 27 of 30 | r21 sign-off |
| Bench runs | under 40 s together | 9.1 s (rtl_simulation_s, beside the ECO's other work) | 3.1 s | r21 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass on r21's ECO database, the bad inputs fail | both pass | r21 make views-* |
| CI on a clean clone, empty HOME | 20 minutes | 5 min 54 s on fdf82b4 | 9 min 35 s on a83ff55 | .ci/run |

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

Closed since r21: r21's ECO ran to its end and r21 has a full
sign-off run (above), with port-register skew met (848c0ec) and
hold met at every corner, the nine write-back pins that its first round
left included. The cause of most of the detector's misses is shown: the
clock tree (next list). The leaf balance and the graft-source twins are in
the flow.

Open, with figures in `signoff/pending` and causes in the records:

- Setup at ss: -1.590 ns on 272 endpoints in r21 (first-path magnitudes,
  the detector's block sum, peak and rails, the write-back sum). Met at tt
  and ff. Two causes are shown (record `runs/r22_leaf_balance.rst`):
  - the registers' clock spread over 1.5 ns at ss (graft chains loading
    one half of the tree, gated registers a gate delay behind), which the
    leaf balance takes out at the tree stage (r24, clkbuf_2 pads: -0.848 ns
    on 196 endpoints after the global route's repair, against -1.013 on
    288); no balanced tree is routed yet, and the clock power of its 2,910
    pads is not measured;
  - crossings of the die that the tree stage's repair does not see with
    placement parasitics (-0.113 ns there, -0.82 ns on the global routes):
    y_positions, placed beside its sources 2 mm from the detector's rail
    logic, and the first-path row select, whose tree runs 0.9 mm west to the
    tap multiplexer and whose taps run back east. Moving every such
    transport register to its loads before the tree (run r23) gave 134
    global-route overflows and 15% more wire; moving y_positions alone,
    relinked in its scan chains (run r25, on in the flow), took the failing
    endpoints at global route from 196 to 158, while the worst went from
    -0.848 to -0.999 ns in frame control (block_a to added_count), whose
    repeater tree detours round the south SRAM row to a register 2 mm from
    the logic that feeds it.
- Slew and capacitance after r21's ECO: 291 pins over 0.5 ns at ss (from
  1,247 before the ECO), not yet classified; one SRAM read-data pin
  (u_dly1 dout1[28]) over its capacitance although its register stands 20 um
  away.
- Clock slew 153.0 ps at tt on one register that the builder hung on a
  trunk net.
- Release 1.0: one `make signoff` from a clean checkout takes longer than a
  working day (r21: about 7.5 h from synthesis to the sign-off, of it
  81 min in the placement's resize stage and 3 h 13 min in the ECO).
- Design review finding 37 (the 218 write-back registers on the ungated
  clock, a matter of power, not of function) is open: moving them to the
  lane clock is an RTL change that needs a new layout.
- The reset-length run has known weaknesses: RTL simulation has no crossing
  delay, so 8 clk_sample and 4 hclk cycles pass too and the RTL first fails
  at 1 hclk cycle (one more synchronizer flop on the CIR request fails only
  at 2); a stale half after a sample reset is hidden by the warm-up and
  shows in no run; a stale copy acknowledge is silent; a return acknowledge
  pulse shorter than the 12 ns crossing bound could be missed and no run
  makes one; the minimum length is a rule for the chip's reset controller,
  and no RTL guard stretches a short reset.
- Mutants 11 and 27 survive, 28 of 30 caught (the sign-off groups design,
  bench, coverage and mutants on 676df6f, bench 7.9 s). Both are read against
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
- The cell count (66,699 at synthesis in r21) stays above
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
| `make bench-misses [RTL_DIR=...]` | Bench runs of known RTL misses, kept out of the sign-off bench list until a fix lands. None are listed now, since hclk_reset_copy and sample_reset_return pass and run in the list in the reset_crossing group |
| `make check-netlists hold-area check-final-floorplan picture-final` | Approved cells in every stage's netlist, hold-buffer area, floorplan and scan check and picture, on the ECO database |
| `make views`, `views-place-check`, `views-timing-check` (each check with a `-bad` target), `views-figures` | Hand-off views (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode); two copies placed from the abstract; the timing model against the netlist with SPEF; clock latency and port slack by port group for the integration notes |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder.
`.ci/run` on a clean clone of commit fdf82b4 with an empty HOME passed in 5 min
54 s (10 min 13 s on ee75dd6 beside the global routes of runs r23 and r24):
the sign-off groups on the sources ran beside the flow through global
placement, which legalizes the global placement without design repair.
Only records have changed since fdf82b4.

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
