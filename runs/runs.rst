Runs
====

One row per run of the sky130 flow that decided something. Timing is the flow's own figure at ss_100C_1v60 (setup) and both corners (hold), before extraction, except in rows that name sign-off. Area is the standard-cell area with taps and buffers. Records of each run are beside this table. ``runs/signoff.csv`` is generated: ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``) writes it, and the committed copy holds the figures of run r16.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - b6c741b
     - detailed placement
     - -3.76
     - -122.2
     - +0.09
     - not run
     - not run
     - not kept
     - p1_place_abc.rst
   * - p2
     - b6c741b
     - detailed placement
     - +1.97
     - 0
     - +0.12
     - not run
     - not run
     - 693,149
     - p2_place_noabc.rst
   * - r1
     - b6c741b
     - global route, stopped
     - +0.26
     - 0
     - +0.15
     - 20,224 after 55 iterations, not converging
     - not run
     - not read
     - r1_cts_grt.rst
   * - p3
     - b6c741b
     - detailed placement
     - +2.26
     - 0
     - +0.07
     - 0 (before the clock tree)
     - not run
     - 688,145
     - p3_place_channels.rst
   * - p4
     - b6c741b
     - detailed placement
     - +2.04
     - 0
     - not read
     - not run
     - not run
     - not read
     - the p3 flow with chains ending on reset flip-flops; no record of its own
   * - r2
     - b6c741b
     - global route, stopped
     - +0.33 (after the tree)
     - 0
     - +0.15
     - 26,414 at iteration 15, not converging
     - not run
     - not read
     - r2_tree_trials.rst
   * - r3
     - b6c741b
     - GDS and sign-off (routing capped at five iterations)
     - -0.847 (sign-off, ss)
     - -32.6
     - -0.362 (ss), -0.031 (ff)
     - 0 at global route
     - 2,530 router, 663 DRC
     - 727,264
     - r3_route.rst
   * - c9 to c15, e1 to e4
     - b6c741b (c9 to c11, e1 to e3), 40cf6d9 (c12 to c15, e4)
     - clock-tree trials to ``4_1_cts``; ECO trials on routed copies
     - see the record
     - see the record
     - see the record
     - not run
     - not run
     - not read
     - r4_tree_trials.rst
   * - r4
     - 40cf6d9
     - GDS and sign-off, every stage from a clean checkout at ffb7160
     - +0.619 (sign-off, func, ss)
     - 0
     - +0.138 (func, ff); -1.769 (shift, ss)
     - 0 at global route
     - 0 router, 0 DRC
     - 716,415
     - r4_release.rst
   * - c16, e5 to e9
     - 40cf6d9
     - clock-tree trial c16 on run r4's placement; ECO trials e5 to e9 on run r4's routed database
     - see the record
     - see the record
     - see the record
     - not run
     - e7 to e9: 0 router violations after the ECO
     - not read
     - r4_tree_trials.rst
   * - r5
     - 40cf6d9
     - GDS and sign-off from a clean checkout, routing at 7a75081, ECO and sign-off at b9acd64
     - +0.570 (sign-off, func, ss)
     - 0
     - +0.107 (func, ff); -0.161 (shift, tt, 1 endpoint)
     - 0 at global route
     - 0 router, 0 DRC, 0 antenna
     - 716,606
     - r5_release.rst
   * - r6
     - 40cf6d9
     - ECO, GDS and sign-off at 091a948 on run r5's routed database; sign-off again at 9bebea8 with the new pending list: SIGNOFF PASS
     - +0.570 (sign-off, func, ss)
     - 0
     - +0.107 (ff, func and shift)
     - 0 at global route (run r5)
     - 0 router, 0 DRC, 0 antenna
     - 716,625
     - r6_eco.rst
   * - t1 to t5
     - 40cf6d9
     - clock-tree trials to ``4_1_cts`` on run r5's placement (t4 is commit 1e46366)
     - t4: +0.77
     - not read
     - t4: +0.15
     - not run
     - not run
     - not read
     - r6_tree_trials.rst
   * - r7
     - 40cf6d9
     - ``make signoff`` in one start from a clean checkout at 8371b7f: SIGNOFF PASS; the own clock-tree check fails at ss
     - +0.570 (sign-off, func, ss)
     - 0
     - +0.107 (ff, func and shift)
     - 0 at global route
     - 0 router, 0 DRC, 0 antenna
     - 716,625
     - r7_release.rst
   * - r8
     - 40cf6d9
     - ``make signoff`` at 1e46366 from run r7's placement (tree of trial t4): SIGNOFF FAIL on one SRAM output's capacitance; ECO and sign-off again at ce5ce36: SIGNOFF FAIL on one antenna net; clock check 5.023 / 0.793 ns at ss
     - +0.626 (sign-off, func, ss)
     - 0
     - +0.120 (ff, func and shift)
     - 0 at global route
     - 0 router, 0 DRC; 1 antenna net after the second ECO
     - 716,483
     - r8_tree.rst
   * - e10
     - 40cf6d9
     - ECO, finishing and sign-off at 9d5953a on run r8's routed database: hold search and antenna rounds; SIGNOFF FAIL on a stale pending row, a killed coverage compile and the record
     - +0.626 (sign-off, func, ss)
     - 0
     - +0.121 (ff)
     - not run
     - 0 router, 0 DRC, 0 antenna
     - not read
     - e10_eco_trial.rst
   * - u1 to u8
     - 40cf6d9
     - clock-tree trials to ``4_1_cts`` on run r8's placement; u7 is commit 236574b
     - u7: +0.92
     - not read
     - u7: +0.15
     - not run
     - not run
     - not read
     - r9_tree_trials.rst
   * - r9
     - 40cf6d9
     - ``make signoff`` in one start from a clean checkout at 860d26a: SIGNOFF PASS; the own clock-tree check fails at ss (4.451 / 0.893 ns)
     - +1.094 (sign-off, func, ss)
     - 0
     - +0.037 (shift, ff)
     - 0 at global route
     - 0 router, 0 DRC, 0 antenna
     - 716,625
     - r9_release.rst
   * - w1 to w11
     - 40cf6d9
     - clock-tree trials to ``4_1_cts`` on run r9's placement; w9 is commit 46369a7 (3.635 / 0.524 ns at ss, placement parasitics)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - r10_tree_trials.rst
   * - r10
     - 40cf6d9
     - ``make signoff`` from a clean checkout of 46369a7, stopped in the ECO when the machine was replaced; its build folder was lost with the machine
     - not read
     - not read
     - ECO search: -0.440 (shift), 51 endpoints
     - 0 at global route
     - 0 router violations after detailed route (1 h 23 min)
     - not read
     - r11_release.rst (Run r10)
   * - r11
     - 40cf6d9
     - ``make signoff`` in one start from a clean checkout of 6cf8ab8: SIGNOFF FAIL, 53 clock nets open after detailed routing (the upper nets with the double-width rule among them); routing, drc, lvs, parasitics, slack, clocks, electrical fail
     - -1.050 (sign-off, func, ss; nets open)
     - not read
     - -0.296 (func, ss; nets open)
     - 0 at global route
     - 0 router violations reported; sign-off: 53 opens, 116 min-area shapes
     - not read
     - r11_release.rst
   * - n12
     - 40cf6d9
     - trial of commit c62de7f with the upper clock nets' rule on (``TCC_CLOCK_NDR=1``, six threads) beside run r12, to find run r11's opens; stopped in detailed routing to give run r12 the cores, so it shows nothing
     - not read
     - not read
     - not read
     - 0 at global route (117 nets on the rule)
     - not run to the end
     - not read
     - r12_release.rst (Machine load)
   * - r12
     - 40cf6d9
     - ``make signoff`` in one start from a clean checkout of c62de7f (the rule off): routed and the ECO clean, stopped in finishing on PSM-0069 at a probe cell that the ECO's repair had used (fix 0a89530, not run); no sign-off
     - not read
     - not read
     - ECO search: -0.314 (shift, ss), 45 endpoints; func none
     - 0 at global route
     - 0 router violations after detailed route (1 h 59 min) and after the ECO; no antenna net
     - not read
     - r12_release.rst
   * - r13
     - 3fee11a
     - ``make signoff`` in one start from a clean checkout of 3fee11a (the bridge's reset repair, ``hresetn`` timed as an ``hclk`` input); routed to zero violations, stopped by hand in the ECO's second antenna round to land the session; no sign-off
     - no violation at global route
     - 0 at global route
     - ECO search: -0.046 (shift, ff), 41 endpoints; func none
     - 0 at global route
     - 0 after detailed route and after the ECO's first routing
     - not read
     - r13_release.rst
   * - r14
     - 3fee11a
     - ``make signoff`` in one start from a clean checkout of 3f42ada (same flow-stage inputs as run r13; pulled to d3c54aa, a testbench commit, during detailed routing); routed to zero violations; the ECO's first routing to zero, then antenna rounds of 14, 12 and 4 nets; stopped by hand in the fourth round to land the session; no sign-off
     - no violation at global route
     - 0 at global route
     - ECO search: -0.046 (shift, ff), 41 endpoints; func none
     - 0 at global route (total usage 38.33%)
     - 0 after detailed route and its three antenna rounds (route stage 3 h 3 min), 0 after the ECO's first routing
     - not read
     - r14_release.rst
   * - r15
     - 3fee11a
     - ``make signoff`` in one start from a clean checkout of 5716c2e, pulled during global placement to a3de64f (no antenna rounds in the route stage); SIGNOFF FAIL, 27 passed: 18 pins over the slew limit at ss on two wire-bound nets that the ECO had only sized (mended by 36ec147), and a crossing entry that named the status register by its RTL name (mended by 2efdcdc)
     - +0.692 (sign-off, ss)
     - 0
     - +0.043 (sign-off, shift, ff); ECO search: -0.045 (shift, ff), 38 endpoints
     - 0 at global route (total usage 38.33%)
     - sign-off: 0 router violations, 0 DRC, LVS clean, 0 antenna nets; route stage 1 h 11 min
     - 7.099e5 (sign-off, as printed)
     - r15_release.rst
   * - r16
     - 3fee11a
     - ``make signoff`` in a clean clone of 36ec147 (pulled to 2efdcdc during the ECO) whose ``build/`` was a copy of run r15's, so the ECO (halfway buffers on four wire-bound nets), finishing and sign-off ran again on run r15's routed database; SIGNOFF PASS, 29 passed; own clock-tree check fails at ss (4.028 / 0.758 ns)
     - +0.691 (sign-off, ss)
     - 0
     - +0.035 (sign-off, shift, ff); ECO search: -0.045 (shift, ff), 38 endpoints
     - 0 at global route (run r15's)
     - sign-off: 0 router violations, 0 DRC, LVS clean, 0 antenna nets; ECO antenna rounds 87, 13, 1 nets
     - 709,988 (sign-off)
     - r16_release.rst
