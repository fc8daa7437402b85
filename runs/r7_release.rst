Run r7: make signoff in one start from a clean checkout
=======================================================

Run r7 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 8371b7f with an empty ``build/`` folder, started once at 15:35 and left alone to the end, 3 h 47 min in all. It rebuilt everything: the kit copies, synthesis, floorplan, placement, the tree, global and detailed routing, the ECO, finishing and the GDS, then the sign-off steps. Run r8 ran beside it on another eight threads from 16:07, so the detailed routing took longer than in run r5.

.. image:: images/r6_routing.png
   :width: 900

Its layout is run r6's: the placement, the tree and the detailed routing databases have the same sha1 as run r5's (``3_place.odb``, ``4_1_cts.odb``, ``5_2_route.odb``), and the ECO's database gave the same sign-off figures as run r6's, to the last digit of ``runs/signoff.csv``. The picture above is run r6's.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Result
   * - Synthesis, floorplan
     - 2 min
     - 59,372 cells
   * - Global placement, repair, detailed placement
     - 24 min
     - same database as run r5
   * - Tree
     - 4 min 21 s
     - same database as run r5: balancing to 4.667 ns, 243 buffers
   * - Global route
     - 10 min 46 s
     - no overflow (met1 48%, met2 42%, met3 40%, met4 14%)
   * - Detailed route and antenna rounds
     - 1 h 57 min 45 s
     - 0 violations, same database as run r5
   * - ECO
     - 24 min
     - attempt 1 stopped on DRT-1231 at the reset pins of ``u_lane0/u_region_unit/u_peak_slots/boundary_energy[5]`` and ``u_registers/threshold_written_q[3]``, as in runs r5 and r6; attempt 2 routed to zero
   * - Finishing, GDS
     - 3 min
     -
   * - Sign-off steps
     - 41 min (18:42 to 19:23)
     - below

Sign-off
--------

``build/signoff/results.txt``:

.. code-block:: text

   PASS ihp_early 61s
   PASS ihp_port_check 16s
   PASS scan_shift 195s
   PASS reset_x_netlist 22s
   PASS check_floorplan 257s
   PASS views 135s
   PASS signoff_tcc 1758s
       SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_tree 103s (see build/signoff/clock_tree.log)
   PASS idle_power 529s

``make signoff`` ends with an error because the clock-tree step fails: the project's own check of the specification's insertion delay and skew, whose misses stand in ``signoff/pending``. Every other step passed. The clock-tree check gave run r6's figures:

.. code-block:: text

   FAIL insertion_slow: 5.247 ns at u_bridge/u_request_sync/first_stage_q$_DFF_PN1_/CLK (12924 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.927 ns, 4.321 at u_bridge/core_read_data_q[3]$_DFFE_PP_/CLK to 5.247 (limit 0.6)
   PASS insertion_fast: 1.903 ns ... PASS skew_fast: 0.339 ns
   PASS capture_order_slow: ... 0.460 ns to spare ... PASS capture_order_fast: ... 0.069 ns to spare

Sign-off's figures: setup +0.570 / +3.566 / +4.630 ns in func mode at ss / tt / ff and +21.74 ns in shift mode at ss; hold +0.474 / +0.203 / +0.107 ns in both modes; 0 router violations, 0 DRC, LVS clean, no antenna, slew, capacitance or fanout violation; power 152.5 mW, IR drop 0.04%; 59,372 synthesized and 67,328 placed cells, 716,625 um2; coverage 99.62% of lines and 99.00% of branches; mutants 27 of 30 and 19 of 20. These are run r6's figures, now from one start.
