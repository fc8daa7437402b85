Run r8: the tree of trial t4 through routing and sign-off
=========================================================

Run r8 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clone of commit 1e46366, which adds the far-register chain and the pin repeater to the tree (trial t4, runs/r6_tree_trials.rst). Its ``build/`` folder was seeded with run r7's stages up to placement, whose inputs have the same content at both commits, so ``make`` started at the tree stage (16:07). It ran beside run r7 on eight threads of its own.

.. image:: images/r8_routing.png
   :width: 900

The final routing of the first sign-off (ECO of commit 1e46366), reduced; the clock nets are in ``images/r8_clocks.png``.

Flow
----

The tree is trial t4's: the bridge synchronizer on ``clknet_0_core_clk_regs`` through three stages, the pin repeater at (15.1, 677.6), balancing in five passes to 4.559 ns with 158 buffers (run r7: 4.667 ns, 243 buffers). Global route, 10 min 35 s, without overflow (met1 47.9%, met2 42.0%, met3 39.6%, met4 14.0%); its repair found 341 slew and 39 capacitance violations, resized 269 cells and inserted 112 buffers and 18 hold buffers. Detailed routing took 2 h 2 min:

.. code-block:: text

   route                          63,098  37,753  34,787  9,681  2,603  894  536  187  7  0
   antenna round 1 (74 nets)       6,289   2,062   1,666    453     57   21   18   18  0
   antenna round 2 (11 nets)       1,059     233     195     64     30   26   21   21  0
   antenna round 3 (3 nets)          671     186      94      5      4    4    0
   OpenROAD's antenna check: 0 nets

The ECO (commit 1e46366) sized five drivers, warned that ``u_lane1/u_cal_ram/u_macro`` has no larger size, put the delay cell in front of the synchronizer and inserted 15 buffers. Its router stopped on DRT-1231 twice, at other reset pins than in runs r5 to r7 (``u_lane1/u_histogram/u_bin_buffer/entry_q[12]``, then ``u_lane0/u_region_unit/u_peak_slots/slot_energy[22]``); the third attempt, with both cells' wires destroyed, routed to zero.

Sign-off
--------

The first sign-off (``build/signoff/results.txt``):

.. code-block:: text

   PASS ihp_early 51s
   PASS ihp_port_check 15s
   PASS scan_shift 163s
   PASS reset_x_netlist 15s
   PASS check_floorplan 217s
   PASS views 113s
   FAIL signoff_tcc 1484s (see build/signoff/signoff_tcc.log)
       SIGNOFF FAIL tcc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_tree 100s (see build/signoff/clock_tree.log)
   PASS idle_power

``electrical`` failed on one pin at every corner and in both modes:

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane1/u_cal_ram/u_macro/dout0[11] 54.95 fF (at most 27.56)

The ECO's sizing step had found the violation on the extracted wires, but a macro output cannot be sized, and the repair on placement estimates judged the net within its margin. Commit ce5ce36 puts a buffer beside such a pin.

The clock-tree check, with sign-off's extracted parasitics:

.. code-block:: text

   FAIL insertion_slow: 5.023 ns at u_lane1/u_bank0_ram/u_macro/clk1 (12924 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.793 ns, 4.230 at u_lane0/u_region_unit/u_peak_search/compare_window[6]$_DFFE_PN0P_/CLK to 5.023 (limit 0.6)
   PASS insertion_fast: 1.826 ns ... PASS skew_fast: 0.297 ns
   PASS capture_order_slow: ... 0.464 ns to spare ... PASS capture_order_fast: ... 0.071 ns to spare

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r7
     - Run r8
   * - Insertion delay, ss (ns)
     - 5.247
     - 5.023
   * - Skew, ss (ns)
     - 0.927
     - 0.793
   * - Latest register, ss (ns)
     - 5.247 (the bridge synchronizer)
     - 4.706 (the bridge synchronizer at 4.471)
   * - Insertion delay and skew, ff (ns)
     - 1.903, 0.339
     - 1.826, 0.297
   * - Sign-off's own clock figures, ``clock_latency_ns`` and ``clock_skew_ns``
     - 4.283, 0.882
     - 4.198, 0.454
   * - Setup, func, ss / tt / ff (ns)
     - +0.570 / +3.566 / +4.630
     - +0.626 / +3.594 / +4.708
   * - Hold, ss / tt / ff (ns)
     - +0.474 / +0.203 / +0.107
     - +0.441 / +0.192 / +0.120
   * - Power (mW), idle ratio
     - 152.5, 4.3%
     - 152.2, 4.4%
   * - Placed cells, cell area (um2)
     - 67,328, 716,625
     - 67,376, 716,483

The registers now span 4.23 to 4.71 ns at ss. The skew that is left comes from the SRAM clock pins, which hang one clkbuf_4 (about 0.32 ns) behind their capture registers' leaf on purpose, so the macro of the latest leaf sets both figures.

ECO again at ce5ce36
--------------------

``make signoff`` was started again in the same clone at commit ce5ce36 (19:46), which reran the ECO and what follows. The ECO buffered three SRAM outputs on the extracted wires (``u_lane1/u_cal_ram/u_macro/dout0[11]``, ``dout0[14]`` and ``dout0[31]``) besides the five sizings and the delay cell. Its router stopped on the same two reset pins as before, and the third attempt routed to zero; OpenROAD's antenna check still named one net after the three antenna rounds.

The second sign-off (``build/signoff/results.txt``, 20:46 to 21:07):

.. code-block:: text

   PASS ihp_early 44s
   PASS ihp_port_check 9s
   PASS scan_shift 112s
   PASS reset_x_netlist 9s
   PASS check_floorplan 112s
   PASS views 75s
   FAIL signoff_tcc 985s (see build/signoff/signoff_tcc.log)
       SIGNOFF FAIL tcc (not signed off): 28 passed; failed: antenna; not applicable: frozen, rebuilt, levels, faults, record
   FAIL clock_tree 64s (see build/signoff/clock_tree.log)
   PASS idle_power 363s

``electrical`` passed (19 of 19). ``antenna`` failed on the net that OpenROAD's check had named after the ECO's rounds:

.. code-block:: text

   fail nets: 1 nets break an antenna rule: net5280 on met2 at u_lane1/u_histogram/_2747_/A2 (ratio 613.45, at most 400.00)

The net drives ``u_lane1/u_bank1_ram/read_data[0]``'s scan input and ``u_lane1/u_histogram/_2747_``. The clock-tree check gave the same figures as the first sign-off (5.023 and 0.793 ns at ss). The antenna net stands in ``signoff/pending``; the ECO needs a repair for a net that its rounds leave.

