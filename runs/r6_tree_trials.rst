Clock-tree trials t1 to t5
==========================

These trials start from run r5's ``3_place.odb`` (commit 7a75081, whose placement inputs are those of commit 8371b7f) and run the clock-tree stage only (``do-4_1_cts`` of ORFS with the trial's hooks, four threads, three for t3 and t5). Each is judged by the balancer's log lines and by ``make clock-check`` on the stage's database with placement parasitics. The baseline is ``make clock-check`` on run r5's own ``4_1_cts.odb``.

Diagnosis
---------

A walk of the core clock network on run r6's final database with sign-off's ss parasitics showed two causes of the skew miss and part of the insertion delay:

* The one free-branch register of the east bay, ``u_bridge/u_request_sync/first_stage_q``, hung on ``clknet_2_2__leaf_core_clk_regs`` at the west end of the free branch. The balancer moved it to a clkbuf_4 of its own, at the register, 1,650 um from the leaf buffer. That wire put 0.487 pF on the leaf net, slowed its eight other leaves, and the register's clock came at 5.247 ns, the latest sink (the next one, an SRAM pin, at 5.030 ns).
* The port's driving cell (clkbuf_8 in the SDC) drove the 1,037 um root wire alone: 0.445 ns to the root buffer's pin and 0.914 ns at its output.

The same walk found 34 lane-tree nets whose loads sit 300 to 870 um from their driver, mostly the last H-tree level west of the SRAMs driving leaf buffers east of them (``clkbuf_5_31__f_lane0_clk``: 26 leaves 727 um away, 0.80 ns, and 0.70 ns more in each leaf).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest sink at the balancer, ss (ns)
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Balancing buffers
   * - base
     - run r5's tree stage (commit 7a75081)
     - 4.667
     - 4.986
     - 0.615
     - 243
   * - t1
     - the far register on a repeated chain, a repeater beside the pin, a repeater at the centre of every group of loads more than 300 um from its driver (32)
     - 5.465 to 6.469, not converged
     - 7.040
     - 1.741
     - 243
   * - t2
     - t1, the balancer leaves the pin repeater out, group repeaters only for eight loads or more (19)
     - 4.834
     - 5.125
     - 0.589
     - 261
   * - t3
     - t2 without group repeaters
     - 4.650, on the far register's chain
     - 4.901
     - 0.549
     - 239
   * - t4
     - t3, the chain starts on the net whose estimate comes nearest before the core mean (commit 1e46366)
     - 4.559
     - 4.783
     - 0.517
     - 158
   * - t5
     - t4 with ``-sink_clustering_size 30 -sink_clustering_max_diameter 100``
     - 4.518
     - 4.809
     - 0.592
     - 122

In t1 the balancer added a clkbuf_4 ahead of the pin repeater in every pass, and every sink moved by one step. Its walk from the leaves up stops at the clock gates, so above the gates only the free branch counted, and the free branch was early. The balancer now leaves the pin repeater out.

The group repeaters did not pay. In t2 ``clkbuf_5_21__f_lane1_clk`` drove its repeater in 0.35 ns less than it had driven 23 leaves, but the repeater took 0.68 ns and the leaves 0.47 ns, and the leaf ``clkbuf_leaf_355_lane1_clk`` came at 4.836 ns against 4.631 ns without it. With placement parasitics a clkbuf_16 drives 660 um of wire and 23 leaf inputs nearly as fast as two stages do, which is what trials c10 and c11 found for the gates' wires. They were taken out.

In t3 the chain of the far register started on ``clknet_1_1_0_core_clk_regs`` (3.256 ns, four stages over 1,566 um) and ended 0.43 ns after the core mean, which made it the balancer's target. In t4 the chain starts on ``clknet_0_core_clk_regs`` (2.899 ns, three stages over 1,228 um, estimate 0.45 ns before the mean) and the balancer adds the rest:

.. code-block:: text

   [INFO FLW-0919] clock_attach.tcl: u_bridge/u_request_sync/first_stage_q$_DFF_PN1_ on clknet_0_core_clk_regs (2.899 ns), 3 stages over 1228 um, core mean 4.252 ns, estimate off by 0.453 ns
   [INFO FLW-0920] clock_trunk.tcl: repeater beside the core_clk pin at (15.1, 677.6)
   [INFO FLW-0912] clock_balance.tcl: pass 5, latest sink 4.559 ns on clkbuf_leaf_355_lane1_clk, 984 leaves, 0 branches delayed, 0 split
   FAIL insertion_slow: 4.783 ns at u_lane1/u_bank0_ram/u_macro/clk1 (12924 flops, 12 macro pins; limit 3.5)
   PASS skew_slow: 0.517 ns, 4.266 at u_lane0/u_region_unit/u_region_buffer/held_energy[559]$_DFFE_PP_/CLK to 4.783 (limit 0.6)
   PASS insertion_fast: 1.864 ns ... PASS skew_fast: 0.216 ns
   PASS capture_order_slow: ... 0.498 ns to spare ... PASS capture_order_fast: ... 0.100 ns to spare

The pin repeater saved 0.07 ns at the root buffer's output (0.986 to 0.915 ns, t3 against the baseline, placement parasitics); it drives the 1 mm wire in 0.47 ns itself. After repair the stage's worst setup slack was +0.77 ns (baseline +0.80 ns) and hold +0.15 ns in both.

Larger leaf clusters (t5) halved the lane trees' leaves (390 and 395 to 182 and 181) but did not shorten the latest path, and skew grew, so they were not kept.

What is left
------------

These figures use placement parasitics. In run r5 the same check gave 4.986 and 0.615 ns at the tree stage against 5.247 and 0.927 ns with sign-off's extracted parasitics, so the routed figures will be higher. Run r8 carries t4 through routing and sign-off. The insertion delay stays about 1.3 ns over the specification at ss: the root wire and root buffers take 0.9 ns, the gate 0.6 ns, and the lane trees 2.6 to 2.8 ns in five levels and a leaf.
