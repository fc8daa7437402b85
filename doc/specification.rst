TCC specification
=================

The time-histogram cluster concentrator (TCC) is the block of our timing-layer front-end ASIC that turns hits from 512 channels into clusters. It first shipped on IHP SG13G2. This is the sky130 second source, built on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros and closed at 80.16 MHz, twice the bunch clock. The same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

What the block does at its ports, the word formats, the registers and the exact arithmetic are given in the TCC interface document. This document describes how the block is built: units, pipeline, memories, clocks, resets, floorplan and budgets.

Overview
--------

Hits arrive on two lanes of 256 channels. A lane covers eight regions of 32 channels, and every region has a histogram of 32 time bins per crossing. A lane has four units in a row:

* The input buffer takes the lane words.
* Time correction reads the channel's calibration word and computes the corrected energy and time.
* Histogram fill adds each hit into one bin of the fill bank, one of two histogram SRAMs. The other bank holds the previous crossing, which is searched and cleared at the same time.
* The region unit finds the peaks of each region and builds one cluster per peak.

The two lanes feed shared logic. An arbiter takes the clusters of the current crossing from both lanes, a pipelined divider computes each cluster's time, and a sorter keeps the eight clusters of highest energy and sends them with a header. An AHB-Lite slave on the 50 MHz fabric clock reaches the registers and the calibration SRAMs through a request and acknowledge bridge.

An accepted crossing of up to 512 hits (256 per lane) is absorbed and searched every 256 cycles. The fill of crossing n and the search of crossing n-1 each take 256 cycles, on different banks, so the lanes keep up with no idle cycle.

Lane
----

Input buffer
~~~~~~~~~~~~

A two-entry skid buffer with a registered ``hit*_ready``. It runs on the free core clock, so a word can wait in it while the lane's clock gate opens. The lane takes a word from it only in a cycle where the lane clock is enabled.

Time correction
~~~~~~~~~~~~~~~

The channel index ``{region, channel}`` addresses the lane's calibration SRAM (``u_cal_ram``). Its word arrives two cycles later, and two pipelined multiply stages give the corrected energy and time. Words without a hit pass through and keep their ``last`` bit, as does a hit that falls outside the time window. A small queue sits between time correction and the fill, so the input keeps moving while a crossing waits for the bank swap. The input buffer releases a word only when the queue has room for every word in flight, so the multiply pipeline never stalls.

Histogram fill and bank control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM word holds one bin: the energy sum in bits 31:18 and the fine-time sum in bits 17:0. A hit is a read-modify-write of its bin:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - address registered
   * - t+1
     - the SRAM latches the read (data valid after the falling edge)
   * - t+2
     - read data registered at the macro's pins
   * - t+2 to t+3
     - bypass compare, priority select and saturating add
   * - t+3
     - sum registered
   * - t+4
     - the SRAM latches the write

A read latched at t+1 does not see writes latched at t+1 or later, so up to three sums can be in flight for the same bin when the next hit arrives. The add takes the newest of them. The compare uses ``{bank, region, bin}``, because the last hits of crossing n and the first of crossing n+1 are in flight together on different banks. A read that would be latched in the same edge as a write of the same address is suppressed, since the macro does not define its result, and the bypass supplies the value.

The two banks swap at each crossing marker. The search reads the old bank one bin per cycle in address order and writes zero behind each read, in the same slot as a fill write (four cycles after the read address). The search of bank X starts in the cycle after the last hit of crossing n was registered, so its first three reads meet fill writes still in flight and take the same bypass. The next crossing on bank X can start once the search has issued all 256 reads. Its reads of the last few bins, whose clears are still in flight, see zero through the bypass.

Back-pressure from the region unit stops only new search addresses. Reads already issued complete on schedule with their bypass, into a four-entry buffer ahead of the region unit, and a new address is issued only when that buffer has room for every read in flight. Without this, a stall just after a swap would let the next crossing's writes push a pending sum out of the bypass, and the last hits of the crossing would be lost.

After a core reset each lane writes zero to all 256 entries of both banks at once, which takes 256 cycles, and keeps ``hit*_ready`` low until then. The macros power up with any contents, so without this clear the first crossings would add to random sums.

Bank swap in cycles
~~~~~~~~~~~~~~~~~~~

Let the last hit of crossing n on bank X have its address registered at L.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - L
     - last hit of crossing n registered (bank X)
   * - L+1
     - first hit of crossing n+1 registered (bank Y); search of X registers bin 0
   * - L+2 to L+4
     - search reads of X latched while fill writes of X are in flight, resolved by the bypass
   * - L+4
     - last fill write of X latched
   * - L+5+k
     - clear of bin k latched, after the last fill write
   * - L+256
     - search of X registers its last bin
   * - L+257
     - earliest first hit of crossing n+2 on X
   * - L+260
     - last clear of X latched

No SRAM port carries two accesses in one cycle, and no read meets a write of the same address.

Region unit
~~~~~~~~~~~

The search stream gives ``H[b]`` and ``F[b]`` for each bin in order. Three-bin window sums ``W`` pass through a five-entry window, so the decision for bin ``b`` is made when bin ``b+3`` arrives, and at the end of a region ``W`` is taken as zero beyond bin 31. The candidate rule and the choice of kept peaks are those of the TCC interface, section Function. The test accepts equal neighbours and then skips the two bins after a candidate. A strict comparison would reject every bin of a plateau, and an isolated hit always gives three equal window sums, so two isolated hits four bins apart would merge into one cluster.

A sorted list of ``PEAKS`` entries keeps the candidates with the highest ``W``. The running sums of energy (19 bits) and of weighted time (``16 * bin * H + F``, 28 bits) are written into a 32-entry region buffer, one of a pair. When a region ends, each of the ``PEAKS`` peak slots reads its upper boundary entry and subtracts its neighbour's, so a region's clusters are ready a few cycles after its last bin while the next region fills the other buffer. The clusters go into a queue of ``PEAKS + 2`` entries, and after the last region the lane adds an end token.

Shared logic
------------

The arbiter takes clusters of the current crossing from either lane, one per cycle. Once a lane's end token has passed, it serves only the other lane until that lane's end token has passed too, so the two lanes' crossings stay paired.

The divider computes ``32 * T / A`` with one quotient bit per pipeline stage (14 stages of a 20-bit subtract). The arbiter issues into it only when the sorter side has room for everything in flight, so the divider needs no stall.

The sorter keeps two lists of eight entries. The filling list inserts one cluster per cycle by comparing it with all entries at once. When both end tokens of the crossing have passed and the other list has been sent, the lists swap and the full one is sent as a header and up to eight cluster words.

Back-pressure from the east port stops the sorter, then the divider by credit, the cluster queues, the search and finally the lane inputs. Nothing is dropped.

AHB-Lite slave, bridge and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on the fabric clock. Each access is handed to the core domain by a four-phase request and acknowledge through two-flop synchronizers, with address and data held stable in registers that no reset changes. The registers, the counters and the calibration window live in the core domain.

A calibration access goes to the lane's calibration SRAM through its port 0. A write is held while its address equals the hit read address latched in the same edge, because the macro does not define a read and a write of one address in one cycle.

A new threshold is tagged with the first crossing that neither lane has started to search, and each lane loads it when its search reaches that crossing. Two writes during lane skew could otherwise give one crossing two thresholds: lane 0 loads value A for crossing 11, a second write B is tagged 12 and replaces A, and lane 1 then searches crossing 11 with the old value. So a write that arrives while only one lane has loaded the pending value is held in a second register, and it is tagged only once the other lane has loaded the pending value.

Memories
--------

Each lane has three macros behind the wrapper ``tcc_sram_256x32``: ``u_cal_ram`` (calibration), ``u_bank0_ram`` and ``u_bank1_ram`` (histogram banks). The wrapper has one write port and one read port, and its capture registers load the read data at the first rising edge after the address is latched. On sky130 the write port is port 0 (read/write) and the read port is port 1, whose data arrives after the falling edge. On IHP the wrapper uses RM_IHPSG13_2P_256x32_c2_bm_bist with port A for writes and port B for reads. The calibration SRAM's port 0 also serves read-back.

The sky130 macro is 479.78 by 397.5 um. Its Liberty is typical only (25 C), so every figure on an SRAM path is an estimate. The read data is valid only from the falling-edge access to the next rising edge, so the capture registers sit at the ``dout1`` pins with no logic before them. At ss, 1.60 V, 100 C the path tolerates an access of about 4.5 ns (half the period, less the capture register's setup, the uncertainty and about 1 ns of wire). The kit's other 256x32 macro shows 5.9 to 7.8 ns at 100 C in its typical view, so the real margin of this path is an open risk that no timing run can show. Each run record reports this path's slack as an estimate.

The same window closes at the other end. The macro drops its read data shortly after the next rising edge at its clock pin, and the capture register samples at the same edge at its own clock pin. If the tree delivers that edge to the capture register later than to the macro, the data can vanish before it is sampled, in silicon and at any frequency. Static timing does not see this, because the Liberty launches the data from the falling edge and checks hold against the previous rising edge. The clock tree must therefore deliver the edge to every capture register before it reaches the macro's clock pin, by at least the register's hold time plus the 50 ps hold uncertainty, at both corners. The margin is taken with the macro's arrival early and the register's late under the 5% derates, counted from the last stage that their clock paths share, so the variation between the two branches is in it. ``make clock-check`` measures it with the extracted parasitics of the routed database.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``core_clk`` (12.475 ns) enters at the middle of the west edge. Three root clock gates (``tcc_clock_gate``, sky130_fd_sc_hd__sdlclkp_4) stand near the centre of the die. The lane gates clock each lane's logic and its three macros and are enabled while the lane holds a crossing or a calibration access. The shared gate clocks the arbiter, the divider, the sorter and the output registers. The input buffers, the bridge's core side, the registers, the reset synchronizers and the gate enables stay on the free branch. On the fabric clock one gate clocks the AHB slave and the bridge's fabric side while a transfer is selected or in progress.

The gate enables are registers on the free branch, so a branch's clock rises at the end of a cycle exactly when its enable register is set during that cycle. A transfer between two branches completes only in a cycle where both are enabled, and an event counted on the free branch from a gated one is counted only in the cycle after that branch's clock rose. Each branch's busy signal covers everything stored or in flight in it, so a gate never stops with work inside.

Idle standard-cell power, with no accepted crossing, must stay at or below 15% of full load. With the gates shut, only the free branch, the tree above the gates and leakage remain.

Resets
~~~~~~

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released through a two-flop synchronizer in their own domain. Most core registers use the synchronized core reset directly. The registers that drive an SRAM input, the gate enable registers and the bridge's core side use a second, synchronous copy, delayed by two more flops. An asynchronous clear of a write enable or an address inside the macro's setup window could otherwise write a calibration word at the wrong address, and nothing restores the calibration after a reset. The gate enables reset to open, so the synchronously reset registers are clocked while the core is in reset.

The core reset status reaches the fabric domain through a flop that is set asynchronously while the core is in reset and released by the core's synchronous reset, followed by two plain fabric flops. A short core reset is never missed, and the slave never sees the status change inside a clock edge's setup window. The core side's request synchronizer resets to one, and the core side ignores requests until it has seen the request low. The status also returns to the core domain through a two-flop synchronizer, and after a core reset the core side takes a request only once it has seen the status set and clear again. By then the slave has answered every transfer that it held at the reset with ERROR and the fabric side has dropped its request, so no transfer answered with ERROR because of a core reset is performed after the reset.

A fabric reset during an access lets the core side finish it. If the request falls before the acknowledge rises, the core side finishes without acknowledging. After its reset the slave raises no request until it has seen the acknowledge low for two cycles.

Test
~~~~

In test mode the clock mux ``u_hclk_mux`` (``tcc_clock_mux``, sky130_fd_sc_hd__mux2_2) gives the fabric domain ``core_clk``, the reset synchronizers are bypassed, and eight scan chains shift at 20 MHz. A chain stays within one clock domain and never ends on a synchronizer's first stage. The gates' test enable is ``scan_en``. The wrappers ``tcc_clock_gate``, ``tcc_clock_mux``, ``tcc_sync`` and ``tcc_sram_256x32`` have one file per kit under rtl/sky130 and rtl/ihp.

The only clock-domain crossings are the bridge's request, acknowledge and held data, the core reset status seen by the slave and by the bridge's core side, and ``core_rst_n``. Each is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. ``hresetn`` is released synchronously to ``hclk`` and timed as an ``hclk`` input with a budget of 30% of the period, recovery only at its synchronizer.

Floorplan
---------

The outline is 1.5 times as wide as tall. Utilization is the standard-cell area at the floorplan stage (scan flops in, taps, buffers and the tree not yet) over the core area less the macros. At 45% and the plan's estimate of 420,000 um2 of cells, the core is about 1,765 by 1,177 um and the macros fill 55% of it:

* width: a 40 um west channel, three macros of 479.78 um and two channels of 60 um make 1,599 um, which leaves an east bay of about 165 um;
* height: two 40 um edge channels, two macro rows of 397.5 um and a central band of about 300 um.

Lane 0's macros form a row along the north edge and lane 1's along the south edge, each ordered cal, bank 0, bank 1 from west to east. The north row is R0 and the south row MX, so each macro's bottom edge (port 0 and four read address bits) faces the central band, and the read data is registered next to the top-edge pins, in the edge channel. The band holds lane 0 above lane 1, flowing west to east. The east bay holds the arbiter, divider, sorter and output next to the east pins, and the AHB slave, bridge and registers in its south part next to the south pins. Each macro has a halo of about 10 um. The channels are not keep-outs, and the region units may extend into the east bay. If the band would hold the lanes above about 65% density at the floorplan stage, the floorplan is redesigned before RTL freeze.

Signals route on met1 to met4. Power runs on met4 vertical straps, kept off the macros, and met5 horizontal straps across everything, with met5 joined to each macro's met4 ring. Static IR drop is at most 3% on each rail, with 5 mW for each SRAM.

The scripted floorplan, the pin order and the grid dimensions are described in the TCC floorplan document.

Budgets
-------

.. list-table:: Timing at ss, 1.60 V, 100 C
   :header-rows: 1

   * - Path
     - Budget
   * - Period less setup uncertainty
     - 12.475 - 0.37 = 12.1 ns, with 5% derate on cells and nets
   * - SRAM read, falling edge to capture register
     - 6.24 + 0.53 (typical access with 10% derate) + 1.0 wire, about 4 ns of slack (estimate)
   * - Fill add cycle: compare, priority select, 18-bit add, saturation
     - about 8 ns
   * - Lane ports
     - 12.475 - 5.6 - 0.37 = 6.5 ns inside the block
   * - East port
     - 12.475 - 5.0 - 0.37 = 7.1 ns inside the block
   * - AHB port
     - 20 - 10 - 0.6 = 9.4 ns inside the block
   * - Divider stage, 20-bit subtract
     - about 4 ns

Clock skew is at most 0.6 ns and insertion delay at most 3.5 ns, counting the flops and the macros' clock pins. Hold is met at ss, 1.60 V, 100 C and at ff, 1.95 V, -40 C with 50 ps of uncertainty.

Planned size
~~~~~~~~~~~~

The block is planned at about 36,000 standard cells, and ``PEAKS`` is set between 2 and 6 to come nearest that size. The plan's cell estimate at ``PEAKS = 4`` is about 26,000 cells: 2,200 per lane for input, time correction, fill and bank control; 4,100 per lane for the region buffer pair (3,008 flops) and window; 3,200 per lane for the peak list and slots (about 700 per slot); 700 per lane for the cluster queue; 4,400 for the divider, sorter and output; and 1,300 for the AHB slave, bridge, registers and clock control. In this plan the region buffers, not the peak slots, are the largest unit, so ``PEAKS`` sets less of the area than the requirement suggests.

``make peaks-count`` synthesizes the RTL of commit 40cf6d9 at ``PEAKS`` = 2, 4 and 6 with two mappings, each in a folder of its own, and counts the standard cells of both lanes together, SRAMs apart. ABC's delay mapping uses the flow's defaults (ABC's speed script after the platform's adder map, hierarchy kept). The layout mapping uses the settings in ``flow/sky130/config.mk``. The counts are:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``PEAKS`` = 2
     - ``PEAKS`` = 4
     - ``PEAKS`` = 6
   * - Lane input, time correction, fill and bank control
     - 8,263
     - 8,251
     - 8,279
   * - Region buffer pair and window
     - 12,846
     - 12,816
     - 12,808
   * - Peak list and peak slots
     - 2,681
     - 6,289
     - 10,052
   * - Cluster queue
     - 1,145
     - 2,215
     - 2,997
   * - Divider, sorter, arbiter and output
     - 6,748
     - 6,383
     - 6,379
   * - AHB slave, bridge, registers, clock and reset control
     - 1,447
     - 1,458
     - 1,516
   * - Total, ABC's delay mapping
     - 33,130
     - 37,412
     - 42,031
   * - Total, layout mapping
     - 52,167
     - 59,372
     - 65,712

``PEAKS = 4`` comes nearest 36,000, 4% over it, so it stays. The region buffer pair is the largest unit and does not depend on ``PEAKS``, while each step of ``PEAKS`` adds about 2,200 cells with ABC's delay mapping, mostly in the peak slots. The count stands as measured, with no logic added or cut. The first synthesis of the frozen RTL (commit b6c741b) gave 32,706, 37,886 and 42,098 cells with the same mapping. The IHP netlist of the same RTL has 64,325 standard cells (64,439 after commit 40cf6d9, run r4), six macros apart, because IHP has no enable flip-flop and each of the 7,304 enable registers needs its own multiplexer.

The delay mapping is the count held against the planned 36,000. The layout mapping gives about 1.6 times as many cells (1.57, 1.59 and 1.56 at ``PEAKS`` = 2, 4 and 6) for about 4% more area. The platform's adder map turns every adder into a ripple chain of full adders, and in run p1 these chains missed the clock at the slow corner by 3.76 ns. The layout synthesis therefore runs without ABC's pass inside ``synth`` and without an adder map, so the adders get carry lookahead, and setup was met at placement in run p2 (+1.97 ns). The lookahead logic maps to many small cells in place of the kit's full and half adders. At ``PEAKS = 4`` the layout mapping has 16,840 ``nand2_1`` cells against 2,097, and every unit grows by 1.4 to 1.8 times.

Note that the netlist of a full run comes from the flow's own synthesis, so its count can differ slightly from the one above. Run r7's layout netlist has 59,372 standard cells, the same as the layout mapping here.

RTL freeze
----------

The RTL is frozen at commit b6c741b, the last commit that changed ``rtl/``. The first full pass of the layout (runs r2 and r3) and its sign-off run were made on it. That run's rtl check paired 86 registers of the sorter's queue wrongly, apparently because the RTL read and the netlist name the bits of that unpacked array differently; the final netlist equals the synthesized one, and both pass the testbench. A later change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit, and then goes through the same pass again. The first such change is commit 40cf6d9: the sorter's queue entries are registers of their own generate blocks, read through a wire array, for the rtl check of run r3. On a fresh synthesis of the changed RTL, ``signoff run --only rtl`` passed every item but the pending row that the change removed, and bench and equiv passed. The outline fixed with it is the core of 1,977.54 by 1,319.20 um inside a die of 1,997.78 by 1,340.96 um.
