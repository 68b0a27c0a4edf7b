=================================
r33: the pipeline change laid out
=================================

r33 is the first layout of the RTL change set that r25's setup classes asked
for: the detector registers the CIR taps and live lanes at its input (S8) and
spreads its sums, peaks and class decision over S9 to S12, stage S2 is gone,
the first-path search registers its row data on arrival with a per-lane
row-84 select register, frame control keeps a region offset register, the
write-back sum masks its addend a cycle early, and the write-back data
registers take the lane clock. Sources: RTL cf8cc69 (the change set without
the later decode fix 0c04707), flow b922875 with the transport groups of
637e138 (u_detector.h_s8, u_detector.y_s8 and u_first_path.read_taps in place
of u_accumulator.y_positions). It ran from synthesis to the global route in a
clone, 116 minutes on a loaded machine (the placement's resize took 79), and
was stopped there as planned.

Figures
=======

The table compares r33 with r30, the last layout of the previous RTL, at the
same stages. Timing is at ss_100C_1v60 on the flow's own parasitics.

.. list-table:: r33 against r30
   :header-rows: 1

   * - Figure
     - r30 (RTL 55a8c13)
     - r33 (RTL cf8cc69)
   * - Cells at synthesis
     - 66,699
     - 67,900
   * - Setup after the tree stage's repair
     - -0.120 ns, 2 endpoints
     - -0.511 ns, 51 endpoints (worst at the GATE pin of a lane clock gate
       clone)
   * - Setup after the global route's repair
     - -0.764 ns, 138 endpoints, TNS -43.2 ns
     - -0.367 ns, 38 endpoints, TNS -8.4 ns
   * - Hold after the global route's repair
     - +0.065 ns
     - +0.100 ns
   * - Global-route wire
     - 7,672,620 um
     - 7,358,877 um
   * - Cells after the global route
     - 90,395
     - 93,013

The tree stage moved 83 h_s8 and 82 y_s8 registers to their loads (463 and
669 um on average); the first path's read_taps stood within the 200 um reach.

Classes
=======

The classes probe (setup_classes, rerouting the global-route database with the
flow's layers) finds 31 failing endpoints, worst -0.450 ns (r30: 160, worst
-0.896 ns). Every class of r30 is gone: the bank-to-detector crossings, the
first-path row select, frame control's region loop, the write-back sum and
the detector's six-way sum.

.. list-table:: Failing endpoints by class after the global route, r33
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
   * - u_bridge.active_bundle[43] to u_detector.reference_scaled
     - 17
     - -0.450
   * - u_detector.y_s8 to u_detector.rail_i_s9, rail_q_s9
     - 9
     - -0.403
   * - u_frame_ctrl.state to u_frame_ctrl.region_offset
     - 4
     - -0.393
   * - u_first_path.threshold to u_first_path.correction
     - 1
     - -0.002

What is left is of a new kind:

- reference_scaled is Dref times CLASS_THR, and one bit of the active
  configuration bundle in the bridge drives the 32 x 4 multiply from across
  the die. The configuration changes only between frames, so a copy of
  CLASS_THR registered in the detector removes the crossing.
- Single bits of y_s8 (y_s8[1], [19], [59]) each feed one rail multiplier,
  whose cells the placement spread; the transport step put each register at
  its loads' centroid, which leaves the far partial products behind a long
  net.
- region_offset's new next-value select is decoded from the frame state.

Not run or not checked
======================

r33 was not routed, so it has no extracted or signed-off figure. The decode
fix 0c04707, which came after r33's RTL, adds a path from the start decision
through the configuration apply select to the correlator's chip decode
registers, and no layout has timed it. The lane clock gate's enable path,
the worst after the tree stage, was repaired by the global route's repair
and is not in the probe's list.
