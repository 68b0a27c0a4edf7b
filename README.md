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

![Routed oahu_sfd after the ECO, run r13](runs/r13_routed.png)

The block is **not signed off**, and release 1.0 is not made. The latest
sign-off figures are still those of run r13 (RTL 4111e9a after freeze, flow
c9bf8ce, record `runs/r13_closure.rst`), whose routed database before the ECO
was signed off by a copy of the configuration that names it (`signoff run`,
both modes, three corners): **SIGNOFF FAIL**, 26 groups pass, DRC, LVS,
antennas, rtl, equiv and gatesim clean; slack, clocks and electrical fail, and
record fails because that copy has no row in `runs/signoff.csv`.

Run r15, the release run (`make signoff` from a clean clone, flow 2c7d25d,
record `runs/r15_release.rst`), follows r14 (`runs/r14_release.rst`), which was
cut off by a machine shutdown at global route. r15 routed globally with no
overflow, against r14's 914, after soft blockages in the channels between the
delay buffers. A first placement of its sources spread the first-path search
under the notch, far from the CIR banks that feed it, and missed by 2.708 ns
on 483 endpoints at global route; r15's timing-driven placement missed there
by 1.507 ns on 321. Release 1.0 needs that run's sign-off with nothing open,
which `signoff run --release` requires.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r13 is the routed database before the ECO
(commit c9bf8ce); r12 (RTL 02e6971, flow ae85519) is the last signed-off ECO
database, for comparison.

| Target | Specification | r13 measured | r12 | Run, commit |
|---|---|---|---|---|
| Throughput, SFD strobe latency, record after strobe | 6 samples per cycle; at most 14 cycles; within 240 cycles | 6.000; 12; 133 | the same | bench workload, r13 sign-off, c9bf8ce |
| Setup, routed and extracted, func, ss_100C_1v60 | WNS >= 0 | -2.470 ns, 661 of 15,818 endpoints, TNS -617.6 ns (estimate) | -0.233 ns, 16 endpoints | r13 sign-off |
| Setup, shift mode | WNS >= 0 | met (one scan_out output path -0.001 ns in func) | +8.471 ns | r13 sign-off |
| Hold at ss, tt and ff | WNS >= 0 | met at ss; -0.025 ns at tt (1), -0.030 ns at ff (2) | -0.039 ns at ff (3) | r13 sign-off |
| Port-register skew, clk_sample | within 0.5 ns of the mean | 1.806 ns at ss (7 of 140 over) | 0.774 ns (14 over) | r13 sign-off clocks |
| Clock slew at tt | 150 ps on register and SRAM clock pins | 372.2 ps on 1 of 7,309 pins | 289.4 ps on 28 | r13 sign-off clocks |
| Slew and capacitance | 0.5 ns and Liberty | 992 pins over 0.5 ns at ss, 75 at tt, 32 at ff; no capacitance miss | 1,381 at ss; 9 SRAM dout1 over capacitance | r13 sign-off electrical |
| Standard cells | about 37,000 (at most 74,000) | 64,961 at synthesis; cell area 751,830 um2 routed | 65,078; 719,643 um2 | r13 sign-off size |
| Outline | 6,580,186 um2, frozen | 6,580,186 um2, 45.18% of the L core | the same | r13 sign-off, make check-final-floorplan |
| Approved cells | no excluded instance | 0 off the list in every stage's netlist (0 of 2,006 clock-net cells) | the same | r13 make check-netlists |
| Scan | 8 chains, 7 on clk_sample within 10% | 970 or 971 per clk_sample chain, 514 on hclk; 2,000 bits shifted through each, none wrong | the same | r13 make check-final-floorplan, scan-sim |
| Four-state reset | no control output unknown | pass (sample outputs judged from the second reset edge, RESET_LATENCY 1) | pass | make reset-sim, 4111e9a |
| Hold buffers | under 8% of cell area | 0.39% (306 buffers, 2,944 um2) | 0.75% | r13 make hold-area |
| IR drop, power | at most 3% per rail; reported | 0.045% (0.816 mV); 171.7 mW at tt on the workload (estimates) | 0.045%; 166.3 mW | r13 sign-off ir, power |
| DRC, LVS, antennas, router rules | clean | clean | clean | r13 sign-off |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | pass | r13 sign-off rtl, equiv, gatesim |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% in control | 99.49% lines, 98.66% branches; 27 of 30, 20 of 20 | the same | r13 sign-off |
| Bench runs | under 40 s together | 2.5 s (rtl_simulation_s) | about 41 s | signoff --only bench, b80d055 |
| Hand-off views read back | two copies placed; model against layout | timing check passes (within 0.020 ns at ss and ff); place check fails on 151 met5 straps, VDD at 162.86 um off the 27.2 um supply pitch | not read back | r13 make views-*, c9bf8ce |
| CI on a clean clone, empty HOME | 20 minutes | 7 min 58 s beside one flow run (5 min 35 s alone on 736a24c) | about 55 min | .ci/run on 220b852 |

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

Closed since r13 (records r14 and r15): timing-driven placement; the tree's far leaves grafted onto
latency-matched chains along the channels (on r13's placement, setup at global
route after repair from -1.556 ns on 590 endpoints to -1.090 ns on 424); the
delay-buffer SRAMs moved clear of the met5 straps (every strap on the 27.2 um
pitch in the floorplan); soft blockages between the delay buffers (global
route overflow from 914 to 0); placement and ECO that repeat exactly from a
clean clone; an ECO hold step by delay cells; bench runs for design review
findings 28 and 29.

Open, with figures in `signoff/pending` (r13's) and causes in the records:

- Setup. r13 signed off at -2.47 ns on 661 endpoints, led by the CIR
  read-data registers, whose late clock over the SRAM rows the grafted tree
  answers. r15 reads -1.507 ns on 321 endpoints at global route before its
  timing repair (`runs/r15_release.rst`).
- Port-register skew (r13: 1.806 ns) and one register clock pin at 372 ps.
- Slew on 992 pins at ss (r13); the ECO's slow-net step has not yet run to
  the end on a routed database.
- The two-copy placement check failed on r13's abstract (met5 straps off
  pitch); the floorplan now puts every strap on pitch, not yet read back from
  a routed database.
- Design review finding 27 (minimum reset lengths against handshake round
  trips) is open. Findings 28 and 29 fail their new bench runs
  (`hclk_reset_copy`: 2 of 108 starts run on a bundle taken after hresetn
  changed it; `sample_reset_return`: STATUS reads CIR_VALID 1 beside
  SAMPLE_IN_RESET for one hclk cycle in 9 of 42 cases), listed in
  `make bench-misses`; each needs an RTL change after freeze.
- Mutants 11 (the tool's number for what was 12), 26 and 27 survive: read
  against the RTL, not proved (11 and 27 change values no output uses, 26 needs a
  frame of 2^19 samples).
- The cell count (64,961) stays above the planned 37,000, within the limit of
  74,000; SRAM timing, power and IR are estimates on the typical-only model.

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
| `make bench-misses [RTL_DIR=...]` | Bench runs of known RTL misses, kept out of the sign-off bench list (now hclk_reset_copy and sample_reset_return, design review findings 28 and 29) |
| `make check-netlists hold-area check-final-floorplan picture-final` | Approved cells in every stage's netlist, hold-buffer area, floorplan and scan check and picture, on the ECO database |
| `make views`, `views-place-check`, `views-timing-check` (each check with a `-bad` target), `views-figures` | Hand-off views (GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode); two copies placed from the abstract; the timing model against the netlist with SPEF; clock latency and port slack by port group for the integration notes |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder.
`.ci/run` on a clean clone of commit 220b852 with an empty HOME passed in 7 min
58 s, beside one flow run on the machine: the sign-off groups on the sources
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
