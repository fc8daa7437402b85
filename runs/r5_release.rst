Run r5: the full flow with the ECO stage
========================================

Run r5 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/`` folder, started at commit 7a75081. Synthesis, scan, placement, the tree, global and detailed routing ran once from that commit, 2 h 31 min on 8 threads (detailed routing 1 h 48 min 50 s). The ECO stage did not exist when the run started: at the end of detailed routing the clone was brought to commit 61f010b, which adds it, and ``make signoff`` was started again; it reran only the new stage and what follows. The ECO stopped twice, and each stop led to a commit (see ECO below); the last start, at commit b9acd64, ran the ECO (about 26 minutes), finishing, the GDS and the sign-off steps. Every stage before the ECO comes from 7a75081, whose flow files up to detailed routing are those of b9acd64.

.. image:: images/r5_routing.png
   :width: 900

The final routing (ORFS's ``final_routing`` picture, reduced): the six SRAMs, the central band with lane 0 above lane 1, the east bay, the pins on the west, east and south edges. The clock nets are in ``images/r5_clocks.png``.

What changed since run r4
-------------------------

* Tree (30f9738): the test-mode mux input hangs on the free-branch net from which the fabric registers' estimated arrival meets the core registers' mean (trial c16, runs/r4_tree_trials.rst).
* Global routing (7a75081): slew and capacitance repair with a 30% margin.
* Detailed routing (7a75081): three post-route antenna rounds in place of two.
* ECO stage (61f010b, 7c3568b, b9acd64): ``flow/sky130/eco_extract.tcl`` and ``flow/sky130/eco.tcl`` between routing and finishing (trials e7 to e9 in runs/r4_tree_trials.rst).

Flow
----

Global placement took 21 min 51 s. The tree: the mux input on ``clknet_0_core_clk`` (0.970 ns, four stages over 1,529 um, fabric tree 1.815 ns, core mean 4.252 ns, the estimate 0.183 ns off), one repeater on the shared gate's 570 um wire, balancing in five passes to a latest sink at 4.667 ns (placement parasitics), 243 balancing buffers, 580 hold buffers before balancing and 64 after: the same tree as trial c16. Global route, 11 min 45 s, without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            274092        131767           48.07%             0 /  0 /  0
   met2            314935        132548           42.09%             0 /  0 /  0
   met3            269735        106570           39.51%             0 /  0 /  0
   met4            171418         23623           13.78%             0 /  0 /  0

The repair at global route with its 30% margin found 333 slew and 39 capacitance violations, resized 266 cells and inserted 110 buffers; hold repair added 10 buffers; antenna repair inserted 4,897 diodes over its rounds. Detailed routing, violations at the end of each iteration:

.. code-block:: text

   route           63,159  37,568  34,768  8,689  1,953  684  290  129  75  32  22  22  0
   antenna round 1 (164 diodes)   8,050  2,656  2,115  325  117  40  14  13  12  12  5  5  0
   antenna round 2 (10 nets, 12 diodes)   812 ... 0
   antenna round 3 (1 net, 1 diode)   ... 0

OpenROAD's own antenna check left one net after the third round.

ECO
---

``eco_extract.tcl`` extracted the slow and fast parasitics of ``5_3_fillcell.odb`` in a session of its own; ``eco.tcl`` read them and reported, before any change (func SDC, scan enable free): setup +0.54 ns, hold +0.11 ns, 147 lines of slew and capacitance violators, the worst ``u_reset_control/_20_/B`` at 2.81 ns. On placement estimates with ``test_mode`` free, ``repair_design`` (30% margin) found 18 slew and 5 capacitance violations, resized 10 cells and inserted 15 buffers; 25 cells were legalized, and the wires of 41 changed nets and 49 nets of neighbouring cells were destroyed.

* Start at 61f010b: the router stopped with DRT-1231 (no access point) on ``u_lane0/u_region_unit/u_peak_slots/boundary_energy[5]``'s reset pin, a net the ECO had not changed. Commit 7c3568b added the neighbours' nets and a retry of ``detailed_route`` in the same session.
* Start at 7c3568b: the first attempt stopped on DRT-1231 at two reset pins (the one above and ``u_registers/threshold_written_q[3]``); the retry in the same session ended its 30 iterations with 500 violations (427 shorts, 73 spacing) on nets all over the die, and the run was stopped in sign-off. Commit b9acd64 lists such cells and runs the stage again instead.
* Start at b9acd64: attempt 1 stopped on the same two pins; attempt 2, with their 12 nets' wires destroyed as well, routed to zero (1,375, 331, 175, 4, 1, 1, 0 violations) and found no antenna violation. ``eco_extract.tcl`` on the result: setup +0.54 ns, hold +0.11 ns, 75 violator lines; the worst are two placement buffers' nets, ``place3778`` and ``place3809`` (1.60 and 1.61 ns, 0.21 pF against 0.20), which the repair on placement estimates judged within its margin.

Sign-off
--------

``signoff run signoff/tcc.toml --record`` (the body of ``make signoff``, ``build/signoff/signoff_tcc.log``), with the pending list of commit 6c9d067:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 160 s
   OPEN  slack        42 of 45 items passed, 169 s
   FAIL  antenna      1 of 2 items passed, 180 s
           fail pending/*: nothing fails under the pending row tcc:antenna: remove the row
   PASS  routing      6 of 6 items passed, 611 s
   FAIL  clocks       13 of 14 items passed, 662 s
           fail pending/*: nothing fails under the pending row tcc:clocks: remove the row
   PASS  lvs          10 of 10 items passed, 862 s
   SIGNOFF FAIL tcc (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

antenna and clocks failed only on their pending rows of run r4, which no longer matched anything: no net is over the antenna ratio, the shift-mode port skew and the clock-pin slew at tt are met. The rows are taken out (commit 091a948). drc passed as well (3 of 3). What stays open:

* slack: hold in shift mode on one endpoint, ``u_bridge/request_q`` to ``u_bridge/u_request_sync/first_stage_q``: -0.036 ns at ss, -0.161 ns at tt, -0.113 ns at ff. At tt the launch clock reaches the fabric register through the test-mode mux at 2.317 ns, the capture clock reaches the synchronizer at 2.959 ns through ``clkbalance_0_31`` (clkbuf_4, 0.810 ns, behind ``clkbuf_2_2__f_core_clk_regs`` with 518 fF). In func mode the path crosses from hclk to core_clk, is bounded by ``set_max_delay`` and has no hold check, so no repair of the flow saw it. run r4's 60 shift-mode misses (-1.769 ns) are gone.
* electrical: 73 pins over the slew limit at ss in both modes (worst 1.606 ns, the antenna diodes on the net of ``place3778``) and 2 over capacitance (``place3778/X`` 212.4 fF, ``place3809/X`` 210.9 fF, against 198.7 fF), against 943 and 49 in run r4. These are the nets that the ECO's repair on placement estimates judged within its margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r4
     - Run r5
   * - Setup WNS, func, ss / tt / ff (ns)
     - +0.619 / +3.60 / +4.71
     - +0.570 / +3.566 / +4.630
   * - Setup WNS, shift, ss (ns)
     - +22.8
     - +21.74
   * - Hold WNS, func, ss / tt / ff (ns)
     - +0.377 / +0.201 / +0.138
     - +0.474 / +0.204 / +0.107
   * - Hold WNS, shift, ss (ns)
     - -1.769 (60 endpoints)
     - -0.036 (1 endpoint)
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Nets over the antenna ratio
     - 1
     - 0
   * - Port skew, core_clk (ns)
     - 2.68 at ss in shift mode, over 1.5
     - 0.190 (sign-off's figure), every mode within its limit
   * - Clock-pin slew, worst (ps)
     - 165.6 at tt (1 pin over 150)
     - 123.9
   * - Slew and capacitance pins over, ss
     - 943 and 49
     - 73 and 2
   * - Insertion delay and skew at ss, extracted (ns), ``make clock-check``
     - 5.16 and 0.69
     - 5.25 and 0.93
   * - Insertion delay and skew at ff, extracted (ns)
     - 1.85 and 0.25
     - 1.90 and 0.34
   * - SRAM capture order, worst margin ss / ff (ns)
     - +0.584 / +0.122
     - +0.460 / +0.069
   * - SRAM read path at ss, read port / read-back (ns, estimate)
     - +4.30 / +4.09
     - +4.33 / +2.98
   * - Power (mW), IR drop
     - 152.5, 0.04%
     - 152.5, 0.04%
   * - Cells synthesized / placed, cell area (um2)
     - 59,372 / 67,816, 716,415
     - 59,372 / 67,327, 716,606
   * - Wire length (um)
     - 2,854,949
     - 2,857,599

Sign-off's own figures for the core clock (``clock_skew_ns`` 0.882, ``clock_latency_ns`` 4.283) are its own measures; the project's clock-tree check is the one named for the specification's limits. The SRAM read path was read with OpenSTA on the final database with sign-off's ss parasitics (the worst path from each macro clock pin, found with ``find_timing_paths``, func SDC); the SRAM Liberty is typical only, so these are estimates. The read-back figure fell from +4.09 to +2.98 ns on ``u_lane1/u_cal_ram`` port 0 and was not traced further.

The project's own steps (``build/signoff/results.txt``): the IHP early run and port check (+5.360 ns core_clk, +8.124 ns hclk, 64,445 cells), the scan shift simulation (8 chains), the four-state reset simulation of the final netlist, the floorplan check, the hand-off views and the idle power (4.423 mW against 103.797 mW, 4.3%) pass. The clock-tree check fails at ss:

.. code-block:: text

   FAIL insertion_slow: 5.247 ns at u_bridge/u_request_sync/first_stage_q$_DFF_PN1_/CLK (12924 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.926 ns, 4.321 at u_bridge/core_read_data_q[3]$_DFFE_PP_/CLK to 5.247 (limit 0.6)
   PASS capture_order_slow: ... 0.460 ns to spare
   PASS insertion_fast: 1.903 ns ... PASS skew_fast: 0.339 ns ... PASS capture_order_fast: ... 0.069 ns to spare

The latest register is the same synchronizer as in the shift-mode hold miss: its balancing buffer, a clkbuf_4, takes 0.81 ns behind a leaf buffer that drives 518 fF (0.38 ns of slew at tt).

Worst paths
-----------

* Setup, func, ss: ``hit0_valid`` to ``u_lane0/u_input_buffer/word[18]``, +0.570 ns, an input port into a lane register.
* Hold, func, ff: ``u_lane1/u_input_buffer/word[10]`` to ``u_lane1/u_time_correction/stage0_word_q[10]``, +0.107 ns; the same pair is the worst at ss (+0.474) and tt (+0.204).
* Hold, shift: ``u_bridge/request_q`` to ``u_bridge/u_request_sync/first_stage_q``, above.

Run time
--------

To the end of detailed routing 2 h 31 min (09:22 to 11:53); the ECO at b9acd64 about 26 minutes; finishing and the GDS 3 minutes; the sign-off steps 35 minutes (``signoff run`` 1,432 s, idle power 634 s after it).

Insertion delay
---------------

A trace of one clock path at ss with sign-off's extracted parasitics, read on run r4's final database (same floorplan, same tree stages; OpenSTA ``report_checks -format full_clock_expanded`` to ``u_lane0/u_region_unit/u_region_buffer/g_entry[16].g_stored.fill_energy[0]``, launch side):

.. code-block:: text

   0.464  0.464  core_clk (in)                      0.220 pF: 1,037 um of wire from the west edge to the centre
   0.463  0.927  clkbuf_0_core_clk/X                input slew 0.578 ns
   0.222  1.149  clkbuf_1_0__f_core_clk/X
   0.579  1.729  u_lane0_gate/u_cell/GCLK            sdlclkp_4 into 400 um of wire
   0.604  2.333  clkbuf_0_lane0_clk/X               208 fF
   0.432  2.765  clkbuf_1_1_0_lane0_clk/X
   0.501  3.266  clkbalance_1_65, clkbalance_0_12   two balancing clkbuf_4
   0.345  3.611  clkbuf_3_4_0_lane0_clk/X
   0.317  3.929  clkbalance_2_169/X                 a third
   0.366  4.295  clkbuf_5_19__f_lane0_clk/X
   0.347  4.642  clkbuf_leaf_276_lane0_clk/X

The balancing buffers bring each branch to the latest one; the root wire, the gate and five levels of clkbuf_16 take 3.8 ns of this path before any balancing. Not tried yet: a repeater next to the clock pin (the root wire alone costs about 0.9 ns with the root buffer's slow input), larger clusters for fewer levels, and moving the capture of the latest branch earlier.
