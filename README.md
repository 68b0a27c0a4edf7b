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

![Routed oahu_sfd after the ECO, run r12](runs/r12_routed.png)

The block is **not signed off**. Run r12 (RTL 02e6971, flow ae85519, record
`runs/r12_eco.rst`) rebuilds r11 from the committed files, with the same
figures where r11 recorded them, and repairs the routed database in the ECO stage
(`make eco`). Its full `signoff run --record` on the ECO database (both modes,
three corners) gives SIGNOFF OPEN: 26 groups pass, and every failing item is on the pending list. DRC, LVS and antennas are clean. Open are
slack (setup -0.233 ns on 16 endpoints, led by the rst_sample_n port budget;
hold -0.039 ns on 3 endpoints at ff), clocks (port-register skew 0.774 ns,
clock slew 289 ps at tt on 28 pins) and electrical (1,381 slew pins at ss, 9
SRAM read-data outputs over their capacitance limit), each in
`signoff/pending`. RTL freeze: declared at 02e6971 (below). One RTL miss
against the interface is known (design review, finding 24) and shown by a
failing bench run (`make bench-misses`). Figures below come from the run each
row names.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit of the
sources. Timing across an SRAM rests on the typical-only macro model with a 10%
derate, so such figures are estimates. r12 is the ECO database at flow ae85519.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 6 samples per cycle, no stall | 6.000 | bench workload in the r12 sign-off run, 02e6971 |
| SFD strobe latency | at most 14 cycles | 12 (worst of the workload) | bench workload, r12 signoff |
| Timestamp record after strobe | within 240 cycles | 133 | bench workload, r12 signoff |
| Setup at ss_100C_1v60, 5% OCV, func, placed | within 5% of 12.019 ns (WNS >= -0.60 ns) | -0.162 ns, TNS -0.329 ns (density 0.25) | r11 placement, make timing, 02e6971 / 2a584e0 |
| Setup after the clock tree | WNS >= 0 | -0.100 ns on 1 endpoint (the rst_sample_n port budget path); after repair on the global routes -0.165 ns on 10 endpoints (the same in the r12 rebuild) | r11 |
| Setup, routed and extracted, func | WNS >= 0 at ss_100C_1v60 | -0.233 ns, 16 of 15,081 endpoints, TNS -1.29 ns, worst rst_sample_n to u_bridge.active_bundle[41] (estimate; missed; r11 before the ECO: -0.440 ns on 37) | r12 signoff, 02e6971 / ae85519 |
| Setup, shift mode (40 ns) | WNS >= 0 | +8.471 ns at ss, routed | r12 signoff |
| Hold at ss, tt and ff | WNS >= 0 | met at ss; -0.025 ns at tt on 1 endpoint, -0.039 ns at ff on 3 (worst a scan input clocked through an ECO repeater) (missed; r11: -0.055 ns on one input) | r12 signoff |
| Uncertainty and port budgets | as the specification | in the SDC; sdc, constrained and exceptions pass | r12 signoff |
| Standard cells | about 37,000 (at most 74,000 by the limits) | 65,078 at SAMPLE_BITS 1, 445,301 um2; `signoff --only size` passes | r10 synthesis, 02e6971; size in r12 signoff |
| Utilization over the L core | 45% at the floorplan | 45.21% | r11 and r12, make check-floorplan |
| Approved cells only | no excluded instance, clock nets on the clock list | pass on the synthesis, placement, tree, global-route, final and ECO netlists (0 of 1,530 clock-net cells off the list after the ECO) | make check-netlists, r12 |
| Scan | 8 chains, 7 on clk_sample within 10%, 1 on hclk | 970 or 971 on each clk_sample chain, 514 on hclk, on the placed and the ECO database | r12, make check-floorplan and check-final-floorplan |
| Scan shift simulation | all eight chains shift | 2,000 bits through each chain, no mismatch; the bad case fails as it must | make scan-sim, scan-sim-bad on the r12 ECO database |
| Four-state reset | no control output unknown after reset | sfd_strobe, ts_valid, hreadyout, hresp known and at reset values; the bad copy fails as it must | make reset-sim, reset-sim-bad, RTL 02e6971 |
| Global-route overflow | none before detailed routing | 0 (19 extra iterations); 55 two-pin detours (r10: 232) | r11 global route, make guide-map |
| Hold buffers | under 8% of cell area | 0.75% (551 buffers, 5,393 of 719,643 um2) | r12, make hold-area |
| Static IR drop | at most 3% per rail, 6 mW per macro (estimate) | 0.045% (0.82 mV) (estimate) | r12 signoff ir |
| Clocks | port registers within 0.5 ns of the mean, clock slew within 150 ps | 0.774 ns at ss (14 of 602 over; r11 0.588 ns with 66 over), 289.4 ps at tt on 28 pins (r11 504.4 ps on 112) (missed) | r12 signoff clocks |
| Slew and capacitance | Liberty and 0.5 ns | 1,381 pins over 0.5 ns at ss (r11 1,418), 9 SRAM read-data outputs over 27.56 fF (missed) | r12 signoff electrical |
| Detailed routing | no router violation | 0 violations; the ECO rerouted 344 nets in 850 s | r12 make eco |
| LVS, router rules | clean | pass | r12 signoff lvs, routing |
| Antennas | clean | pass (r11: one net into an SRAM data pin) | r12 signoff antenna |
| DRC | no marker | no marker (sky130A_mr.drc, SRAMs as black boxes, density not checked) | r12 signoff drc |
| Netlist against RTL | equal | pass | r12 signoff rtl |
| Power | reported | 166.26 mW at tt on the workload (estimate) | r12 signoff power |
| Equivalence, gate-level bench | pass | pass (equiv, gatesim) | r12 signoff |
| Coverage | 90% lines and branches | 99.49% lines, 98.66% branches | r12 signoff coverage (also in CI) |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 (survivors 12, 26 and 27, see Status) | r12 signoff mutants |
| Bench runs of known misses | pass | sample_reset_cir_valid fails (CIR_VALID stays 1 through a sample reset, finding 24) | make bench-misses, RTL 02e6971 |
| Hand-off views | GDS, LEF with the notch free, Liberty per corner, netlist, SPEF, SDC | written from the ECO database; Liberty at ss, tt and ff each in a session of its own. None was read back by a tool | r12, make views |

## Status

Closed: the specification with its review tables (`doc/`), the bit-accurate
reference model and its cases (`model/`, `tests/cases/`), the full-size RTL at
SAMPLE_BITS = 1 (`rtl/`), the self-checking bench (`tb/`), constraints by mode
(`constraints/`), the approved-cell script, the L floorplan with macros, pins,
grid and scan, the clock tree with fed clock gates, routing on met1 to met4
without router violations, the ECO stage on the routed database, a GDS and
full sign-off runs in both modes (r09 to r12), the scan shift simulation, the
four-state reset check, the hold-buffer check, the floorplan and scan check on
the final database, the hand-off views, and coverage in CI.

**RTL freeze** at commit 02e6971 (SAMPLE_BITS = 1). Later RTL changes need a
reason from a report, a review or a failing test. The outline it gives, a
locked goal from here: synthesized standard cells with taps 544,453 um2
(491,217 um2 of cells after scan replacement and 53,236 um2 of taps), SRAMs
1,716,413 um2, 45.21% of the 5,000,651 um2 L core (make check-floorplan, r10
to r12); bounding box 3,141.80 x 2,094.40 um, die_area_um2 6,580,186; the notch
is the northeast corner from (1,885.08, 1,150.56) um to (3,141.80, 2,094.40) um,
1,256.72 x 943.84 um.

Open, with figures in `signoff/pending` (run r12):

- Setup at ss on 16 endpoints, led by the rst_sample_n port budget into the
  bridge registers, and hold at tt and ff on up to three endpoints, the worst
  a scan input clocked through an ECO clock repeater.
- Port-register skew (0.774 ns, 14 registers over) and clock slew at tt on 28
  register clock pins. The ECO's clock repeaters cut the slew misses from 112
  to 28 but added latency to some port registers. The SRAM clock pins (up to
  1.09 ns of slew at ss) are not yet in the ECO's clock step. A trial with
  them stopped in detailed routing after its first antenna round (DRT-0352,
  congested guides), as `runs/r12_eco.rst` records.
- Slew on 1,381 pins and 9 SRAM read-data outputs over their capacitance
  limit. The ECO leaves repair_design out, since on the routed database its
  wire buffers broke more limits than they mended.
- The registers at the SRAM pins are still placed by the placer (design
  review, finding 20).
- CIR_VALID is not cleared by a sample-domain reset (design review, finding
  24). The RTL frozen for this layout keeps the miss; `make bench-misses`
  fails on it and passes on a copy with the fix.
- Mutants 12, 26 and 27 survive, and the tool's proof did not settle them.
  Read against the RTL, 12 and 27 change only values that no output uses (a
  lane added in cycles when its bank is not written, and class-table writes
  outside accumulation that the next frame start clears), and 26 needs a
  frame of 2^19 samples, about 40 s of simulation.
- The cell count (65,078) stays above the planned 37,000, within the limit of
  74,000. CI took about 55 minutes at 4fba9d8 against an aim of 20 minutes,
  most of it placement at density 0.25. The bench runs take
  about 41 s together under load, just over the 40 s that sign-off asks for.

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
| `make bench-misses [RTL_DIR=...]` | Bench runs of known RTL misses, kept out of the sign-off bench list; fails while a miss remains |
| `make check-netlists hold-area check-final-floorplan views picture-final` | Approved cells in every stage's netlist, hold-buffer area, floorplan and scan check, hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and picture, on the ECO database |
| `make signoff` | Everything to GDS and the ECO, then `signoff run` and the own checks on the ECO database |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` (SAMPLE_BITS 1) |

`build/` holds every generated result and can be a link to a cache folder. `.ci/run`
on a clean clone of commit 4fba9d8 with an empty HOME passed in about 55
minutes, most of it placement, against an aim of 20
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
