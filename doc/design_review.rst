Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second reading of the plan added cases 12 to 17. Each row gives the failing case, the fix that went into the specification, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The banks were never cleared after a core reset. The macros power up with any value, so the first hit of crossing 0 added to 0xFFFFFFFF and every bin saturated.
     - serious
     - Each lane writes zero to both banks (256 cycles) after reset, with ``hit*_ready`` low until done.
     - ``core_reset``, and every run in gate-level simulation from all ones and random starts (sign-off gatesim of run r3: 22 of 22 items on the synthesized and the final netlist)
   * - 2
     - The fill bypass compared region and bin without the bank. Crossing n's last hit to bin 73 of bank 0 (sum 1,300) and crossing n+1's first hit to bin 73 of bank 1 (E = 100) gave 1,400 in bank 1.
     - serious
     - In-flight sums carry the bank bit, and the compare includes it.
     - ``same_bin``, and the bypass assertions in the RTL
   * - 3
     - A dropped hit took the crossing marker with it, so lane 0 merged two crossings and the lanes were paired one crossing apart from then on.
     - serious
     - A dropped hit with ``last`` goes on as a marker-only word.
     - ``crossings``
   * - 4
     - A core reset between the two lanes' markers paired the lanes wrongly for good, and the lane word has no crossing number to detect it.
     - serious
     - The channel receivers share ``core_rst_n`` and restart both lanes at a crossing boundary. The interface and the integration notes state this.
     - ``core_reset``
   * - 5
     - A fabric reset could put the bridge handshake out of step, so a later write was answered OKAY and never performed. A core reset of one or two cycles could be missed by a sampled status.
     - serious
     - The core side finishes an access whose request fell before its acknowledge without acknowledging. After its reset the slave waits for the acknowledge low for two cycles. The core reset status is set asynchronously in the fabric domain.
     - ``fabric_reset``, ``core_reset``
   * - 6
     - The lanes did not fit the central band: about 328,000 um2 of lane cells in 480,000 um2 (68%, 72% with scan flops) before taps, repair and the tree.
     - serious
     - Macro halos of about 10 um, capture and clear registers in the outer channels, region units allowed into the east bay, and a redesign before RTL freeze if the band exceeds about 65%. The flow sets the core area itself.
     - placement runs p2 and p3: band 48.0% and 56.8%, east bay 62.1% and 59.8% (floorplan check). Routed in run r3: global route without overflow after the tree, but detailed routing, capped at five iterations, left 2,668 violations in the centre of the band and at its edges along the macro rows, with 5,471 antenna diodes added there. Run r4 (router uncapped, two post-route antenna rounds): 0 router violations, 0 DRC and LVS clean in sign-off, band and edges included. Run r5 (three rounds and the ECO): the same, and no net over the antenna ratio. On run r9's routed database the central band holds 61.1% and the east bay 63.7% (cells, taps, tree, repair buffers and diodes, ``make check-floorplan`` on ``6_final.odb``), global routing had no overflow (met1 47.9%, met2 41.8%, met3 39.4%, met4 13.7%), and sign-off found 0 router, DRC and antenna violations. Closed
   * - 7
     - The half-cycle SRAM read rests on a 25 C figure. The kit's other 256x32 macro gives 5.9 to 7.8 ns at 100 C, which would leave -2 to -4 ns, and sign-off cannot see it.
     - serious
     - Capture registers at the ``dout1`` pins with no logic before them. The specification states the tolerated access (about 4.5 ns at ss) and lists the risk.
     - every timing run reports the path's slack as an estimate (+3.12 ns in p2, +4.48 ns in p3, in run r3 with extracted parasitics +4.24 ns on the read port and +3.34 ns on the calibration read-back, in run r4 +4.30 and +4.09 ns, in run r5 +4.33 and +2.98 ns, in run r9 +4.12 and +4.05 ns with ``make sram-read``, a sign-off step since commit 00b82f9). Open as a risk of the macro
   * - 8
     - A five-bin window cannot make the local-maximum test, which needs H at b-3 to b+3.
     - minor
     - A three-bin sum feeds a five-entry window of W, and bin b is decided when bin b+3 arrives.
     - ``peaks``
   * - 9
     - A threshold write landing between the two lanes' search starts searched one crossing with two thresholds.
     - minor
     - A new threshold is tagged with the first crossing that neither lane has started to search.
     - ``skew``
   * - 10
     - Holding a calibration write for one cycle does not keep it off a read of the same channel read in two consecutive cycles.
     - minor
     - The write is held while its address equals that cycle's read address.
     - ``skew``, and an assertion in the RTL
   * - 11
     - The plan's estimate (26,100 cells at ``PEAKS = 4``) cannot reach 36,000, and only about a quarter of it scales with ``PEAKS``.
     - minor
     - The first synthesis counts cells at ``PEAKS`` = 2, 4 and 6, and ``PEAKS`` is set nearest 36,000. The specification states which unit dominates.
     - first synthesis, on both kits
   * - 12
     - SRAM read data can vanish before the capture register samples it. With the edge at the macro's read clock at 3.0 ns and at the capture register at 3.5 ns, the macro drops the data 0.5 ns early. Static timing checks hold against the previous edge and reports about 6 ns of slack.
     - serious
     - The clock tree delivers the edge to the capture registers before the macro's clock pin, by at least hold time plus variation at both corners, and a script of our own measures the difference on the routed database.
     - ``make clock-check`` (``scripts/clock_tree_check.py``). The SRAM clock pins are hung on their capture registers' latest leaf after the tree (``flow/sky130/clock_attach.tcl``). Run r3 at the clock tree: met with +0.46 ns at ss and +0.08 ns at ff (placement parasitics); the stock tree (trial c1) had the macros on a tree of their own. Run r3 with extracted parasitics: +0.185 ns at ss, -0.026 ns at ff on ``u_lane1/u_bank1_ram``; run r4 with extracted parasitics: +0.584 ns at ss and +0.122 ns at ff, met; run r5: +0.460 ns at ss and +0.069 ns at ff, met; run r7 the same; run r8 (tree of commit 1e46366): +0.464 ns at ss and +0.071 ns at ff, met; run r9 (upper levels rebuilt, commit 236574b): +0.530 ns at ss, +0.196 ns at tt and +0.089 ns at ff, met
   * - 13
     - A search stall just after a bank swap lost the last hits of the crossing: the search had read bin 0 before the last write, froze, and the next crossing's sums pushed the pending sum out of the three-deep bypass.
     - serious
     - Back-pressure stops only new search addresses. Issued reads complete with their bypass into a buffer that has room for all of them.
     - ``backpressure``
   * - 14
     - The strict tie rule rejected genuine peaks. Energy 101 in bin 5 and 100 in bin 9 with a threshold of 50 gave one cluster of energy 201 instead of two.
     - serious
     - A bin passes when its window sum is above the threshold and at least equal to its four neighbours, unless one of the two bins before it is a candidate. The model follows the same rule.
     - ``peaks``
   * - 15
     - The AHB slave used a core reset status that changes asynchronously to its clock, so its state registers could see the reset in different cycles, and a lost write could be answered OKAY.
     - serious
     - The status is caught in an asynchronously set flop and passed through two plain fabric flops before use. The core's request synchronizer resets to one.
     - ``core_reset`` (a short core reset during an access)
   * - 16
     - An asynchronous core reset could corrupt a calibration word: a write's address and control registers cleared inside the macro's setup window, and nothing restores the calibration.
     - serious
     - Registers that drive an SRAM input, the gate enables and the bridge's core side use a synchronously asserted copy of the reset.
     - ``core_reset`` checks the calibration after a reset during a write; the timing of the asynchronous case cannot be simulated at RTL
   * - 17
     - Two threshold writes during lane skew gave one crossing two thresholds, because the second write replaced the pending value before the lagging lane had loaded it.
     - serious
     - A write that arrives while only one lane has loaded the pending value is held in a second register until the other lane has loaded it.
     - ``skew``

Clock tree of release 1.1
-------------------------

The rebuilt upper levels of the clock tree, the fine balancing step and the new SRAM hang (commit 46369a7 and the draft of the floorplan document's Clocks section before it) were reviewed against the requirements, the specification and the floorplan document, by working cases through the scripts on run r9's placement. The review read ``clock_upper.tcl``, ``clock_balance.tcl``, ``clock_attach.tcl``, ``global_route.tcl`` and ``post_cts.tcl`` whole and timed single cells at ss, tt and ff. It did not review ``clock_detach.tcl``, ``clock_trunk.tcl`` or ``supplies.tcl`` in depth and ran no flow step.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - The balancer's lead for the SRAM capture registers matched none of them: the pattern ended in ``read_data\[``, while the database keeps the names escaped (``read_data\[0\]``). The lead did nothing and nothing said so.
     - must fix
     - The registers are found by name prefix, as in ``clock_attach.tcl``. Their count is logged (FLW-0916), and the stage stops if it is zero.
     - trial w7 and run r11 (256 capture registers, FLW-0916)
   * - 19
     - The hang cells were tried in list order and the first late enough was taken. clkbuf_1, 2 and 4 are never 0.05 ns later than a leaf, and the gap from clkdlybuf4s25 to 4s50 is 0.33 ns, so a slow capture leaf got 4s50 and the macro was again the latest sink by about 0.3 ns.
     - must fix
     - Every cell of ten (clkbuf_1, 2 and 4, clkdlybuf4s15, 18 and 25 in both drives, 4s50) is timed at the pin, and the one with the smallest lag at or above the bound is kept. Each pin's cell and lag are logged (FLW-0922).
     - trial w9 (lags 0.057 to 0.103 ns at ss); run r11 (0.057 to 0.096 ns at ss, clkdlybuf4s15 and 4s18 cells)
   * - 20
     - The hang cell is chosen at ss only. Delay cells shrink 2.7 to 2.8 times from ss to ff and clkbuf_16 to clkbuf_4 leaves 2.3 to 2.4 times, and the capture registers of one port sit on up to 12 leaves under up to three top buffers, so the shared point can be the gate. A lag of 0.05 ns at ss projects to about -0.02 to +0.03 ns of capture order at ff.
     - must fix
     - The lag went from 0.05 to 0.08 ns (trial w5 at 0.05 ns: +0.032 ns at ff). The cell is still chosen at ss, since the tree session's arrival query gives the worst corner only. ``make clock-check`` measures the capture order at ss, tt and ff with extracted parasitics.
     - trial w9: +0.050 ns at ff; run r11: not measured, 53 clock nets open after detailed routing
   * - 21
     - The top nets are not bounded. Their estimated load on run r9's placement is 99 to 359 fF over boxes of up to 1,367 um, and each of the shared gate's top buffers drives one region 1,009 to 1,365 um away. With extraction the sum projects to about 3.5 to 3.9 ns.
     - must fix
     - Not fixed. A repeated trunk from the gate to each far group, as ``clock_trunk.tcl`` puts on long gate wires, was not tried in the time. The budget table in the floorplan document, Clocks, shows the gate and top stages over their budget.
     - trial w9: gate 0.59 ns, top 0.58 ns at ss; run r11: tree stage 3.635 ns, global route 3.658 ns at ss; routed figures not valid (53 clock nets open)
   * - 22
     - Halving by median ignores the macro rows, so a spine or region can sit over a macro and its net must detour through a channel. The Steiner factor 0.8 + 0.2 sqrt(n) is also low above about ten loads.
     - should fix
     - Not fixed. The buffers are legalized off the macros by ``detailed_placement`` after the tree.
     - run r11: tree stage 3.635 ns, global route 3.658 ns at ss; routed figures not valid (53 clock nets open)
   * - 23
     - The hang cell is chosen with the new hang net and the spine's new branch to the macro unestimated.
     - should fix
     - Not fixed. Parasitics are estimated again after the hang and before hold repair, and the clock check reads the routed database.
     - run r11: not measured, 53 clock nets open after detailed routing
   * - 24
     - The fine step's slew bound of 0.22 ns at ss assumed a ss to tt slew ratio of 1.8. At the leaf driver it is 1.55 to 1.58, so sign-off's 150 ps at tt is about 0.235 ns at ss.
     - should fix
     - The bound is 0.20 ns at ss at the leaf's output.
     - run r11: not measured, 53 clock nets open after detailed routing
   * - 25
     - The fallback behind the leaf only warns and brings back run r9's lag. For a bank's ``clk0`` the warning spoke of capture registers.
     - should fix
     - The warning (FLW-0921) names the register's leaf, and every pin's lag is logged (FLW-0922). The release run's log is read for FLW-0921.
     - run r11: no FLW-0921 in the tree stage's log
   * - 26
     - A bank's ``clk0`` has no read-back, but it is forced after its nearest register, which can make it the latest sink and costs hold at the write port at ff.
     - should fix
     - Partly: its cell is the one nearest above the nearest register, with no lag (0.057 to 0.083 ns in trial w9). It is not centred on the branch's mean.
     - trial w9; sign-off hold at ff of the release run
   * - 27
     - Shift mode gets worse as the core clock gets earlier: the mux input's chain from the root (four clkbuf_16, the mux and the fabric tree) stays, so the fabric registers come later against the core mean, and the shift hold at the AHB inputs shrinks by roughly 0.1 to 0.2 ns at ff.
     - should fix
     - Confirmed and not fixed in the tree: on the release tree the fabric registers' estimated arrival comes 1.161 ns after the core mean at ss even with the mux input on the root net (FLW-0918), and at the tree stage with placement parasitics 58 shift-mode endpoints at ff are under 0.05 ns, worst -0.350 ns at ``u_ahb_slave/state_q[1]``. The ECO now searches each corner on its own and puts as many delay cells in front of a pin as its worst corner's miss needs, up to four within the pin's setup room (commit a5cf20b); one cell gives about 0.34 ns at ff, less than that miss.
     - run r11's ECO: 51 pins, one cell each; sign-off hold not valid (53 clock nets open)
   * - 28
     - The global router can drop the non-default rule from a congested net (GRT-0273), and with the spines the rule took about three tracks on 360 nets.
     - should fix
     - The rule is on the nets into the upper buffers only (124 nets in trial w7). Dropped nets are counted from the global-route log in the run record.
     - trial w7: two nets dropped, no overflow; run r11: 117 nets, none dropped (no GRT-0273), no overflow, but 53 clock nets open at sign-off; the rule is off since commit c62de7f (run r12 without it)
   * - 29
     - Nothing checks the tree again after legalization and hold repair.
     - note
     - The clock check runs on the routed database at sign-off.
     - run r11: tree stage 3.635 ns, global route 3.658 ns at ss; routed figures not valid (53 clock nets open)
   * - 30
     - The lag, the lead and the load bound were set on one placement, in trials that had no record.
     - note
     - Trials w1 to w9 are recorded in runs/r10_tree_trials.rst.
     - runs/r10_tree_trials.rst
   * - 31
     - The script header still spoke of four top buffers, the budget table showed the old tree and the slew figure at ss was 0.27 ns.
     - note
     - Corrected.
     - floorplan document, Clocks
