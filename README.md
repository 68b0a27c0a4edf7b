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

![Routed oahu_sfd](runs/r08_routed.png)

The block is **not signed off**. The first full pass reached a routed database,
a GDS and a full `signoff run` in both modes (runs r06 to r09, RTL 35021e1,
SIGNOFF FAIL on slack, clocks, electrical and the netlist-to-RTL comparison).
Run r10 (RTL 02e6971, flow d569ed4) rebuilt the block from synthesis with one
address register per CIR bank pair and a new clock tree, and reached a routed
database with 0 router violations and a GDS. Its full sign-off run passes rtl,
LVS, equivalence and gate-level simulation and misses slack, clocks, electrical
and antenna (SIGNOFF FAIL, 25 groups pass, DRC clean; figures in
`runs/signoff.csv`, written by `signoff run --record`). Its misses came from
global-route detours round the SRAM rows in a packed hub (design review,
finding 23). Run r11 (flow 2a584e0, same netlist and floorplan) places at
density 0.25 and repairs design and timing on the global routes' parasitics:
at global route it has 0 overflow, setup -0.165 ns on 10 endpoints and a
quarter of r10's detours (record `runs/r11_placement_density.rst`); its
detailed route and sign-off are not yet in this README. Figures below come
from the run each row names.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6 samples per cycle, no stall | 6.000 | bench workload, `signoff --only lock,design,bench,coverage,mutants`, 35021e1 |
| SFD strobe latency | at most 14 cycles | 12 (worst of the workload) | bench workload, 35021e1 |
| Timestamp record after strobe | within 240 cycles | 133 | bench workload, 35021e1 |
| Setup at ss_100C_1v60, 5% OCV, func, placed | within 5% of 12.019 ns (WNS >= -0.60 ns) | +0.014 ns, TNS 0 | r06 placement, 632bfc3 |
| Setup after the clock tree | WNS >= 0 | +0.004 ns (flow's repair report, both corners loaded) | r07 clock tree, 632bfc3 |
| Setup, routed and extracted, func | WNS >= 0 at ss_100C_1v60 | -2.594 ns, 395 of 15,081 endpoints, TNS -290.8 ns, no repair after the tree (missed; r09 with repair: -2.587 ns, 124 endpoints) | r10 signoff, 02e6971 / d569ed4 |
| Setup, shift mode (40 ns) | WNS >= 0 | +8.177 ns placed | r06 placement |
| Hold at ss, tt and ff | WNS >= 0 | -0.422 ns at ss (26 endpoints), -0.300 ns at tt (43), -0.186 ns at ff (52) (missed) | r10 signoff |
| Uncertainty and port budgets | as the specification | in the SDC; `signoff run --early` passes sdc, constrained, exceptions | early run on r06, 632bfc3 |
| Standard cells | about 37,000 (at most 74,000 by the limits) | 65,478 at SAMPLE_BITS 1, 446,162 um2; `signoff --only size` passes (65,469) | r06 synthesis |
| Utilization over the L core | 45% at the floorplan | 45.27% | r06, make check-floorplan |
| Approved cells only | no excluded instance, clock nets on the clock list | synthesis and placement pass; from the tree on, 534 of 2,418 clock-net cells are off the list (dummy loads: clkinv_1, clkinvlp_2/4, inv_4/6/8) (missed) | make check-netlists, r09 |
| Scan | 8 chains, 7 on clk_sample within 10%, 1 on hclk | 976 or 977 on each clk_sample chain, 514 on hclk | r06, make check-floorplan |
| Scan shift simulation | all eight chains shift | 2,000 bits through each chain, no mismatch | make scan-sim on the final database (r09) |
| Four-state reset | no control output unknown after reset | sfd_strobe, ts_valid, hreadyout, hresp known and at reset values | make reset-sim, RTL 35021e1 |
| Global-route overflow | none before detailed routing | 0 after the tree (clocks on met1 to met4, 50 iterations allowed) | r07 global route, 632bfc3 and route.tcl |
| Hold buffers | under 8% of cell area | 3.34% (2,468 buffers, 23,420 of 700,253 um2) | r09, make hold-area |
| Static IR drop | at most 3% per rail, 6 mW per macro (estimate) | 0.05% on VDD and on VSS (estimate) | r09 signoff ir |
| Clocks | skew at port registers within 0.5 ns, clock slew within 150 ps | 1.022 ns at ss (77 of 602 over; r09: 1.305 ns, 302 over), 332.7 ps at tt on 31 pins (missed) | r10 signoff clocks |
| Slew and capacitance | Liberty and 0.5 ns | 9,206 pins over 0.5 ns at ss, 54 over capacitance, no repair after the tree (missed) | r10 signoff electrical |
| Detailed routing | no router violation | 0 violations after five antenna rounds (4,680,392 um and 604,281 vias before them; 350 diodes) | r08 |
| LVS, router rules | clean | pass | r10 signoff lvs, routing |
| Antennas | clean | 5 nets into u_cir5 din0 on met4 over the ratio (missed) | r10 signoff antenna |
| DRC | no marker | no marker (sky130A_mr.drc, SRAMs as black boxes) | r10 signoff drc |
| Netlist against RTL | equal | pass (r09: 21 registers differed, merged bank-pair addresses) | r10 signoff rtl |
| Power | reported | 162.17 mW at tt on the workload (estimate) | r10 signoff power |
| Equivalence, gate-level bench | pass | pass (equiv, gatesim) | r09 signoff |
| Coverage | 90% lines and branches | 99.49% lines, 98.66% branches | signoff `--only coverage`, 35021e1 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | signoff `--only mutants`, 35021e1 |

## Status

Closed: the specification with its review tables (`doc/`), the bit-accurate
reference model and its cases (`model/`, `tests/cases/`), the full-size RTL at
SAMPLE_BITS = 1 (`rtl/`), the self-checking bench (`tb/`), constraints by mode
(`constraints/`), the approved-cell script, the L floorplan with macros, pins,
grid and scan, the first full pass to GDS with a full sign-off run (r06 to
r09), the scan shift simulation, the four-state reset check, the hold-buffer
check and the hand-off views (`make views`, built on r09).

Run r10 (record `runs/r10_clock_tree.rst`): synthesis 65,078 cells; 45.21% of
the L core; one clock tree without dummy loads or balancing delay buffers, the
13 clock gates fed early from the trunk (`flow/oahu_sfd/clock_gates.tcl`), setup
-0.232 ns on one endpoint and 405 hold buffers after the tree (808 in r07); the
approved-cell check passes on the synthesis, placement and tree netlists; global
route without overflow; detailed route with 0 router violations after three
antenna rounds, 4,833,552 um and 605,394 vias, 5 nets still over the antenna
rule in the router's own check; GDS written (make final).

Open, with figures in `signoff/pending` (run r10): setup and hold after
extraction, port-register skew and clock slew, slew and capacitance, and 5
antenna nets into one SRAM's data pins. Design and timing repair now wait for the routed database, so the
r10 layout carries no repair after the tree; `make eco` (`flow/oahu_sfd/eco.tcl`)
is written, and its trial on r09 reached detailed routing (5,420 router
violations after ten iterations) but did not finish. The registers at the SRAM
pins are not placed at their macros (design review, finding 20). The
netlist-to-RTL difference of r09 had its cause in merged bank-pair registers
(finding 21); the rtl group passes on r10. RTL freeze is not declared. The cell count (65,078) stays above the
planned 37,000, within the limit of 74,000. CI took 3,198 s at ebf7118 against
an aim of 20 minutes.

## Use

The project needs the installed `signoff` command (sign-off is its verdict, and
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python
3 with numpy and pytest, and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early` (`.ci/run` calls it) |
| `make place`, `cts`, `groute`, `route`, `final` | Each stage of the flow under `build/flow/main`; a stage runs again when the content of its inputs changes |
| `make timing picture check-floorplan check-cells` | Placed timing in both modes, layout picture, floorplan and scan check, approved-cell check |
| `make probe-groute ITERATIONS=N` | Global routing of the placed database alone, to judge congestion |
| `make scan-sim ODB=...`, `make reset-sim` | Scan shift through all eight chains; four-state reset check (each has a `-bad` target that must fail) |
| `make check-netlists hold-area views` | Approved cells in every stage's netlist, hold-buffer area, hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | Everything to GDS, then `signoff run` and the own checks |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder. `make ci`
took 2,654 s at commit e4a6096, most of it placement, against an aim of 20
minutes.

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
