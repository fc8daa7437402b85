Clock-tree trials u1 to u8
==========================

These trials start from run r8's ``3_place.odb`` (run r7's placement, commit 8371b7f) and run the clock-tree stage only (ORFS's ``do-4_1_cts`` with the trial's hooks, four threads). Each is judged by ``make clock-check`` on the stage's database with placement parasitics, and by the balancer's log lines. The baseline is run r8's own ``4_1_cts.odb`` (the tree of commit 1e46366), read the same way. Trials u1 to u3 came before the budget below, the rest were built to it.

Where the delay goes
--------------------

A walk of run r8's final database with sign-off's ss parasitics (late derate) along the path to the latest sink, ``u_lane1/u_bank0_ram/u_macro/clk1``:

.. code-block:: text

   clkbuf_0_core_clk/A                 0.507  port, clkbuf_8 driver, pin repeater, 1 mm of root wire
   u_lane1_gate/u_cell/CLK             1.111  two root buffers
   clkbuf_0_lane1_clk/A                1.738  sdlclkp_4
   clkbuf_leaf_385_lane1_clk/A         4.221  five tree levels, two of them balancing clkbuf_4
   u_lane1/u_bank0_ram/read_data[12]   4.705  leaf, 15 loads
   u_lane1/u_bank0_ram/u_macro/clk1    5.023  SRAM hang buffer (clkbuf_4)

The free branch is no better: the tree builder put six clkbuf_16 delay buffers (1.8 ns) ahead of its own H-tree to match the gated trees. Every stage costs 0.23 to 0.6 ns at ss, so the count of stages sets the figure.

Budget
------

The budget counts from the ``core_clk`` port to the latest sink, at ss with placement parasitics. It adds up to about 3.2 ns, so that the 0.25 ns that extraction added in runs r6 and r8 still fits under 3.5 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Sum (ns)
     - Trial u7 (ns)
     - Sum, u7 (ns)
   * - Port driver and pin repeater
     - 0.45
     - 0.45
     - 0.49
     - 0.49
   * - Root wire and one root buffer beside the gates
     - 0.35
     - 0.80
     - 0.41
     - 0.90
   * - Gate (sdlclkp_4) with one load beside it
     - 0.35
     - 1.15
     - 0.34
     - 1.25
   * - Gate buffer, 8 regions
     - 0.45
     - 1.60
     - 0.82
     - 2.06
   * - Region, up to 6 spines
     - 0.40
     - 2.00
     - 0.65
     - 2.71
   * - Spine, up to 16 leaves
     - 0.40
     - 2.40
     - 0.67
     - 3.38
   * - Leaf, about 13 registers
     - 0.45
     - 2.85
     - 0.50
     - 3.88
   * - SRAM hang buffer
     - 0.30
     - 3.15
     - 0.28
     - 4.16

The root, the gate and the leaf meet their budget. The three stages between the gate and the leaves each take 0.25 to 0.35 ns more, because their nets span the lane: the gate buffer drives eight region buffers spread over the 1,977 um width of the die, and a region or a spine still covers a few hundred micrometres.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Insertion / skew, ff (ns)
     - Balancing buffers
   * - base
     - run r8's tree stage (commit 1e46366)
     - 4.783
     - 0.517
     - 1.864 / 0.216
     - 158
   * - u1
     - gated trees rebuilt above the leaves: a buffer beside each gate, regions of up to six spines, spines of up to 16 leaves; root and free branch as built
     - 4.584
     - 0.524
     - 1.783 / 0.209
     - 113
   * - u2
     - root and free branch rebuilt too, each gate's buffer driving regions of 32 leaves, leaf clusters of 30 within 100 um
     - 5.768
     - 2.370
     - 2.196 / 0.881
     - 158
   * - u3
     - u2 with the new root buffer left out of the balancer's walk
     - 4.413
     - 1.030
     - 1.714 / 0.407
     - 160
   * - u4
     - u3 with the tree builder's own leaf clusters
     - 4.358
     - 0.598
     - 1.695 / 0.246
     - 460
   * - u5
     - root and free branch as in u3, gated trees as in u1
     - 4.159
     - 0.582
     - 1.628 / 0.246
     - 161
   * - u6
     - u5 with spines of 10 leaves and regions of 4 spines
     - 4.391
     - 0.825
     - 1.701 / 0.324
     - 161
   * - u7
     - u5 with parasitics estimated again after the rebuild (commit 236574b)
     - 4.163
     - 0.621
     - 1.629 / 0.262
     - 165
   * - u8
     - u7 with a balancing threshold of 0.25 ns instead of 0.30 ns
     - 4.166
     - 0.625
     - 1.619 / 0.252
     - 121

The capture order passed in every trial (u7: 0.493 ns to spare at ss and 0.091 ns at ff). Worst setup slack after the stage's repair was +0.77 ns in the baseline and +0.92 ns in u7, hold +0.15 ns in both.

In u1 the latest sink moved to the free branch (``clkbuf_leaf_46_core_clk_regs``, 4.352 ns at the balancer), behind the tree builder's six delay buffers, and every gated branch was delayed to it. That made three attempts:

* Attempt 1 (u1): shallow gated trees over the tree builder's leaves. The free branch's delay chain then set the insertion delay.
* Attempt 2 (u2 to u4): the root and the free branch rebuilt as well, with only a gate buffer and regions above the leaves. In u2 the balancer counted only the free branch below the new root buffer, found it early and delayed the whole tree in every pass (as trial t1 had done with the pin repeater), so the root buffer is now left out of its walk. With 16 to 24 loads spread over a lane, each region net took 1.0 to 1.2 ns at ss.
* Attempt 3 (u5 to u7): the root and free branch of attempt 2 with the three levels of attempt 1. This is the best of the three, 0.62 ns below the baseline, and it went into commit 236574b. Smaller groups (u6) added stages without making them faster.

In u5 ``clock_attach.tcl`` read the core registers' mean arrival as 1.776 ns, because the rebuilt nets had no parasitics yet, and hung the mux input 1.9 ns away from the core mean. Since u7 the parasitics are estimated again after the rebuild, and the mean reads 3.486 ns.

What limits it
--------------

At 4.16 ns with placement parasitics the tree still misses 3.5 ns by 0.66 ns, and skew sits at the limit. The registers span 3.54 to 3.88 ns; the SRAM pins, one clkbuf_4 after their capture registers' leaf, set both figures. The ``u_bridge`` and ``u_registers`` flops of the free branch stay at 3.54 ns because they lie within the balancer's threshold (0.30 ns) of the latest register leaf; the SRAM pins come 0.28 ns after that leaf, and the skew counts both. The balancer had not converged after its six passes (nine branches still delayed in the last one), but that is not the cause: in trial u9 (below) twelve passes converged and the skew did not change. Meeting the budget needs the three middle stages at about 0.4 ns each, which means nets of about half today's wire, and so more of them in parallel at each level rather than fewer levels. These figures are placement estimates; run r9 carries u7 through routing and sign-off.

Trials u9 and u10
-----------------

After run r9, trials u9 and u10 ran the clock-tree stage of commit 3d41c98 on run r9's own placement, with their changes in a clone and not committed. Trial u9 allowed twelve balancing passes instead of six. The balancer converged after nine passes (no branch delayed in the ninth), and the figures with placement parasitics stayed where run r9's own tree stage put them:

.. list-table::
   :header-rows: 1

   * - Tree stage on run r9's placement
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Balancing buffers
   * - run r9 (six passes)
     - 4.146
     - 0.584
     - 160
   * - u9 (twelve passes)
     - 4.146
     - 0.581
     - 169

So the skew is set by the threshold and the SRAM hang, not by the passes.

Trial u10 lowered the threshold to 0.17 ns with twelve passes, so that the registers would end within the skew limit of the SRAM pins. A balancing step (a clkbuf_4, 0.21 to 0.25 ns at ss) is then longer than the threshold, and branches were pushed past the latest one: the balancer's latest sink climbed in every pass after the eighth (4.396, 4.453, 4.505, 4.579 ns), it put in 1,687 buffers, and the tree read 5.022 ns and 0.654 ns at ss. A lower threshold needs a finer step than a clkbuf_4, for example a smaller delay cell, and has not been tried with one.

