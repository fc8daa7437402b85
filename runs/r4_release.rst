Run r4: the full flow from a clean checkout, routed to zero violations
======================================================================

Run r4 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone with an empty ``build/`` folder. It was started at commit 0368512, stopped in global placement for the sorter change, started again at e31a334 and stopped in detailed routing for the balancer change, and started a third time at ffb7160. A fault in the Makefile (the synthesis hash was written before the SRAM views existed, fixed since in db5ae12) made that third start rebuild every stage, so every result below comes from ffb7160 alone: synthesis, scan, placement, the tree, routing, the GDS and the sign-off steps. The third start took 3 h 4 min on 8 threads: 2 h 31 min to the GDS, 1 h 48 min of it in detailed routing, and 34 minutes of sign-off steps. ``make signoff`` exits with an error, since sign-off and the clock-tree check fail (7 steps passed, 2 failed).

.. image:: images/r4_routing.png
   :width: 900

The final routing (ORFS's ``final_routing`` picture, reduced): the six SRAMs, the central band with lane 0 above lane 1, the east bay, the pins on the west, east and south edges. The clock nets are in ``images/r4_clocks.png``.

What changed since run r3
-------------------------

* RTL (commit 40cf6d9, under the freeze rule, for the rtl check of run r3): the sorter's queue entries are registers of their own generate blocks.
* Scan (0368512): chains end on a reset register with an enable where there is one. Seven of the eight do; chain 2 ends on ``u_lane0/u_region_unit/u_peak_slots/boundary_time[27]``, a reset register without one.
* Tree (e31a334, ffb7160): a clkbuf_16 repeater on the shared gate's 570 um wire to its first buffer (the lanes' wires are under 450 um); the balancer leaves the SRAM pins out of its target, and places and sizes split buffers at their registers (runs/r4_tree_trials.rst).
* Detailed routing (0368512): up to 30 iterations and two post-route antenna rounds, in place of run r3's cap of five and no rounds.

Flow
----

Placement as in run r3 (``3_3_place_gp`` 19 min 22 s). The tree: one repeater, balancing in five passes to a latest register at 4.761 ns (placement parasitics), 297 balancing buffers, 576 hold buffers before balancing and 136 after. Global route without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            274092        131345           47.92%             0 /  0 /  0
   met2            314935        132511           42.08%             0 /  0 /  0
   met3            269735        106861           39.62%             0 /  0 /  0
   met4            171418         23786           13.88%             0 /  0 /  0

Antenna repair at global route inserted 5,360 diodes over its rounds. Detailed routing, violations at the end of each iteration:

.. code-block:: text

   route           62,800  37,551  35,935  8,649  2,056  749  244  102  48  30  14  0
   antenna round 1 (80 violations, 177 diodes)   6,622  1,669  1,342  212  26 ... 0
   antenna round 2 (6 violations, 10 diodes)       748    164    116   32 ... 0

The first four iterations took 13 to 21 minutes each on 8 threads, the later ones one to five. OpenROAD's own antenna check left one net after the second round.

Sign-off
--------

``signoff run signoff/tcc.toml --record`` (the body of ``make signoff``, ``build/signoff/signoff_tcc.log``):

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 694 s
           fail pending/*: nothing fails under the pending row tcc:routing: remove the row
   FAIL  lvs          10 of 11 items passed, 1111 s
           fail pending/*: nothing fails under the pending row tcc:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1493 s
           fail pending/*: nothing fails under the pending row tcc:drc: remove the row
   OPEN  antenna      0 of 1 items passed, 188 s
   OPEN  slack        42 of 45 items passed, 172 s
   OPEN  clocks       10 of 13 items passed, 577 s
   OPEN  electrical   11 of 19 items passed, 167 s
   SIGNOFF FAIL tcc (not signed off): 22 passed; failed: routing, drc, lvs; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

routing, drc and lvs failed only because their pending rows of run r3 no longer matched anything: the router, the DRC deck and LVS found nothing. The rows are taken out. rtl, structure and crossings, which failed in run r3, pass. With the rows taken out, ``signoff run signoff/tcc.toml --only routing,lvs,drc,antenna`` on the same database (commit 04d1579's pending list) gave:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 151 s
   PASS  routing      6 of 6 items passed, 357 s
   PASS  lvs          10 of 10 items passed, 712 s
   PASS  drc          3 of 3 items passed, 1318 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r3
     - Run r4
   * - Setup WNS, func, ss / tt / ff (ns)
     - -0.847 / +3.38 / +4.66
     - +0.619 / +3.60 / +4.71
   * - Hold WNS, func, ss / tt / ff (ns)
     - -0.362 / -0.213 / -0.031
     - +0.377 / +0.201 / +0.138
   * - Hold WNS, shift, ss (ns)
     - -0.362
     - -1.769 (60 endpoints)
   * - Router violations, DRC, LVS shorts
     - 2,530, 663, 180
     - 0, 0, 0
   * - Nets over the antenna ratio
     - 131
     - 1
   * - Port skew, core_clk, ss (ns)
     - 2.48 (func)
     - 2.68 (shift); func within 0.5
   * - Clock-pin slew at tt (ps)
     - 272.9 (42 pins)
     - 165.6 (1 pin)
   * - Slew and capacitance pins over, ss
     - 1,293 and 117
     - 943 and 49
   * - Insertion delay and skew at ss, extracted (ns), ``make clock-check``
     - 7.66 and 3.31
     - 5.16 and 0.69
   * - Insertion delay and skew at ff, extracted (ns)
     - 2.56 and 1.00
     - 1.85 and 0.25
   * - SRAM capture order, worst margin ss / ff (ns)
     - +0.185 / -0.026
     - +0.584 / +0.122
   * - SRAM read path at ss, read port / read-back (ns, estimate)
     - +4.24 / +3.34
     - +4.30 / +4.09
   * - Power (mW), IR drop
     - 155.4, 0.04%
     - 152.5, 0.04%
   * - Cells synthesized / placed, cell area (um2)
     - 59,533 / 68,853, 727,264
     - 59,372 / 67,816, 716,415
   * - Wire length (um)
     - 3,419,477
     - 2,854,949

The project's own steps (``build/signoff/results.txt``): the scan shift simulation, the four-state reset simulation of the final netlist (every control output and every ``scan_out`` known), the floorplan check, the IHP early run and port check (+5.36 ns core_clk, +8.12 ns hclk, 64,445 cells), the hand-off views and the idle power (4.311 mW idle against 103.836 mW at full load, 4.2%) pass; the clock-tree check fails on insertion (5.156 ns) and skew (0.694 ns) at ss and passes the capture order at both corners and everything at ff.

Worst paths
-----------

* Setup, func, ss: ``hit0_valid`` to ``u_lane0/u_input_buffer/word[8]``, +0.619 ns, an input port into a lane register.
* Hold, func, ff: ``u_lane1/u_region_unit/u_region_buffer/held_time[445]`` to ``held_time[305]``, +0.138 ns.
* Hold, func, ss: ``u_lane0/u_cal_access/ram_write_enable`` to the calibration macro ``u_lane0/u_cal_ram/u_macro``, +0.377 ns.
* Hold, shift, ss: ``ahb_hready`` to ``u_ahb_slave/state_q[0]``, -1.769 ns. The capture clock path, from sign-off's report:

.. code-block:: text

   0.4327 ^ core_clk (in)
   0.9213 ^ delaybuf_2_core_clk/X          six delay buffers that the tree builder
   2.3232 ^ delaybuf_7_core_clk/X          put on the free branch
   2.5505 ^ clkbuf_regs_0_core_clk/X
   4.0466 ^ clkbuf_2_2__f_core_clk_regs/X  (561 fF, 0.82 ns)
   4.9121 ^ clkbalance_0_25/X              the split buffer of trial c14, clkbuf_4
   5.2179 ^ clkhang_hclk_mux/X             the mux input's hang buffer
   5.6615 ^ u_hclk_mux/u_cell/X
   6.6513 ^ u_ahb_gate/u_cell/GCLK
   7.3805 ^ u_ahb_slave/state_q[0]/CLK

  against a launch at 4.1754 ns (the input delay counts from the core registers' mean arrival).

Diagnosis and next steps
------------------------

* Shift mode (slack, clocks): the fabric registers are clocked in shift mode through ``u_hclk_mux``, whose ``core_clk`` input ``clock_attach.tcl`` hangs on the nearest leaf of the free branch. The mux and the fabric tree add 2.5 ns after that leaf, so the fabric registers come 2.7 ns after the core registers' mean, which both the port-skew limit of shift mode (1.5 ns) and the hold checks on the AHB inputs and ``scan_in[7]`` see. The fix is in the tree stage: hang the mux input on a free-branch net that arrives about 2.5 ns before the leaves, with a repeater on the wire to the south-east corner.
* Electrical: 943 pins over the slew limit at ss, the worst on the reset distribution of ``u_reset_control`` and behind ``place*`` buffers, and 49 over capacitance. The repair at global route judged estimated wires. Two examples from the final database: ``u_reset_control/_14_`` (inv_2) drives net ``u_reset_control/_01_``, 2,024 um of wire to four loads between x = 186 and 1,709 um (2.59 ns at ss); ``u_lane0/u_bank1_ram/place5676`` (buf_2) drives 57 pins over 910 um, among them ``u_lane0/u_bank1_ram/u_macro/addr0[5]`` (2.49 ns). The resizer's default wire limit was 3,160 um. ``flow/sky130/eco.tcl`` on a copy of this run's routed database (trial e4) read +0.65 ns setup and +0.14 ns hold before repair, within 0.03 ns of sign-off, repaired 105 cells and added 34 buffers for slew and capacitance, and then failed ``check_placement`` (a padding check on a new buffer beside ``u_lane1/u_bank1_ram``); passed over in trials e5 and e6, the router stopped with DRT-1010 (non-orthogonal wire) on nets whose wires in this database are orthogonal. The ECO is not yet a flow stage.
* Antenna: one net, ``u_lane1/u_histogram/u_bin_buffer/net4160``, ratio 666 against 400 on met3, which the flow's own check also reports after two rounds.
* Clock-pin slew at tt: one pin over 150 ps (``u_bridge/u_request_sync/first_stage_q``, 165.6 ps).
* Insertion delay: 5.16 ns at ss against 3.5 ns (floorplan document, Clocks).
