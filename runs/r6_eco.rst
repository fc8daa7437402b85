Run r6: the ECO stage again on run r5's routed database
========================================================

Run r6 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in run r5's clone, brought to commit 091a948 after run r5's sign-off. Only the ECO stage's inputs had changed (``flow/sky130/eco.tcl``, ``flow/sky130/eco_hold_pins.txt``), so make reran the ECO, finishing, the GDS and the sign-off steps; every stage up to detailed routing is run r5's (commit 7a75081). ECO 23 minutes, finishing and the GDS 5 minutes.

What changed since run r5 (commit a54a9dc)
------------------------------------------

* Before the repair on placement estimates, each driver whose net breaks the slew or capacitance limit on the extracted wires is sized up one step in its family, with ``test_mode`` free.
* A delay cell (``sky130_fd_sc_hd__dlygate4sd3_1``) goes in front of each pin listed in ``flow/sky130/eco_hold_pins.txt``; the list holds ``u_bridge/u_request_sync/first_stage_q``'s D pin, the one shift-mode hold miss of run r5.

ECO
---

.. code-block:: text

   FLW-0941 place5357 sized from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_6
   FLW-0941 u_reset_control/_14_ sized from sky130_fd_sc_hd__inv_2 to sky130_fd_sc_hd__inv_4
   FLW-0941 place3778 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
   FLW-0941 place3809 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
   FLW-0941 place4872 sized from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_6
   FLW-0941 place3776 sized from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
   FLW-0943 delay cell eco_hold_0 in front of u_bridge/u_request_sync/first_stage_q$_DFF_PN1_/D

``repair_design`` on placement estimates then found 16 slew and 5 capacitance violations, resized 8 cells and inserted 15 buffers; 29 cells were legalized and the wires of 48 changed nets and 52 nets of neighbouring cells destroyed. The first attempt stopped on DRT-1231 at the same two reset pins as in run r5; the second, with their cells' 12 nets destroyed as well, routed to zero (1,472, 375, 190, 2, 1, 1, 0 violations) and found no antenna violation. ``eco_extract.tcl`` on the result (func SDC, scan enable free): setup +0.54 ns, hold +0.11 ns, no slew or capacitance violator.

Sign-off
--------

``signoff run signoff/tcc.toml --record`` (the body of ``make signoff``), with the pending list of commit 091a948:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 159 s
           fail pending/*: nothing fails under the pending row tcc:electrical: remove the row
   FAIL  slack        45 of 46 items passed, 163 s
           fail pending/*: nothing fails under the pending row tcc:slack: remove the row
   PASS  antenna      1 of 1 items passed, 282 s
   PASS  clocks       13 of 13 items passed, 471 s
   PASS  crossings    8 of 8 items passed, 610 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  lvs          10 of 10 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1503 s
   SIGNOFF FAIL tcc (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

slack and electrical failed only on their pending rows of run r5: every mode and corner meets setup and hold, and no pin is over the slew, capacitance or fanout limit. crossings passes with the delay cell in front of the synchronizer. The rows are taken out (commit 9bebea8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r5
     - Run r6
   * - Setup WNS, func, ss / tt / ff (ns)
     - +0.570 / +3.566 / +4.630
     - +0.570 / +3.566 / +4.630
   * - Hold WNS, func, ss / tt / ff (ns)
     - +0.474 / +0.204 / +0.107
     - +0.474 / +0.203 / +0.107
   * - Hold WNS, shift, ss / tt / ff (ns)
     - -0.036 / -0.161 / -0.113 (1 endpoint)
     - +0.474 / +0.203 / +0.107
   * - Slew and capacitance pins over, every corner
     - 73 and 2 (ss)
     - 0 and 0 (worst slew 1.343 ns, an SRAM address pin, at ss)
   * - Router violations, DRC, LVS, antenna nets
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Placed cells, cell area (um2), wire length (um)
     - 67,327, 716,606, 2,857,599
     - 67,328, 716,625, 2,857,443
   * - Power (mW), IR drop
     - 152.5, 0.04%
     - 152.5, 0.04%

The project's own steps (``build/signoff/results.txt``): the IHP early run and port check (+5.360 ns core_clk, +8.124 ns hclk), the scan shift simulation (8 chains), the four-state reset simulation of the final netlist, the floorplan check, the hand-off views and the idle power (4.423 mW against 103.797 mW, 4.3%) pass. The clock-tree check fails at ss as in run r5 (insertion 5.247 ns, skew 0.927 ns; ff 1.903 and 0.339 ns; capture order +0.460 ns at ss and +0.069 ns at ff): the ECO touched no clock net.

Sign-off with the new pending list
----------------------------------

With the two rows taken out, ``signoff run signoff/tcc.toml --out build/signoff_final --record`` ran in the same clone at commit 9bebea8 on the same database (26 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        45 of 45 items passed, 177 s
   PASS  crossings    8 of 8 items passed, 345 s
   PASS  antenna      1 of 1 items passed, 345 s
   PASS  clocks       13 of 13 items passed, 517 s
   PASS  routing      6 of 6 items passed, 996 s
   PASS  lvs          10 of 10 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1567 s
   SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures. The project's own clock-tree check still fails at ss (above); it is not part of the ``signoff`` command's verdict. ``make signoff`` itself has not run through in one start: the stages up to detailed routing ran once in run r5, the ECO four times across runs r5 and r6, and this last sign-off was started by hand.
