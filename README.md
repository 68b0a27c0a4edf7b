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

![Routed oahu_sfd after the ECO, run r16](runs/r16_routed.png)

The block is **not signed off**, and release 1.0 is not made. The latest
sign-off of a whole routed database is run r16 (record
`runs/r16_read_lead.rst`): r15's placement (RTL 4111e9a after freeze, flow
2c7d25d) with the SRAM read registers on gate clones of their own and 1.5 ns
ahead (07119a9), routed, and repaired by the ECO of a5c28c6. `signoff run`,
both modes, three corners: **SIGNOFF FAIL**, 26 groups pass; slack and
electrical are open, clocks fails on the port-register skew of two
scan-chain ends, and antenna fails only because its pending row has nothing
left to cover. The figures below are r16's unless a row says otherwise.

The RTL has changed since, each time for a failing check: the configuration
copy bundle sits in registers of its own (design review finding 28),
CIR_VALID reads 0 beside SAMPLE_IN_RESET (finding 29), and the accumulator's
write-back data is registered before the banks (68c25bb), since 97 of the
153 failing endpoints of r16's routed database lay on the banks'
read-add-write loop.
Every sign-off bench run passes on it. Run r19 (record `runs/r19_rebuild.rst`)
rebuilt the block from this RTL, but its timing-driven placement moved the
correlator into the hub, its global route ended with 136 overflows, and
setup there read -3.540 ns before repair (r16: -1.605 ns). Run r21 (record
`runs/r20_register_plan.rst`, flow 4df8d44) starts the placement from a plan
of r15's register places and spreads it by wirelength: no overflow, and
-1.802 ns before the global route's repair, -1.013 ns after (r15: -1.507 and
-0.987). Routed with no violation, it read -1.598 ns on 210 endpoints at
ss before the ECO (r15: -1.490 ns on 205), in the first-path magnitudes and
the detector's block sums and rails. Its ECO was in the antenna rounds of
its second round when this session's time for runs ended, so r21 has no
ECO database and no sign-off run yet: no signed-off layout matches the RTL
at the head, and the figures below stay r16's.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r16 ran its ECO from a5c28c6 in a
clone of 07119a9; r15 is the routed database before the ECO, for comparison.

| Target | Specification | r16 measured | r15 | Run, commit |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 133 | the same | bench workload, r16 sign-off |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | -1.281 ns, 147 of 15,832 endpoints, TNS -41.8 ns (estimate); +3.898 at tt, +4.398 at ff | -1.490 ns, 205 endpoints | r16 sign-off |
| Setup, shift mode | WNS >= 0 | +6.443 ns at ss | +6.410 ns | r16 sign-off |
| Hold at ss, tt and ff | WNS >= 0 | +0.237, +0.078, +0.046 ns | +0.298, +0.160, +0.081 ns | r16 sign-off |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6) | clk_sample 0.903 ns at ss and 0.514 ns at tt, two scan-chain ends among the read registers | 0.473 ns | r16 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 111.8 ps | 119.5 ps | r16 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 362 pins over 0.5 ns at ss, 103 at tt, 70 at ff; 11 pins over their capacitance at ss, 9 of them ECO delay cells | 1,652 at ss; one SRAM pin over | r16 sign-off electrical |
| Antennas | clean | clean | 1 net | r16 sign-off antenna |
| Standard cells | about 37,000 (at most 74,000) | 64,961 at synthesis; cell area 768,531 um2 after the ECO | 64,961; 760,449 um2 | r16 sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r16 sign-off |
| Approved cells | no excluded instance | 0 off the list in every stage's netlist and the ECO database | the same | r16 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 970 or 971 flops per clk_sample chain, no chain on a synchronizer's first stage; scan-sim and reset-sim pass, their bad variants fail | the same | r16 make check-final-floorplan, scan-sim, reset-sim |
| Hold buffers | under 8% of cell area | 0.43% (349 buffers, 3,339 um2) | 0.43% | r16 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 175.8 mW at tt on the workload (estimates) | 0.045%; 173.9 mW | r16 sign-off ir, power |
| DRC, LVS, router rules | clean | clean | clean | r16 sign-off |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r16 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.49% lines, 98.66% branches; 27 of 30, 20 of 20 | the same | r16 sign-off |
| Bench runs | under 40 s together | 3.1 s (rtl_simulation_s, the 12 runs of 07119a9) | 3.5 s | r16 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass (148 met5 straps on the chip's tracks in each copy; model within 0.020 ns at ss and ff), the bad inputs fail | both pass | r16 make views-*, on the ECO database |
| CI on a clean clone, empty HOME | 20 minutes | 6 min 27 s (9 min 35 s on a83ff55, beside r21's ECO) | 7 min 36 s | .ci/run on 254987f and a83ff55 |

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

Open, with figures in `signoff/pending` and causes in the records:

- Setup at ss: -1.281 ns on 147 endpoints in r16, 97 of them on the banks'
  read-add-write loop, which 68c25bb takes out of one cycle; the rest in the
  correlator trees, the first-path magnitudes and the detector (up to
  -0.555 ns). Met at tt and ff. No layout of the new RTL is signed off.
- Slew and capacitance after r16's ECO: 362 pins over 0.5 ns at ss, 103 at
  tt, 70 at ff, and 11 pins over their capacitance. The delay cells of the
  ECO's hold step stood at SRAM origins and one buffer a net left long nets
  slow; 6418df3 and f48df66 fix both for the next run.
- Port-register skew 0.903 ns at ss: two bank read registers end scan
  chains and were clocked ahead; 848c0ec keeps such registers on the median
  clock for the next run.
- The hand-off views and the own checks are of r16's ECO database, whose RTL
  (4111e9a) is not the RTL at the head.
- The layout of the RTL at the head: r19's timing-driven placement moved the
  correlator into the hub (136 global route overflows, -3.540 ns before
  repair). r21 places from r15's register plan without timing-driven mode
  (flow 4df8d44, which f5edde4 repeats with PLACE_SEED_HOLD 0; held
  registers, run r21h, made the repair slower); its resize stage takes 81
  minutes where r15's took 43 s.
- r21's routed misses and what they point to (record
  `runs/r20_register_plan.rst`): setup -1.598 ns before the ECO in the
  first-path magnitudes (35 endpoints), the detector's block sum and peak
  (29) and rails (91), and the write-back sum (14), classified by
  `scripts/setup_classes.tcl`; the cause, a placement by wirelength without
  the timing-driven mode, is reasoned and not yet shown by a run. The ECO's
  hold repair left 9 write-back registers (tap_sum_s8) without room for a
  delay cell in its first round, since the read lead clocks the bank read
  registers that start their short paths 0.76 ns ahead at ff.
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
- The cell count (64,961 in r16, 66,708 for the RTL at the head) stays above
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
`.ci/run` on a clean clone of commit a83ff55 with an empty HOME passed in 9 min
35 s on a new machine, beside the ECO of run r21 (6 min 27 s on 254987f
beside a global route): the sign-off groups on the sources ran beside the
flow through global placement, which legalizes the global placement without
design repair.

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
