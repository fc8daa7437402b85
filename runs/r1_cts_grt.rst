Run r1: clock tree and global route on p2
=========================================

The placed database of p2 was taken through clock tree synthesis and global routing, to judge the floorplan before any detailed routing.

Clock tree
----------

TritonCTS built separate trees for the macro clock pins and the registers of each branch (``core_clk``, ``lane0_clk``, ``lane1_clk``, ``shared_clk``, ``fabric_clk``, ``ahb_clk``). The flow's post-tree repair then met its own estimate of timing:

.. code-block:: text

   worst slack max -0.94    (before repair)
   worst slack min -1.20
   worst slack max  0.26    (after repair_timing)
   worst slack min  0.15

The tree itself misses the specification by far:

.. code-block:: text

   Clock core_clk
      5.75 source latency u_clock_control/lane_running[0]$_SDFF_PP1_/CLK ^
     -1.62 target latency u_lane0_gate/u_cell/CLK ^
      4.50 setup skew

Insertion delay reaches 5.75 ns against 3.5 ns, and the skew 4.5 ns against 0.6 ns. The free branch and the gated branches were built as independent trees, with nothing to balance them against each other or against the SRAM clock pins. The order of arrival at the SRAM clock pins and their capture registers was not measured.

Global route
------------

Global routing did not converge. Total overflow over the extra iterations:

.. list-table::
   :header-rows: 1

   * - Extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Overflow
     - 6,034
     - 4,221
     - 8,167
     - 6,053
     - 18,113

Most of it (87 to 95%) was reported at zero capacity over the SRAMs, whose LEF obstructs 97 to 99% of met1 to met4, so it is where the router put what the channels could not carry. The overflow at non-zero capacity (764 to 1,111) lay in the south edge channel under lane 1's bank macros (horizontal) and in the vertical channel between bank 0 and bank 1, in both rows. After the 30 extra iterations the router relaxed the clock nets' spacing rules and started another round, which ended its 25th iteration with 20,224 of overflow. The run was stopped there, after 90 minutes of global routing, and no detailed routing was started.

Cause and next step: every signal between the band and an edge channel must pass through a 61 um vertical channel or the west channel, since nothing crosses a macro. The outputs of the capture registers beside each macro's read data pins (32 bits for each of the six macros) and the scan and control nets all do, and the placer also fills the vertical channels with logic. The fix to try next keeps the channels for the capture registers and through-routes (soft blockages over their centres) and widens the channels that overflowed, taking the room from the central band, which is 429 um tall against the plan's 300 um.

Not checked: detailed routing, antennas, extracted timing, and the SRAM clock order.
