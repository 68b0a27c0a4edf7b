===============================================
r38: the change set laid out, scan enable chain
===============================================

r38 is one `make signoff` from a clean checkout of 0acedb9, at THREADS=12 and
ECO_ROUTE_THREADS=12. It holds the CIR read fix (f96328a, 2b1e8a7), the
shift-mode timing of scan_en (d5b64d0), the hold-cell count (41247ac) and the
time-out fix 1191395. It started at 16:40 UTC in a build folder of its own.
Commits that only the sign-off reads were pulled into the checkout while the
flow ran, before its sign-off: the false paths of scan_en against the other clock
in shift mode (1ddb961) and the sign-off configuration's entries for scan_en
as a static crossing and for the SRAM read registers as clocked apart (branch
r38, cf4096a and e331094). The reset-crossing entry and the pending list
followed after the sign-off (branch r38, 48f859c and a6c0549), for the runs
of the last section. From 18:08 the run shared the machine with r39 at a
lower priority.

Flow
====

The following table gives each stage with its figures at ss_100C_1v60 on the
flow's own parasitics.

.. list-table:: r38 by stage
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Figures
   * - Synthesis
     - 16:42
     - 65,628 cells
   * - Placement
     - 17:40
     - the resize stage took 55 min 53 s
   * - Clock tree and its repair
     - 17:44
     - setup -0.772 ns, 79 endpoints, the worst scan_en to an SCE pin
   * - Global route and its repair
     - 17:57
     - setup -0.078 ns, 2 endpoints (detector pair sums); hold +0.100 ns;
       overflow 0
   * - Detailed route, fill, final
     - 18:34
     - 35 min, 0 violations, 5,587,249 um of wire
   * - ECO, base extraction
     - 18:42
     - setup -0.150 ns on 3 endpoints; hold +0.250 ns at ss and +0.045 ns
       at ff; 1,248 slew pins
   * - ECO, result
     - 20:06
     - setup +0.205 ns; hold +0.423 ns at ss and +0.071 ns at ff; 53 slew
       pins; detailed route 47 min with five antenna rounds, 0 violations

The scan enable chain
=====================

With the flow's new bound (the shift budget of 16.0 ns under the 40 ns
period), the clock stage's worst endpoint was an SCE pin. The path below is
from the tree database in flow mode at ss, on placement parasitics. The net
of about 9,000 SCE pins had been buffered by repair_design along its Steiner
tree into a chain of about 50 buf_8, each driving some 20 flops and the next
buffer.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_sample)
   Endpoint: u_detector.reference_scaled[23]$_DFF_P_
      16.000   21.357 ^ input external delay
       0.219   21.677 ^ input122/X (sky130_fd_sc_hd__buf_8)
       0.208   21.885 ^ load_slew9998/X (sky130_fd_sc_hd__buf_8)
       ...
       0.493   44.567 ^ load_slew9922/X (sky130_fd_sc_hd__buf_8)
      44.571   data arrival time
      44.031   data required time
      -0.540   slack (VIOLATED)

Timed in shift mode on the global-route database, the chain missed by
0.376 ns at ss (worst u_delay.y_delayed[16], a read register clocked ahead),
with hold +0.801 ns. The chain is also why the resize stage took 56 minutes:
r39, whose flow builds a buffer tree for the net after global placement
(a5460c6), took 7 min 42 s for the same stage.

Probes of the shift mode before any sign-off ran found two faults of the
constraints and the configuration, fixed in 1ddb961 and a7e6fe1. scan_en's
input delay against the other clock was held to the 12 ns crossing bound,
which the 16.0 ns budget alone exceeds (-13.9 ns at an SCE pin on a placed
database of the previous RTL). Each SCE pin is now timed against its own
flop's clock, and the other pairing is a false path for setup. And on r39's
global-route database, 113 of the 7,381 clk_sample scan flops, the SRAM read
registers clocked about 1.5 ns ahead (u_accumulator.bank_pins and
u_delay.y_delayed), lay more than 1.2 ns from the mean of the scan flops at
ss, which the shift mode's port-register skew judges now that scan_en puts
them on a port path. They are listed as clocked apart.

Sign-off
========

`make signoff` ran `signoff run` on the ECO database, both modes and three
corners, from 20:06 to 20:49:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
         fail unlisted/shift: 2 crossings with no [[crossing]] entry: hresetn_registered (hclk) to
              u_bridge.u_host_reset_sync.first_stage (clk_sample), rst_sample_registered_n (clk_sample)
              to u_regs.u_sample_reset_sync.first_stage (hclk)
   FAIL  slack        36 of 37 items passed
         fail pending/*: nothing fails under the pending row oahu_sfd:slack: remove the row
   OPEN  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_sample: 0.52737 ns (at most 0.5)
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 53 pins over; worst _084842_/Y 0.6601 ns (at most 0.5)
   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk_sample to hclk: no bound on the paths to hresetn_registered$_DFF_P_/SCE,
              u_ahb.hrdata[0]$_SDFFE_PN0P_/SCE and 835 more; hclk to clk_sample: no bound on the paths to
              _111742_/SCE, _111743_/SCE and 7379 more
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 9 exceptions match no path in any mode: set_false_path at
              constraints/oahu_sfd.sdc:187, set_false_path at constraints/oahu_sfd.sdc:188
   FAIL  record       12 of 18 items passed
   SIGNOFF FAIL oahu_sfd (not signed off): 23 passed; failed: crossings, slack, constrained, exceptions,
   record; open: clocks, electrical

Setup and hold are met in both modes at every corner. The slack group
failed only because the pending list still held
r36's setup row. The scan enable chain met its shift budget after the ECO,
by 0.567 ns. The other failures come from timing scan_en in shift mode:

- crossings: with scan_en free in shift mode, the crossing search takes it as
  0 and meets the reset synchronizers, which the configuration listed for
  func mode only. They are listed for both modes in d01e934.
- constrained and exceptions: the pairing of scan_en's delay against the
  other clock is a false path for setup, which the check wants bounded, and
  which it reports as matching no path. These stay open in `signoff/pending`
  with their reasons, and `make scan-enable-check` checks both pairings.
- record: runs/signoff.csv held r36's figures.

The following table compares r38 with r36.

.. list-table:: r38 against r36 at sign-off
   :header-rows: 1

   * - Figure
     - r36
     - r38
   * - Setup, func, ss, tt, ff
     - -4.136, +3.298, +4.112 ns
     - +0.205, +3.453, +4.095 ns
   * - Setup, shift, ss
     - +8.157 ns (scan_en held at 1)
     - +0.567 ns (scan_en timed)
   * - Hold, func, ss, tt, ff
     - +0.291, +0.114, +0.057 ns
     - +0.423, +0.161, +0.071 ns
   * - Port-register skew, clk_sample, func, ss
     - 0.690 ns, 1 register over
     - 0.527 ns, 1 register over
   * - Slew over 0.5 ns at ss
     - 61 pins
     - 53 pins
   * - Cells at synthesis, cell area
     - 67,706, 808,319 um2
     - 65,619, 790,423 um2
   * - Wire
     - 5,661,651 um
     - 5,580,094 um
   * - Power at tt on the workload
     - 189.2 mW
     - 186.8 mW (estimate)

The setup gain comes from the placement: the detector's pair sums, which
r36's placement spread across the die, came out close this time (setup after
the global route -0.078 ns against r36's -4.195 ns). Nothing in the change
set is aimed at them, and the placement still has no plan for the pipeline
change's registers (r37).

Own checks and views
====================

After the sign-off, `make signoff` ran the own checks and the views on the
same database, and every one passed with each bad variant failing as it
must: check-netlists (0 cells off the approved list in the synthesis,
placed, tree, global-route, final and ECO databases), hold-area,
check-floorplan and check-final-floorplan (chains of 1,054 or 1,055 flops on
clk_sample and 837 on hclk), scan-sim, reset-sim, views, views-place-check
and views-timing-check. The make target ended with `make signoff: failed:
signoff`. Its Makefile predates scan-enable-check, which ran by hand on the
same database and its slow extraction:

.. code-block:: text

   pass  clk_sample: 7381 of 7381 SCE pins timed from scan_en against clk_sample
   pass  hclk: 837 of 837 SCE pins timed from scan_en against hclk
   pass  scan_en against hclk to clk_sample flops: 0 constrained paths
   pass  scan_en against clk_sample to hclk flops: 0 constrained paths
   SCAN ENABLE PASS

hold-area now counts every class of hold cell:

.. code-block:: text

   hold_local                              603
   repair_timing                            54
   eco_hold                                220
   hold buffers 877, 8482 um2 of 790423 um2 cell area: 1.07% (limit 8.0%)

Counted by name as before, only the 54 cells of repair_timing would have
been found.

After the run
=============

With the reset crossings listed for shift mode (d01e934), `signoff run
--only crossings` on the same database passed (12 of 12 items).
runs/signoff.csv was written from r38's report by
`scripts/record_figures.py`. Then `signoff run --only
slack,crossings,constrained,exceptions,clocks,electrical,record` on the same
database, with the head's configuration and pending list, read:

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   OPEN  electrical   17 of 19 items passed
   PASS  slack        36 of 36 items passed
   OPEN  constrained  18 of 19 items passed
   OPEN  clocks       15 of 16 items passed
   OPEN  exceptions   2 of 3 items passed
   PASS  record       8 of 8 items passed
   SIGNOFF PARTIAL oahu_sfd (not signed off): 3 passed; open: clocks, electrical, constrained, exceptions

Every group that the full run did not pass is thus passed or open on its
pending row. No full run has been made with that configuration.

Not checked in this run: the picture (runs/r38_routed.png, `make
picture-final`) was made after the run from its database, and the 53 slew
pins and the port register over its skew were not classified or traced.
