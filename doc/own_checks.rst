Own checks
==========

Two simulations cover what sign-off leaves to the project. The first shows that the control outputs of ``tcc`` are known after reset when every register and most inputs start unknown. The second shifts a pattern through the eight scan chains of a layout database and shows that each chain is exactly as long as it was stitched. Both run in Icarus Verilog with the kit's functional cell models (``FUNCTIONAL``, flops with a unit delay of 1 ns so that zero-delay clock buffers cannot race the data). Each prints a PASS or FAIL line per item and a verdict line, and exits non-zero on any failure, on a compile error, a time-out or a missing tool or file.

Reset from an unknown state
---------------------------

The testbench leaves every input unknown except the clocks, the two resets, ``test_mode`` and ``scan_en``, and the last two are 0 throughout. With ``core_clk`` at 12.475 ns and ``hclk`` at 20 ns running, ``core_rst_n`` is low from the start for eight core cycles and ``hresetn`` for ten fabric cycles. Each reset is released a quarter period after a falling clock edge, and at that edge the valid and select inputs go low and ``cluster_ready`` goes high. The hit data, ``ahb_hwdata`` and ``scan_in`` stay unknown for the whole run, and so do the AHB address and control inputs whenever ``ahb_hsel`` is low.

From four cycles after a reset's release, the outputs in its domain are sampled at every rising edge of their clock. After 400 idle core cycles the bench reads ``STATUS`` over AHB, then runs 200 more core cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Sampled on
     - Passes when
   * - ``hit0_ready``, ``hit1_ready``, ``cluster_valid``
     - ``core_clk``
     - 0 or 1 in every sample
   * - ``scan_out`` (all eight bits)
     - ``core_clk``
     - 0 or 1 in every sample
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - ``hclk``
     - 0 or 1 in every sample
   * - ``ahb_read``
     - ``hclk``
     - ``hreadyout`` within 64 cycles, OKAY, and ``STATUS`` = 0x3 (both lanes cleared)

Icarus does not parse the RTL's assignment patterns with member names. For the RTL, the script therefore elaborates the sources with ``read_slang`` in Yosys, hierarchy kept and initial values dropped, and simulates the plain Verilog written from that. Note that an ``if`` on an unknown condition becomes a mux there, which is more pessimistic than the source text. A netlist is simulated as it is. The SRAM model runs from a copy under ``build/`` that declares its memory ahead of the first use, as Icarus requires.

Scan shift
----------

An OpenROAD script walks each chain in the database from ``scan_in[i]`` to ``scan_out[i]``, through buffers, delay cells and inverters. It stops if a link leads to no next flop or to more than one, if a flop is reached twice, or if a scan flop is left on no chain. It writes the chain list and a netlist without the cells that have no signal pin. When the flow's stitch report is given, each chain's length, first flop and last flop must agree with the trace.

The testbench holds ``test_mode``, ``scan_en``, ``core_rst_n`` and ``hresetn`` high and the functional inputs low, and runs ``core_clk`` at 50 ns. ``hclk`` stays still because the clock mux gives the fabric flops ``core_clk`` in test mode, and the root clock gates pass the clock while ``scan_en`` is high. Every chain gets its own xorshift pattern, for as many cycles as the longest chain plus 160. A bit is driven 12.5 ns ahead of its rising edge and ``scan_out`` is read 1 ns before the next bit is driven. A chain of length L then returns bit n in sample n + L, also where falling-edge flops lead the chain. A chain passes when every sample from L on matches, inverted if the chain has an odd number of inverters, and no sample before L is known. The second condition can be checked because every flop starts unknown. For a failing chain the bench also searches for the delay at which the pattern does come out.

Note that a flush cannot tell two flops of one chain apart, so an order that differs from the stitch report in the middle of a chain goes unseen. Capture cycles are not simulated.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make reset-x-rtl``
     - The reset simulation on the RTL
   * - ``make reset-x-netlist NETLIST=file``
     - The same on a netlist, by default the synthesized ``1_2_yosys.v``
   * - ``make reset-x-selftest``
     - The RTL with ``tests/cases/reset_x/input_buffer_count_no_reset.patch`` applied to a copy, which must fail on ``hit0_ready``
   * - ``make scan-shift ODB=file``
     - The scan shift on a database, by default ``3_place.odb``, with the flow's ``scan_chains.txt`` as stitch report
   * - ``make scan-shift-selftest``
     - ``2_floorplan.odb``, which has no chains, must stop the trace. Then the placed database with one link of chain 3 made to skip a flop in the netlist, and a stitch report that claims one flop more on chain 0, must fail on those two items while the other seven chains pass

The final database is checked with ``make scan-shift ODB=build/tcc/results/sky130hd/tcc/base/6_final.odb``, and its netlist for reset with ``reset-x-netlist`` on the ``tcc_scan.v`` that the scan check writes.

Results
-------

Run r7 ran both checks on its final database as steps of ``make signoff``: ``make scan-shift`` on ``6_final.odb`` with the flow's stitch report, and ``make reset-x-netlist`` on ``6_final.v``. Both passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulation
   * - ``scan-shift``, run r7, ``6_final.odb``
     - PASS, stitch report and all eight chains, 13,013 scan flops in all (1,846 on chains 0, 1, 2, 4 and 5, 1,847 on chains 3 and 6 and 89 on chain 7, none inverted)
     - 181 s
   * - ``reset-x-netlist``, run r7, ``6_final.v``
     - PASS, all seven items, ``scan_out`` included
     - 16 s

In run r7 every chain ends on a flop that the core or fabric reset clears (chain 7 on ``u_bridge/request_q``), so ``scan_out`` is known after reset.

The other results come from the placed database at commit 17748c3, where the checks were added, and were not repeated in run r7. That database held 39,890 cells in its netlist and 13,005 scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulation
   * - ``reset-x-rtl``
     - PASS, all seven items
     - 1 s
   * - ``reset-x-netlist``, synthesized netlist
     - PASS, all seven items
     - 4 s
   * - ``reset-x-netlist``, netlist of ``3_place.odb``
     - FAIL on ``scan_out`` (bits 0, 6 and 7 unknown), the other six items PASS
     - 4 s
   * - ``reset-x-selftest``
     - FAIL on ``hit0_ready`` and ``hit1_ready`` (unknown in 366 of 623 samples, from 3,362 ns when the lanes are enabled), as required
     - 1 s
   * - ``scan-shift``, ``3_place.odb``
     - PASS, stitch report and all eight chains (lengths 2,010, 508, 1,733, 1,733, 1,733, 2,599, 2,600 and 89, none inverted)
     - 160 to 180 s
   * - ``scan-shift-selftest``
     - The unstitched database stops the trace at ``scan_in[0]``. The broken netlist fails chain 3 (the pattern comes out after 1,732 cycles instead of 1,733) and the stitch report on chain 0, while the other seven chains pass, as required
     - 190 to 215 s

In that placed netlist, chains 0, 6 and 7 ended on flops that have no reset (``u_sorter/send_list_q[4]``, ``u_lane1/u_region_unit/u_region_buffer/held_time[492]`` and ``u_bridge/access_read_data[26]``), so those ``scan_out`` bits stayed unknown until the flops were first written.
