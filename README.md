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

![Routed oahu_sfd before the ECO, run r15](runs/r15_routed.png)

The block is **not signed off**, and release 1.0 is not made. The latest
sign-off run is r15 (RTL 4111e9a after freeze, flow 2c7d25d, record
`runs/r15_release.rst`) on its routed database before the ECO: **SIGNOFF
FAIL**, with slack and electrical open and one antenna net. The figures below
are that run's. Since then:

- The ECO finishes (22c4569) and pads hold in a second round on the
  extraction of its routed result (a5c28c6).
- The SRAM read registers sit on gate clones of their own and are clocked
  1.5 ns ahead (07119a9). Run r16 (record `runs/r16_read_lead.rst`) rebuilt
  r15's layout from its placement with it: routed and extracted, setup at ss
  reads -1.212 ns on 153 endpoints (TNS -36.1 ns) against r15's -1.490 ns on
  205, hold is met, and no SRAM pin is over its capacitance.
- The RTL changed after freeze three times, each for a failing check: the
  configuration copy bundle in registers of its own (design review finding
  28), CIR_VALID masked with SAMPLE_IN_RESET (finding 29), and the
  accumulator's write-back data registered before the banks (68c25bb), since
  97 of r16's 153 failing endpoints lie on the banks' read-add-write loop.
  Every sign-off bench run passes on it. Run r19 rebuilds the block from this
  RTL; until it is signed off, no layout matches the RTL at the head.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r15 is the routed database before the
ECO (flow 2c7d25d; the ECO fix 061b0e0, the view SPEF settings cb1c446 and the figures script in
b03ccc1 came after it); r13 (flow c9bf8ce) is the previous sign-off, for
comparison.

| Target | Specification | r15 measured | r13 | Run, commit |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 133 | the same | bench workload, r15 sign-off |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | -1.490 ns, 205 of 15,828 endpoints, TNS -64.1 ns (estimate); +3.551 at tt, +4.144 at ff | -2.470 ns, 661 endpoints | r15 sign-off |
| Setup, shift mode | WNS >= 0 | +6.410 ns at ss | met | r15 sign-off |
| Hold at ss, tt and ff | WNS >= 0 | +0.298, +0.160, +0.081 ns | -0.030 ns at ff | r15 sign-off |
| Port-register skew | within 0.5 ns of the mean (hclk 0.6) | clk_sample 0.473 ns at ss, hclk 0.168 ns; 0 registers over | 1.806 ns | r15 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 119.5 ps | 372.2 ps | r15 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 1,652 pins over 0.5 ns at ss, none at tt or ff; u_dly1 dout1[2] 44.9 fF against 27.56 | 992 at ss, 75 at tt, 32 at ff | r15 sign-off electrical |
| Antennas | clean | 1 net (ratio 599.9 against 400) | clean | r15 sign-off antenna |
| Standard cells | about 37,000 (at most 74,000) | 64,961 at synthesis; cell area 760,449 um2 routed | 64,961; 751,830 um2 | r15 sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2 | the same | r15 sign-off, make check-final-floorplan |
| Approved cells | no excluded instance | 0 off the list in every stage's netlist | the same | r15 make check-netlists |
| Scan, reset | 8 chains shifted; no control output unknown | 970 or 971 flops per clk_sample chain; scan-sim and reset-sim pass | pass | r15 make check-final-floorplan, scan-sim, reset-sim |
| Hold buffers | under 8% of cell area | 0.43% (340 buffers, 3,306 um2) | 0.39% | r15 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 173.9 mW at tt on the workload (estimates) | 0.045%; 171.7 mW | r15 sign-off ir, power |
| DRC, LVS, router rules | clean | clean | clean | r15 sign-off |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r15 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.49% lines, 98.66% branches; 27 of 30, 20 of 20 | the same | r15 sign-off |
| Bench runs | under 40 s together | 3.5 s (rtl_simulation_s) | 2.5 s | r15 sign-off bench |
| Hand-off views read back | two copies placed; model against layout | both pass (148 met5 straps on the chip's tracks in each copy; model within the tolerance at ss and ff) | place check failed | r15 make views-*, on the database before the ECO |
| CI on a clean clone, empty HOME | 20 minutes | 7 min 36 s | 5 min 35 s | .ci/run on 71ea3c2 |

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
321); the tree's far leaves grafted onto latency-matched chains, with the SRAM
read registers 1.0 ns ahead; port-register skew (0.473 ns) and clock slew
(119.5 ps) within their limits; hold met at every corner; the delay-buffer
SRAMs clear of the met5 straps, so the two-copy placement check passes; soft
blockages between the delay buffers (global route overflow from 914 to 0);
placement that repeats exactly from a clean clone; global-route timing repair
held to 200 iterations; bench runs for design review findings 28 and 29.

Open, with figures in `signoff/pending` and causes in `runs/r15_release.rst`:

- Setup at ss: -1.490 ns on 205 endpoints, all but 27 launched in the
  accumulator (its bank read data into the tap registers, the detector rails,
  the first-path magnitudes and the banks' write data). Met at tt and ff.
- Slew over 0.5 ns on 1,652 pins at ss, and one delay-buffer read-data pin
  (u_dly1 dout1[2]) at 44.9 fF against 27.56 fF: the ECO's slow-net step was
  to take them.
- One antenna net (net49300 at u_frame_ctrl.fp_anchor[17] SCD), for the ECO's
  antenna step.
- The hand-off views are of r15's database before the ECO. On r15's routed
  database the ECO of 22c4569 finished but broke hold on 11 scan inputs
  (-0.225 ns at ss), which the second round of a5c28c6 is for.
- Design review finding 27 (minimum reset lengths against handshake round
  trips) is open. Findings 28 and 29 are fixed in the RTL (3cb665f, 43bd323)
  and their runs pass, but no layout of that RTL is signed off yet.
- Mutants 11 (the tool's number for what was 12), 26 and 27 survive: read
  against the RTL, not proved (11 and 27 change values no output uses, 26 needs a
  frame of 2^19 samples).
- The cell count (64,961) stays above the planned 37,000, within the limit of
  74,000; SRAM timing, power and IR are estimates on the typical-only model.
- The stage stamps hash each stage's config.mk section, so a comment there
  reruns the stage, while a few settings that the floorplan and placement
  repairs read from other sections (SKIP_BUFFER_REMOVAL) are not in their
  stamps.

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
`.ci/run` on a clean clone of commit 71ea3c2 with an empty HOME passed in 7 min
36 s, with the machine otherwise idle: the sign-off groups on the sources
ran beside the flow through global placement, which legalizes the global
placement without design repair.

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
