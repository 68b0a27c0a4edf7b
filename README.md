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

![Routed oahu_sfd, run r11](runs/r11_routed.png)

The block is **not signed off**. Run r11 (RTL 02e6971, flow 2a584e0, record
`runs/r11_placement_density.rst`) places the r10 netlist at density 0.25 and
repairs design and timing on the global routes' parasitics; r10's misses came
from global-route detours round the SRAM rows in a packed hub (design review,
finding 23). Its full `signoff run --record` (both modes, three corners) gives
SIGNOFF OPEN: 25 groups pass, DRC and LVS clean; open are slack (setup -0.440
ns on 37 endpoints, CIR write data into the SRAMs; hold -0.055 ns on one
input), clocks (port-register skew 0.588 ns, clock slew 504 ps at tt on 112
pins behind the clock gates), electrical (1,418 slew pins at ss, 9 SRAM output
pins over capacitance) and antenna (one net into an SRAM data pin), each in
`signoff/pending`. The ECO stage (`make eco`) on that database is being tried.
RTL freeze: declared at 02e6971 (below). Figures below come from the run each
row names.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6 samples per cycle, no stall | 6.000 | bench workload in the r11 sign-off run, 02e6971 |
| SFD strobe latency | at most 14 cycles | 12 (worst of the workload) | bench workload, r11 signoff |
| Timestamp record after strobe | within 240 cycles | 133 | bench workload, r11 signoff |
| Setup at ss_100C_1v60, 5% OCV, func, placed | within 5% of 12.019 ns (WNS >= -0.60 ns) | -0.162 ns, TNS -0.329 ns (density 0.25) | r11 placement, make timing, 02e6971 / 2a584e0 |
| Setup after the clock tree | WNS >= 0 | -0.100 ns on 1 endpoint (the rst_sample_n port budget path); after repair on the global routes -0.165 ns on 10 endpoints | r11 clock tree and global route |
| Setup, routed and extracted, func | WNS >= 0 at ss_100C_1v60 | -0.440 ns, 37 of 15,081 endpoints, TNS -4.26 ns, CIR write data into the SRAMs (estimate; missed; r10: -2.594 ns on 395) | r11 signoff, 02e6971 / 2a584e0 |
| Setup, shift mode (40 ns) | WNS >= 0 | +8.471 ns at ss, routed | r11 signoff |
| Hold at ss, tt and ff | WNS >= 0 | -0.038 ns at ss, -0.055 ns at tt, -0.033 ns at ff, one endpoint (input tb_time[32]) (missed; r10: -0.422 ns on 26) | r11 signoff |
| Uncertainty and port budgets | as the specification | in the SDC; sdc, constrained and exceptions pass | r11 signoff |
| Standard cells | about 37,000 (at most 74,000 by the limits) | 65,078 at SAMPLE_BITS 1, 445,301 um2; `signoff --only size` passes (65,069) | r10 synthesis, 02e6971 |
| Utilization over the L core | 45% at the floorplan | 45.21% | r11, make check-floorplan |
| Approved cells only | no excluded instance, clock nets on the clock list | pass on the synthesis, placement, tree, global-route and final netlists (0 of 1,497 clock-net cells off the list) | make check-netlists, r11 |
| Scan | 8 chains, 7 on clk_sample within 10%, 1 on hclk | 970 or 971 on each clk_sample chain, 514 on hclk, on the placed and the final database | r11, make check-floorplan and check-final-floorplan |
| Scan shift simulation | all eight chains shift | 2,000 bits through each chain, no mismatch | make scan-sim on the r11 final database |
| Four-state reset | no control output unknown after reset | sfd_strobe, ts_valid, hreadyout, hresp known and at reset values | make reset-sim, RTL 02e6971 |
| Global-route overflow | none before detailed routing | 0 (19 extra iterations), and none after the repair's incremental routes; 55 two-pin detours (r10: 232) | r11 global route, make guide-map |
| Hold buffers | under 8% of cell area | 0.70% (513 buffers, 5,022 of 718,553 um2) | r11, make hold-area |
| Static IR drop | at most 3% per rail, 6 mW per macro (estimate) | 0.045% (0.82 mV) (estimate) | r11 signoff ir |
| Clocks | port registers within 0.5 ns of the mean, clock slew within 150 ps | 0.588 ns at ss (66 of 602 over; r10 1.022 ns), 504.4 ps at tt on 112 pins behind the clock gates (missed) | r11 signoff clocks |
| Slew and capacitance | Liberty and 0.5 ns | 1,418 pins over 0.5 ns at ss (r10 9,206), 9 SRAM output pins over 27.56 fF (missed) | r11 signoff electrical |
| Detailed routing | no router violation | 0 violations after three antenna rounds in 33 minutes, 5,230,336 um, 587,020 vias | r11 make route |
| LVS, router rules | clean | pass | r11 signoff lvs, routing |
| Antennas | clean | 1 net into u_cir3 din0[0] on met4 over the ratio (missed) | r11 signoff antenna |
| DRC | no marker | no marker (sky130A_mr.drc, SRAMs as black boxes) | r11 signoff drc |
| Netlist against RTL | equal | pass | r11 signoff rtl |
| Power | reported | 165.92 mW at tt on the workload (estimate) | r11 signoff power |
| Equivalence, gate-level bench | pass | pass (equiv, gatesim) | r11 signoff |
| Coverage | 90% lines and branches | 99.49% lines, 98.66% branches | r11 signoff coverage (also in CI) |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 (survivors 12, 26, 27, 29, 95 listed by the run) | r11 signoff mutants |

## Status

Closed: the specification with its review tables (`doc/`), the bit-accurate
reference model and its cases (`model/`, `tests/cases/`), the full-size RTL at
SAMPLE_BITS = 1 (`rtl/`), the self-checking bench (`tb/`), constraints by mode
(`constraints/`), the approved-cell script, the L floorplan with macros, pins,
grid and scan, the clock tree with fed clock gates, routing on met1 to met4
without router violations, a GDS and full sign-off runs in both modes (r09 to
r11), the scan shift simulation, the four-state reset check, the hold-buffer
check, the floorplan and scan check on the final database, and coverage in CI.

**RTL freeze** at commit 02e6971 (SAMPLE_BITS = 1). Later RTL changes need a
reason from a report, a review or a failing test. The outline it gives, a
locked goal from here: synthesized standard cells with taps 544,453 um2
(491,217 um2 of cells after scan replacement and 53,236 um2 of taps), SRAMs
1,716,413 um2, 45.21% of the 5,000,651 um2 L core (make check-floorplan, r10
and r11); bounding box 3,141.80 x 2,094.40 um, die_area_um2 6,580,186; the notch
is the northeast corner from (1,885.08, 1,150.56) um to (3,141.80, 2,094.40) um,
1,256.72 x 943.84 um.

Open, with figures in `signoff/pending` (run r11): setup at ss on the CIR write
data into the SRAMs and hold on one input; port-register skew and clock slew
behind the clock gates (the gated subtrees' leaf nets, clkbuf_8 on up to 22
sinks); slew on 1,418 pins and 9 SRAM read-data outputs over their capacitance
limit; one antenna net into an SRAM data pin. `make eco` repairs these on the
routed database; its first r11 attempt stopped on wires that OpenRCX had
reordered in the same session (DRT-1010), and extraction now runs in a
session of its own. The registers at the SRAM pins are still placed by the
placer (design review, finding 20). The cell count (65,078) stays above the
planned 37,000, within the limit of 74,000. CI took 3,375 s at d616d8c against
an aim of 20 minutes, and placement at density 0.25 makes it longer; the
hand-off views (`make views`) were last built on r09.

## Use

The project needs the installed `signoff` command (sign-off is its verdict, and
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout, Python
3 with numpy and pytest, and the sky130A kit with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, and the flow through global placement with its checks and `signoff run --early` (`.ci/run` calls it) |
| `make place`, `cts`, `groute`, `route`, `final`, `eco` | Each stage of the flow under `build/flow/main`; a stage runs again when the content of its inputs changes; `eco` repairs the routed database into the variant `eco` |
| `make guide-map` | Detours and demand map of the global routes |
| `make timing picture check-floorplan check-cells` | Placed timing in both modes, layout picture, floorplan and scan check, approved-cell check |
| `make probe-groute ITERATIONS=N` | Global routing of the placed database alone, to judge congestion |
| `make scan-sim ODB=...`, `make reset-sim` | Scan shift through all eight chains; four-state reset check (each has a `-bad` target that must fail) |
| `make check-netlists hold-area views` | Approved cells in every stage's netlist, hold-buffer area, hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | Everything to GDS, then `signoff run` and the own checks |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder. The CI run
took 3,375 s at commit d616d8c, most of it placement, against an aim of 20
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
