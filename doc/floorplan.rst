TCC floorplan on sky130hd
=========================

The six SRAMs take most of the outline, so we place them first and give the logic what is left. Lane 0's three macros form a row along the north edge and lane 1's a row along the south edge, each ordered calibration, bank 0, bank 1 from west to east. The lanes run west to east through the central band between the rows, lane 0 in its north half and lane 1 in its south half. The shared logic sits in the east bay, where the clusters leave, with the AHB slave, bridge and registers in its south part next to the AHB pins. The flow's hooks in ``flow/sky130`` build all of this by query, and ``scripts/check_floorplan.py`` holds the result to the figures below.

Outline
-------

Utilization is read as the plan reads it: standard-cell area at the floorplan stage, with every flip-flop already a scan flip-flop and before taps, repair buffers and the clock tree, over the core area less the macros. The target is 45% in a core 1.5 times as wide as tall. ORFS's ``CORE_UTILIZATION`` counts the macros, so the flow sets ``DIE_AREA`` and ``CORE_AREA`` itself and ``scripts/floorplan_size.py`` (``make floorplan-size``) recomputes them from the synthesized netlist.

The synthesis of the current RTL gives these figures (``make synth`` with the settings in ``flow/sky130/config.mk``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flip-flops counted as scan flip-flops
     - 658,144 um2 (13,145 flip-flops)
   * - Six SRAMs of 479.78 x 397.5 um
     - 1,144,275 um2
   * - Free area at 45%
     - 1,462,542 um2
   * - Core area
     - 2,606,817 um2
   * - Core, 4,299 sites by 485 rows
     - 1,977.54 x 1,319.20 um (aspect 1.499)
   * - Die, core plus 10.12 um at the sides and 10.88 um at top and bottom
     - 1,997.78 x 1,340.96 um

The plan's estimate was 420,000 um2 of cells and a core of about 1,765 x 1,177 um. The RTL came out 57% larger, so the outline grew. The macro rows keep their sizes and channels, and the extra width and height go to the east bay and the central band, which hold the logic. When the RTL changes, ``make floorplan-size`` prints the new ``DIE_AREA`` and ``CORE_AREA`` and fails if the committed core differs by more than 2%.

Macros and channels
-------------------

Across the core, from west to east (figures as placed, in um):

.. list-table::
   :header-rows: 1

   * - West channel
     - Calibration
     - Channel
     - Bank 0
     - Channel
     - Bank 1
     - East bay
   * - 40.51
     - 479.78
     - 61.18
     - 479.78
     - 61.18
     - 479.78
     - 375.33

From south to north: a 40.95 um edge channel, the south row (397.5), the central band (442.98), the north row (397.5) and a 40.27 um edge channel.

The vertical channels are asked for at 61 um so that they stay at 60 um or more after ``place_macro`` moves each macro by up to half a met4 pitch to put its pins on tracks. They carry the port 0 address and control pins on each macro's left side and ``csb1`` and ``addr1[3:1]`` on its right side. The north row is R0 and the south row MX, so every macro turns its bottom edge, with port 0 and ``addr1[7:4]``, toward the band. The read data ``dout1`` and ``clk1`` then face the core edge, and the wrapper's read capture registers (``read_data_q``) sit in the 40 um edge channels next to those pins. The calibration RAMs' read-back registers (``port0_read_data_q``) take ``dout0`` on the band side. Both take the macro's output with no logic in between, because the data is valid only from the falling-edge access to the next rising edge.

``flow/sky130/capture_placement.tcl`` fixes each macro's 32 ``read_data_q`` registers (named ``read_data`` in the netlist) under their ``dout1`` pins, in the three rows nearest the macro, with their enable register beside them. The rest of the strip between the macro and the core edge gets a soft placement blockage. Without it the placer filled the strips with lane logic and with the bridge, whose nets could reach the band only by crossing a macro (met1 to met4 are blocked there), and global routing of the first placement overflowed 5,749 times over the macros, out of 6,197 in all. A hard blockage would leave the taps and the fixed registers outside any legal row, and an exclusive region per strip made global placement diverge (GPL-0307).

The vertical channels, the west channel and the strip ends above them get soft blockages as well (``flow/sky130/channels.tcl``). They carry the macros' side pins and the routes between the band and the edge strips, and logic placed there had nets into other channels that the router could only take across a macro. With the strips alone reserved, global routing still overflowed 2,543 times over the macros. The soft blockages keep global placement out, while legalization and repair buffers may still use the channels.

Every macro has a 10 um halo. ``tapcell -halo_width_x/-halo_width_y`` cuts the rows back to it, so no cell lies closer to a macro. The channels themselves keep their rows and are not keep-outs. A 30 um strip of rows remains in each edge channel and a 41 um strip in each vertical channel, both long enough for taps every 28 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
   * - ``core_clk``, ``core_rst_n``
     - West
     - Middle, within 8 um of the die's centre line
   * - ``hit0_*``
     - West
     - North half, 12 to 140 um above the centre line, beside lane 0's input buffer
   * - ``hit1_*``
     - West
     - South half, 12 to 140 um below the centre line
   * - ``cluster_*``
     - East
     - Within 100 um of the centre line, beside the output stage
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``, ``test_mode``
     - South
     - East end, under the bay, from the east edge of bank 1's halo (10 um east of the macro) to 5 um short of the core's east edge

Signal pins are on met3 (west and east) and met2 (south). ``flow/sky130/pins.tcl`` sets the regions and ORFS's ``place_pins`` orders the pins inside them after the first global placement.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - met1
     - Cell rails
     - 0.48 um
     - 2.72 um (every row)
   * - met4
     - Upright straps, stopped at the macros
     - 1.6 um
     - 27.14 um (59 sites)
   * - met5
     - Flat straps across the core (x = 10.12 to 1,987.66 um), with the block's supply pins
     - 1.6 um
     - 27.2 um (10 rows)

Each macro's ``vccd1`` and ``vssd1`` ring has upright met4 sides, and the met5 straps that cross them are joined to them by a macro grid. Signals stay on met1 to met4.

The straps are sized for the specification's 3% static drop (54 mV at 1.8 V). As a working figure we take 100 mW for the block, of which 30 mW are the six SRAMs at 5 mW, so each rail carries about 56 mA. A 1.6 um met5 strap across the 1,977.5 um core has 35 ohm at 0.0285 ohm per square. Run r7's final database has 49 VSS and 48 VDD straps, so a VDD strap carries about 1.2 mA. Fed from both ends and loaded evenly, a strap drops I R / 8, about 5 mV. The met4 and met1 segments between straps add well under 1 mV, so the estimate is about 6 mV, a tenth of the limit. The figure that counts is sign-off's, from the real workload and the real feed points.

Clocks
------

``core_clk`` enters at the middle of the west edge. The three core root gates (``u_lane0_gate``, ``u_lane1_gate``, ``u_shared_gate``, sky130_fd_sc_hd__sdlclkp_4) are placed and fixed by ``flow/sky130/clock_gates.tcl`` at the centre of the die, so each gated branch starts at the same point and the tree can balance them against the SRAM clock pins in both rows. The fabric clock mux ``u_hclk_mux`` and the fabric gate ``u_ahb_gate`` stand in the south part of the east bay, next to the ``hclk`` pin and the AHB slave.

.. list-table::
   :header-rows: 1

   * - Cell
     - Lower-left corner (um)
   * - ``u_lane0_gate/u_cell``
     - (992.68, 674.56)
   * - ``u_lane1_gate/u_cell``
     - (992.68, 666.40)
   * - ``u_shared_gate/u_cell``
     - (1,004.64, 669.12)
   * - ``u_hclk_mux/u_cell``
     - (1,896.58, 27.20)
   * - ``u_ahb_gate/u_cell``
     - (1,907.62, 27.20)

The die's centre is at (998.89, 670.48).

The tree is built in three steps. Before TritonCTS runs, ``flow/sky130/clock_detach.tcl`` takes the twelve SRAM clock pins and the ``core_clk`` input of ``u_hclk_mux`` off their nets. The tree builder would otherwise give the macros a tree of their own, with nothing to order them against their capture registers, and balance the test-mode mux input in the south-east corner with the root gates, which pulled the root buffer 450 um away from the gates. TritonCTS then builds an H-tree below each gate and one for the free branch, without dummy loads and without non-default rules. ``flow/sky130/clock_upper.tcl`` then keeps only TritonCTS's leaf buffers, each with its cluster of about 13 registers, and rebuilds everything above them. One clkbuf_16 beside the gates (``clkupper_root``) drives the three gates' clock pins and the free branch's top buffers. Below each gate there are three levels of clkbuf_16: top buffers beside the gate, region buffers and spine buffers, and the spines drive the leaves. Spines and regions come from halving their loads at the median of the longer side until the estimated load of the net, at 0.215 fF/um over a Steiner estimate plus 7.5 fF per clkbuf_16 input, is at most 130 fF (``TCC_CLOCK_NET_LOAD``). The buffer stands at the centre of its loads. At this load a clkbuf_16 gives about 0.25 ns of slew at ss and takes about 0.35 ns, close to its own delay. The top level cannot be bounded the same way, because a top net must reach from the gate to the end of the lane, which alone is about 900 um or 190 fF. The regions are therefore halved three times by position into at most eight groups, each with its own top buffer beside the gate (``TCC_TOP_DEPTH``). In run r9 one clkbuf_16 below each gate drove all of the lane's regions, 491 fF over 2,100 to 2,500 um of wire, with 0.74 ns of slew, and the region buffers behind it paid that slew again (0.70 and 0.66 ns). This replaces TritonCTS's two root buffers, its five H-tree levels below each gate and the six delay buffers that it put ahead of the free branch.

After the tree, ``flow/sky130/clock_attach.tcl`` hangs each SRAM clock pin on the tree through a buffer beside the pin. The buffer is fed from the net that drives the leaf buffer of the macro's latest capture register, so the macro's edge and the register's share every stage above that leaf. The capture registers are the ``read_data_q`` registers for ``clk1`` and the ``port0_read_data_q`` registers for the calibration RAMs' ``clk0``. The buffer is the one of clkbuf_4, clkbuf_2, clkbuf_1 and the clock delay cells clkdlybuf4s15, 18, 25 and 50 that brings the edge to the macro with the smallest lag at or above 0.08 ns after the latest capture register at ss (``TCC_SRAM_LAG_NS``), which is what keeps the read data until the registers have sampled it (Memories, in the specification). The lag covers the capture registers that sit on other leaves, whose derated difference reached 0.05 ns at ff in trial w3, and the delay cells, which shrink more from ss to ff than the leaves do: a lag of 0.05 ns left 0.032 ns of the capture order at ff in trial w5. The banks' ``clk0`` have no read-back, and each follows the nearest register of its branch with no lag. Until this change the buffer was a clkbuf_4 behind the capture registers' leaf, so the macro pins were the latest sinks by 0.28 ns at ss and set both the insertion delay and most of the skew (run r9). If no buffer brings the edge late enough, the pin hangs behind the leaf as before, and the flow warns (FLW-0921). The mux input, which clocks the fabric registers in test mode through the mux, the fabric gate and the fabric tree, hangs on the free-branch net from which their estimated arrival comes nearest the core registers' mean: the net's arrival, a chain of sky130_fd_sc_hd__clkbuf_16 from beside the net's driver to the mux with one every 450 um (0.3 ns each at ss), the mux (0.45 ns) and the fabric tree's latency below the mux, measured on ``hclk``. Until commit 30f9738 it hung on the nearest leaf of the free branch, and in run r4 the fabric registers came 3.2 ns after the core mean in shift mode. A free-branch register more than 450 um from the buffer that drives its clock gets the same kind of chain, from the free-branch net whose estimate comes nearest before the core mean, since the balancer can only add delay. This is the bridge's synchronizer ``u_bridge/u_request_sync/first_stage_q``, the one free-branch register in the east bay: the tree builder gave it a leaf at the west end of the free branch, and in run r6 its clock came last, 1,650 um from that leaf. ``flow/sky130/clock_trunk.tcl`` then cuts each gate's wire to its tree's first buffer into pieces of 450 um at most, with a sky130_fd_sc_hd__clkbuf_16 at each cut: in run r3 the shared gate drove 815 um alone, the routed wire took 3,436 um, mostly on met1 and met2, and the shared branch came 3 ns late at ss. It also puts a sky130_fd_sc_hd__clkbuf_16 beside the ``core_clk`` pin, so that the port's driving cell no longer drives the 1,037 um root wire. Once the flow has repaired timing, ``flow/sky130/clock_balance.tcl`` delays early branches in two steps. The coarse step puts one clkbuf_8 ahead of the highest clock buffer whose whole branch is more than 0.3 ns earlier than the latest register, or moves early registers off a buffer that also drives later branches to a buffer of their own, placed at their centre and sized to their number, and repeats until no branch is a step early. An inserted buffer costs 0.24 to 0.28 ns at ss whatever its size, so this threshold cannot go lower (trial u10 ran away at 0.17 ns). The fine step then makes the leaf buffers of branches still early by more than 0.1 ns one size smaller per pass (clkbuf_16 to clkbuf_8 to clkbuf_4), which adds 0.02 to 0.15 ns with a leaf's load. A leaf that comes after the latest register, or whose slew then exceeds 0.20 ns at ss, is put back. Sign-off allows 150 ps of clock slew at tt, about 0.235 ns at ss. The SRAM pins are left out of its target, since each hangs one buffer after its capture registers on purpose, and are hung again afterwards, because balancing may have delayed a capture register's branch. The pin repeater and the root buffer beside the gates are left out of its walk: every branch lies below them, but the walk up from the leaves stops at the gates, so only the free branch would count there (trials t1 in runs/r6_tree_trials.rst and u2 in runs/r9_tree_trials.rst delayed the whole tree by one step per pass). With the rebuilt upper levels the gates' wires are a few micrometres long, so ``clock_trunk.tcl`` puts no repeater on them.

``make clock-check`` measures the result at each corner in a session of its own (``scripts/clock_arrivals.tcl``, ``scripts/clock_tree_check.py``). It takes every flip-flop and macro clock pin on ``core_clk``: insertion delay is the latest arrival, skew the spread of the latest arrivals. For the capture order it compares the macro pin's earliest arrival with each capture register's latest one, both counted from the last stage that their clock paths share, and asks for the register's library hold time plus the 50 ps hold uncertainty. The self-test ``make clock-check-selftest`` must fail on a bad arrival file.

On the placement of run r5, with placement parasitics (trial t4, the tree of commit 1e46366, before the rebuild of the upper levels):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Capture order, worst margin (ns)
   * - ss, 1.60 V, 100 C
     - 4.78 (target 3.5)
     - 0.52 (target 0.6)
     - +0.50
   * - ff, 1.95 V, -40 C
     - 1.86
     - 0.22
     - +0.10

Extracted parasitics give higher figures: run r5's tree read 4.99 and 0.62 ns at ss with placement parasitics and 5.25 and 0.93 ns with sign-off's SPEF (run r6), and this tree 5.02 and 0.79 ns with sign-off's SPEF (run r8), met at ff (1.83 and 0.30 ns). At ss the registers span 4.23 to 4.71 ns, and the SRAM clock pins, one clkbuf_4 behind their capture registers' leaf, set the latest arrival.

The budget counts from the ``core_clk`` port to the latest sink at ss with placement parasitics. Its stages add up to 2.9 ns and the wires between them to about 0.1 ns, so that the 0.25 ns that extraction added in runs r6 and r8 still fits under 3.5 ns. Each stage's load and slew follow from its delay: at ss a clkbuf_16 takes 0.23 ns with a light load and a sharp input, about 0.35 ns at 130 fF, where its slew is about 0.25 ns, and 0.55 to 0.70 ns at 300 to 500 fF, where the next stage pays the slew again. The right-hand columns give the path to the latest sink of trial w9 (commit 46369a7) on run r9's placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Load bound (fF)
     - Slew bound (ns)
     - Trial w9 (ns)
     - Load, w9 (fF)
     - Slew, w9 (ns)
   * - Port driver (clkbuf_8 in the SDC) and pin repeater
     - 0.45
     - 1 mm of root wire
     - 0.35
     - 0.49
     - 221
     - 0.35
   * - Root buffer beside the gates
     - 0.35
     - 130
     - 0.25
     - 0.42
     - 45
     - 0.11
   * - Gate (sdlclkp_4) with its top buffers
     - 0.40
     - 60
     - 0.35
     - 0.59
     - 73
     - 0.38
   * - Top buffer beside the gate, one eighth of the lane
     - 0.50
     - 200
     - 0.35
     - 0.58
     - 200
     - 0.32
   * - Region
     - 0.35
     - 130
     - 0.25
     - 0.40
     - 41
     - 0.10
   * - Spine
     - 0.35
     - 130
     - 0.25
     - 0.30
     - 55
     - 0.12
   * - Balancing step (clkbuf_8), where inserted
     - 0
     - 
     - 
     - 0.36
     - 65
     - 0.19
   * - Leaf, about 13 registers
     - 0.40
     - 
     - 0.20
     - 0.38
     - 53
     - 0.17
   * - SRAM hang cell, about 0.08 ns after the capture registers
     - 0.10
     - 
     - 
     - 0.10
     - 10
     - 0.16

The region, spine and leaf stages meet their budget. The gate and the top stage miss it by 0.2 and 0.1 ns: the gate drives eight top buffers, and a top net must still cross about an eighth of the lane and the distance from the centre. The latest sink of trial w9 also has a balancing step in its path, since the balancer only adds delay and this branch was early before the fine step. The tree-stage figure is therefore 3.63 ns and not 3.2 ns. The trials are in runs/r10_tree_trials.rst, and the earlier tree's (u1 to u10) in runs/r9_tree_trials.rst.

The nets into the upper buffers, from the pin repeater to the spines' inputs, can get a non-default rule of double width and spacing on met3 and met4 (``flow/sky130/global_route.tcl``, 124 nets in trial w7, 117 in run r11). In run r9 the lane 1 top net took 682 um of met1, and extraction made that branch 0.28 ns later than the estimate. With the rule on the spines' own nets as well (360 nets), global routing did not converge, so the spines and leaves keep the default rule. The global router may still drop the rule from a congested net (GRT-0273), which it did for two nets in trial w7. The rule is off unless ``TCC_CLOCK_NDR=1`` is set (commit c62de7f): in run r11, the only routed run with it, 53 clock nets were open in sign-off's routing and LVS checks and 116 shapes on the rule's nets were under the minimum area, while the router reported no violation, and the cause was not found. The rule bought little: at global route, run r11's tree read 3.658 ns of insertion and 0.508 ns of skew at ss with the rule, and run r12's, the same tree without it, 3.665 and 0.505 ns (``make clock-check CLOCK_RC=global_routing``).

Scan
----

``flow/sky130/scan_replace.tcl`` turns every flip-flop into the scan flip-flop of its own family and drive before the floorplan is measured, with ``SCE`` on ``scan_en``. After the first global placement ``flow/sky130/scan_stitch.tcl`` builds eight chains by location: seven on ``core_clk``, cut to equal length from the core flip-flops ordered by clock-gate branch and from west to east, and one on the fabric clock. Inside a chain the flip-flops follow a serpentine through their region. Each synchronizer's ``first_stage_q`` is followed in its chain by its own second stage, so its output still feeds that one flip-flop and no chain ends on it. Each chain then ends on the rising-edge flip-flop with an asynchronous reset that stood nearest its end, preferring one with an enable (Yosys's ``$_DFFE_PN0P_`` or ``$_DFFE_PN1P_``), which keeps its reset value until it is written, so ``scan_out`` is known once the reset is applied. In run r3, before the preference, chain 3 ended on a free-running pipeline register that loaded unknown calibration data after reset; in run r4 seven chains end on a register with an enable and chain 2 on a peak-slot boundary register without one. Falling-edge flip-flops, if any, lead their chain. The chain lengths are in ``scan_chains.txt`` in the run's reports (1,846 or 1,847 flip-flops in each core chain and 89 in the fabric chain). The RTL ties ``scan_out`` low, and the stitching moves each ``scan_out`` port to its chain's last flip-flop.

Measured at placement
---------------------

These figures come from ``make place`` on the RTL as it stands, with the settings committed in ``flow/sky130/config.mk`` (NUM_CORES = 8, 34 minutes from synthesis to detailed placement, 22 of them in timing-driven global placement). Timing is at the slow corner with ideal clocks and placement parasitics, against the flow's own SDC, which leaves ``scan_en`` free. Every figure on an SRAM path rests on the macro's typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Utilization at the floorplan stage (``make check-floorplan``)
     - 44.6%
   * - Density after detailed placement, cells and taps
     - central band 56.8%, east bay 59.8%
   * - Instances, standard-cell area
     - 78,324 (18,012 of them taps), 688,145 um2 with taps
   * - Worst setup slack, ``core_clk``
     - +2.26 ns (``scan_en`` to a scan enable pin), TNS 0
   * - Worst setup slack, ``hclk``
     - +6.91 ns
   * - SRAM read, falling edge to ``read_data_q`` (estimate)
     - +4.5 ns
   * - Worst hold slack at the fast corner, before the tree
     - +0.07 ns
   * - Global route of the placed design, 30 congestion iterations
     - no overflow; met1 53%, met2 50%, met3 46%, met4 19% used

The floorplan reached this state over five placement runs of the RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - ABC delay script, stock adder map
     - Setup missed by 3.76 ns: full-adder chains in the region buffer (``core_clk`` needs 16.2 ns)
   * - 2
     - ABC area script, ``-noabc``, no adder map
     - Setup met (10.5 ns), 4% more area; global route overflowed 6,197 times, 5,749 over the macros
   * - 3
     - Capture registers fixed at ``dout1``, edge strips soft-blocked
     - Overflow 2,808, 2,543 over the macros, from logic in the vertical channels
   * - 4
     - Channels soft-blocked
     - Routability-driven placement inflated cells by 39% and legalization failed (DPL-0036)
   * - 5
     - Routability-driven placement off, target density 0.65
     - Setup met (10.2 ns), no global-route overflow

Timing-driven global placement takes most of the run. Without it global placement took 36 s, but the resizer then needed 24 minutes and setup was missed by 11.8 ns, so it stays on.

The hold figure above has no clock skew in it. The clock tree, routing and sign-off of this placement are in run r3 (run records, r3): global routing after the tree has no overflow, detailed routing was capped for the first pass, and the shared gate's long first wire is the largest fault of the tree.
