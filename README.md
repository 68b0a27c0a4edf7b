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

![Placed oahu_sfd](runs/r04_placed.png)

The block is **not signed off**. The flow reaches placement (run r04); clock tree,
routing, GDS and the full sign-off run are open (see Status).

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6 samples per cycle, no stall | 6.000 | bench workload, signoff `--only design,bench`, 4a3cd86 |
| SFD strobe latency | at most 14 cycles | 12 (worst of the workload) | bench workload, 4a3cd86 |
| Timestamp record after strobe | within 240 cycles | 132 | bench workload, 4a3cd86 |
| Setup at ss_100C_1v60, 5% OCV, func | WNS >= 0 (placement: within 5% of 12.019 ns) | -2.250 ns placed (target -0.60 at this stage: missed) | r04 placement, 4a3cd86 |
| Setup, shift mode (40 ns) | WNS >= 0 | +8.385 ns placed | r04 placement, 4a3cd86 |
| Hold at ss and ff | WNS >= 0 | not run (no clock tree yet) | |
| Uncertainty | 0.36 ns sample, 0.6 ns fabric, 50 ps hold | in the SDC; `signoff run --early` passes sdc, constrained, exceptions | r04 early, 4a3cd86 |
| Port budgets | samples 4.2, timebase 6.0, AHB 10/11, strobe and record 6.0 ns | in the SDC; `signoff run --early` passes sdc, constrained, exceptions | r04 early, 4a3cd86 |
| Standard cells | about 37,000 (SAMPLE_BITS 1 to 3) | 64,683 at SAMPLE_BITS 1 (437,901 um2), above plan | r03 synthesis, 4a3cd86 |
| Utilization over the L core | 45% at the floorplan | 45.02% | r04 floorplan check |
| Approved cells only | no excluded instance | no excluded instance in the synthesized and placed netlists | r04, make check-cells |
| Scan | 8 chains, 7 on clk_sample within 10%, 1 on hclk | 7 x 919 or 920 on clk_sample, 514 on hclk | r04 scan |
| Global-route overflow | none before detailed routing | not measured: global route stopped with overflow | r04 |
| Hold buffers | under 8% of cell area | not run | |
| Static IR drop | at most 3% per rail, 6 mW per macro (estimate) | not run | |
| DRC, LVS, antennas | clean | not run | |
| Coverage | 90% lines and branches | pass (3 of 3 items) | signoff `--only coverage`, 4a3cd86 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff `--only bench,mutants`, 92e4b69 |

## Status

Closed: the specification with its review tables (`doc/`), the bit-accurate
reference model and its cases (`model/`, `tests/cases/`), the full-size RTL at
SAMPLE_BITS = 1 (`rtl/`), the self-checking bench (`tb/`, ten runs), constraints
by mode (`constraints/`), the approved-cell script, the L floorplan with macros,
pins, grid and scan, and placement.

Open, each listed with its figure in `signoff/pending` where sign-off judges it:
the detector product pipeline, global routing without overflow, clock tree and
hold repair, detailed routing, GDS, the full `signoff run` in both
modes, the scan shift simulation, the four-state reset simulation, the hold-buffer
and IR-drop checks, the hand-off views, and RTL freeze. The cell count stays above
the planned 37,000 at every SAMPLE_BITS setting (runs r01, r03), and placed setup misses by 2.25 ns in the
detector's product stage (run r04), which needs a second pipeline stage.

## Use

The project needs the installed `signoff` command (sign-off is its verdict, and
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python
3 with numpy and pytest, and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,mutants`, and the flow through global placement with its checks and `signoff run --early` (`.ci/run` calls it) |
| `make place` | Synthesis, floorplan, scan and placement under `build/flow/main` |
| `make timing picture check-floorplan check-cells` | Placed timing in both modes, layout picture, floorplan and scan check, approved-cell check |
| `make groute congestion` | Global routing and the congestion map |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder. `make ci`
takes about 55 minutes, most of it placement (47 minutes for the flow from an
empty build), against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level bench and the SRAM behavioural model |
| `model/` | Reference model and case generator |
| `tests/` | Model unit tests, generated cases, check inputs |
| `constraints/` | SDC for the flow and for each mode |
| `flow/` | Flow library, per-stage Tcl of the block |
| `scripts/` | Approved-cell list and check, floorplan check, CI |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and records |
