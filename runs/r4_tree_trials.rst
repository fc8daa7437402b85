Clock-tree trials c9 to c16 and the ECO trials e1 to e9
========================================================

Trials on copies of a placed database, through the clock-tree stage only (``do-4_1_cts`` of ORFS with the committed design configuration and the trial's scripts), judged by the balancer's log lines and by ``make clock-check`` with placement parasitics. c9 to c11 used the p4 placement of run r3, c12 to c15 the placement of run r4 (commit e31a334 and later: chains that end on a register with an enable, the sorter change). Four threads each, six for c14 and c15.

Diagnosis of run r3's tree
--------------------------

With the extracted parasitics of run r3's sign-off run, ``make clock-check`` read 7.66 ns of insertion and 3.31 ns of skew at ss, against 5.00 and 0.64 ns with placement parasitics at the tree. The difference is one wire: the shared gate's output ``shared_clk`` ran from the gate at (1,004.6, 669.1) to its tree's first buffer at (1,819.8, 661.0), 815 um apart, and the routed wire was 3,436 um long, mostly on met1 and met2 (58 met1 and 53 met2 segments), with 0.69 pF and 4.0 kOhm in the SPEF. The global route's guides for that net already held 68 met1 and 53 met2 boxes, although clock nets are given met3 and met4. Every shared register (arbiter, divider, sorter) came about 3 ns after the lanes at ss, which is the port skew of 2.48 ns that sign-off reported on the cluster outputs.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest sink at the balancer, ss (ns)
     - Insertion, ss (ns)
     - Skew, ss (ns)
   * - c9
     - ``repair_clock_nets -max_wire_length 250``
     - 8.27, not converged
     - not measured
     - not measured
   * - c10
     - a clkbuf_16 repeater every 300 um on each gate's wire (4 repeaters)
     - 5.13, not converged
     - 5.46
     - 0.72
   * - c11
     - repeaters every 450 um (one, on the shared gate's wire)
     - 4.61, converged
     - 5.00
     - 0.67
   * - c12
     - c11 on the run r4 placement; split buffers sized to their registers
     - 5.76, not converged
     - 6.03
     - 1.13
   * - c13
     - c12 with the SRAM pins out of the balancer's target
     - 5.76, not converged
     - not measured
     - not measured
   * - c14
     - c13 with the latest leaf named in the log
     - 5.83 on ``clkbalance_0_25``
     - not measured
     - not measured
   * - c15
     - split buffers placed at the centre of their registers
     - 4.76, converged in five passes
     - 5.05
     - 0.57
   * - c16
     - c15 with the mux input hung by estimated arrival (commit 30f9738)
     - 4.67, converged in six passes
     - 4.99
     - 0.62

c9: ``repair_clock_nets`` with a 250 um limit found 48 long clock nets and put 96 buffers into them, the tree's own upper nets as well, which the tree builder had balanced; the balancer then chased the latest sink from 7.38 to 8.27 ns. Only the gates' wires are cut since (``flow/sky130/clock_trunk.tcl``).

c10 and c11: four repeaters cost 0.46 ns of insertion with placement parasitics, and one on the shared gate's wire alone cost nothing against run r3 (5.00 and 0.67 ns). The repeaters are there for the routed wire, which placement parasitics do not see: at 450 um the shared gate drives about half its earlier wire.

c12 to c15: on the new placement the balancer's second pass jumped from 4.63 to 5.83 ns and six passes did not recover. The log of c14 named the latest leaf, ``clkbalance_0_25``, a buffer that the first pass had split off a mixed leaf of the free branch. It stood beside that leaf at (410.8, 462.4) and drove two registers at (1,677.6 to 1,901.2, 27.2 to 54.4), 1,300 um away. Split buffers now sit at the centre of the registers they take (c15), which converged at 4.76 ns, with setup +0.81 ns and hold +0.15 ns after repair. ``make clock-check`` on c15:

.. code-block:: text

   FAIL insertion_slow: 5.045 ns at u_lane1/u_bank0_ram/u_macro/clk1 (12924 flops, 12 macro pins; limit 3.5)
   PASS skew_slow: 0.572 ns, 4.473 at u_lane0/u_region_unit/u_region_buffer/g_entry[11].g_stored.fill_energy[17]$_DFFE_PP_/CLK to 5.045 (limit 0.6)
   PASS capture_order_slow: worst u_lane1/u_cal_ram/u_macro/clk0 ... 0.573 ns to spare
   PASS insertion_fast: 1.942 ns at u_lane0/u_bank1_ram/u_macro/clk1 (12924 flops, 12 macro pins; limit 3.5)
   PASS skew_fast: 0.231 ns, 1.711 at u_divider/stage_q[5][54]$_DFF_P_/CLK to 1.942 (limit 0.6)
   PASS capture_order_fast: worst u_lane0/u_cal_ram/u_macro/clk0 ... 0.120 ns to spare

The release run r4 builds the same tree (its balancer log equals c15's line for line).

c16 (commit 30f9738, after run r4): the test-mode mux input hangs on the free-branch net from which the fabric registers' estimated arrival comes nearest the core registers' mean (floorplan document, Clocks), in place of the nearest free-branch leaf. On run r4's placement the script chose ``clknet_0_core_clk`` (0.970 ns), four clkbuf_16 stages over 1,529 um, with the fabric tree at 1.815 ns below the mux and the core mean at 4.252 ns (estimate 0.183 ns off). The balancer converged at 4.667 ns. A shift-mode session on the tree-stage database (``flow/sdc/tcc_shift.sdc``, ss, placement parasitics) read the worst hold slack:

.. code-block:: text

   c15 (run r4's tree)   u_ahb_slave/state_q[1]$_DFFE_PN0P_/D   -2.07 (VIOLATED)
   c16                   u_ahb_slave/state_q[1]$_DFFE_PN0P_/D   +0.43 (MET)

``make clock-check`` on c16: insertion 4.986 ns and skew 0.615 ns at ss, 1.930 and 0.246 ns at ff, capture order met at both corners (+0.491 and +0.097 ns). The change has not been routed or signed off.

ECO trials
----------

``flow/sky130/eco.tcl`` was tried on run r3's routed database (``5_3_fillcell.odb``), whose routing had been capped at five iterations and held 2,668 violations.

* e1: before the repair the script read -0.84 ns of setup and -0.37 ns of hold at ss with its own extraction, as sign-off did (-0.847 and -0.362). ``repair_design`` resized 192 cells and added 24 buffers for 249 slew and 23 capacitance violations; ``repair_timing`` closed setup (+0.053 ns, five cells resized) and hold (43 buffers). The wires of 404 nets were destroyed. The router then stopped with DRT-1010 (non-orthogonal wire) on 47 nets, mostly reset nets near the die's edges.
* e2: the wires of resized cells' nets destroyed as well (624 nets): 119 DRT-1010 errors, and ``detailed_route`` failed.
* e3: without ``repair_design``, ``repair_timing`` stopped with RSZ-0074 (no tree from the global routes) on a net of the peak slots.

* e4, on a copy of run r4's routed database, which the router had finished with no violations: before the repair the script read +0.65 ns of setup and +0.14 ns of hold, against sign-off's +0.619 and +0.138 ns. ``repair_design`` resized 105 cells and added 34 buffers, and the script then stopped at ``check_placement``: a padding check failed on ``u_lane1/u_bank1_ram/u_macro_52``, a new buffer beside the macro (DPL-0033). The router was not reached.

* e5: e4 with the legality check reported and passed over (``TCC_ECO_PLACEMENT_CHECK=0``): the wires of 320 nets were destroyed, and the router stopped again with DRT-1010 in its first iteration, on ``u_lane1/u_cal_ram/_0_`` and on reset nets near the west edge (``net4537``, ``net4543``, ``net4545``). The same nets in the routed database before the ECO have no diagonal segment (checked by decoding their wires).
* e6: e5 with every wire that global routing's incremental end might leave destroyed after it: it left none (0 nets), and the router stopped with the same DRT-1010 errors (74 of them). The cause is not found.

The ECO was therefore not a stage of the flow after run r4 (runs/r4_release.rst, Diagnosis).

Trials e7 to e9 (after run r4) also start from run r4's ``5_3_fillcell.odb``, six threads, with the parasitics extracted by ``flow/sky130/eco_extract.tcl`` in a session of its own that never writes the database:

* e7: the same repairs as e5, with the ECO session reading the extracted files instead of extracting itself. The router had no DRT-1010 error and finished with no violations in 6 min 42 s: this points to the extraction in the ECO's own session as the cause of the non-orthogonal wires of e1, e2, e5 and e6 on nets that the ECO had not touched; how the extractor changes the wires was not examined. The legality check after the router then failed again on ``u_lane1/u_bank1_ram/u_macro_52``.
* A placement-only session (e8's first part) listed that cell: it is a conb_1 tie cell that neither the ECO nor the legalizer had moved, with the antenna diode ``ANTENNA_5416`` set against its right side by the flow's antenna repair, which runs without the tie cells' padding. The check of trial e4 failed on the routed database as it came from the flow, not on a new buffer as the r4 record says. The ECO's check now runs without that padding, as the flow's checks after routing do, and the ECO checks the padding of tie cells that it adds or moves.
* e8: the legality check passed, and the router finished with no violations after six iterations (869 violations in the first, 15 in the fifth) in 13 min 49 s. ``eco_extract.tcl`` on the result read 105 slew and capacitance violators against 992 before, but the worst slew rose from 2.82 to 8.47 ns and setup fell from +0.65 to +0.29 ns at ss: with the extracted parasitics loaded, the nets that ``repair_design`` creates have none (EST-0027), so it put clkbuf_1 cells (``wire7061`` to ``wire7073``) on long wires. The repairs now run on placement estimates with a 30% margin, and timing repair only on request (``TCC_ECO_TIMING=1``).
* e9: e8 with the repairs on placement estimates and a 30% margin: ``repair_design`` found 104 slew and 20 capacitance violations, resized 69 cells and added 55 buffers; the router finished with no violations after ten iterations, then the ECO's antenna rounds found 34 nets over the ratio, 8 after the first round and none after the second (49 minutes in all on six threads). ``eco_extract.tcl`` on the result: setup +0.66 ns and hold +0.13 ns at ss, but 383 slew and capacitance violator lines against 992, and the worst, ``u_reset_control/_20_/B`` at 2.88 ns, untouched. A session on placement estimates showed why: the net ``u_reset_control/_01_`` (driver ``u_reset_control/_14_``, inv_2, 0.357 pF) is a constant 1 under the SDC's ``set_case_analysis 0`` on ``test_mode``, no timing path passes it, and the resizer passes over constant nets. With ``test_mode`` free in that session, ``repair_design`` sized the inverter to inv_8 and buffered the net, and no slew or capacitance violation was left on placement estimates. The same holds at every repair of the flow, placement and global routing included, which is why run r4's repair left the reset distribution as it was. The ECO now repairs with ``test_mode`` free.
