Run r15: make signoff from a clean checkout of 5716c2e, with the route stage's antenna rounds left to the ECO
=============================================================================================================

Run r15 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one start from a fresh clone of commit 5716c2e with an empty ``build/``, started at 18:50:39. At 18:58, during global placement, the clone was pulled to commit a3de64f, which turns off the route stage's antenna rounds after detailed routing (``flow/sky130/detail.mk``) and changes the TCC interface's text; no stage before the route stage reads either change. The RTL and constraints are those of runs r13 and r14 (commit 3fee11a). A CI dry run of a3de64f shared the machine from 19:46 to 20:04.

**Sign-off gave SIGNOFF FAIL**, 27 passed; ``crossings`` and ``electrical`` failed, and everything else passed, DRC, LVS, routing, antennas and every setup and hold figure among them. Both causes are mended in later commits, and run r16 (``runs/r16_release.rst``) runs the ECO and sign-off again on run r15's routed database.

- ``electrical``: 18 pins over the 1.5 ns slew limit at ss in both modes, worst ``place4944/A`` at 1.612 ns; the others are ``place4958/A`` (1.60 ns) and the antenna diodes on the same two nets. The ECO had sized the nets' drivers up one step (``place4945`` clkbuf_8 to clkbuf_16, ``place4959`` buf_6 to buf_8) from 2.03 and 1.71 ns on the routed wires, and its own extraction afterwards showed the same two pins at 1.61 and 1.60 ns. Each net runs 1,440 to 1,515 um from one placement buffer to the next, so its slew is set by the wire, not by the driver. Commit 36ec147 makes the ECO put a buffer halfway along such a net (farthest load over 1,000 um from the driver) instead of sizing its driver.
- ``crossings``: the entry for the core reset status named the register ``u_reset_control.status_q``, which synthesis names after its output, ``core_reset_status``; the entry matched nothing and the crossing into the bridge's ``u_status_sync`` was unlisted. Commit 2efdcdc renames the entry; ``signoff run signoff/tcc.toml --only crossings --out build/signoff_crossings`` on run r15's final netlist then passed 9 of 9.

.. image:: images/r15_routing.png

The picture is ORFS's final routing picture (``final_routing.webp.png`` of ``6_report``), reduced to 900 pixels and 64 colours.

Stages
------

Times from the stage logs (``Elapsed time``) and the log files' times.

.. code-block:: text

   synthesis 35 s, floorplan 37 s
   global placement (3_3) 14 min 4 s, resize and detailed placement 47 s
   tree (4_1_cts) 3 min 41 s
   global route with repair 7 min 13 s: no overflow (total usage 38.33%,
       met1 48.17%, met2 41.68%, met3 40.51%, met4 13.03%), 38 hold
       endpoints repaired
   route (5_2_route) 1 h 10 min 44 s: 63,005 violations after the first
       iteration, 0 after 13; no antenna round (a3de64f); 76 nets over the
       antenna ratio left for the ECO (drt_antennas.log)
   ECO 20:29 to 21:48 (1 h 19 min), finishing to 21:51
   sign-off steps 21:51 to 22:34 (signoff run 1,392 s, then the clock check,
       idle power 498 s and SRAM read)

Global placement, the tree and global routing took about half as long as in run r14 (24 min 37 s, 8 min 7 s, 16 min 53 s), with the same figures at each stage; run r14 shared the machine with testbench and function runs, and this run with the CI dry run only during detailed routing. The tree stage repeats runs r13 and r14: latest sink 3.610 ns at ss on placement estimates, 115 balancing buffers, the twelve SRAM clock pins 0.016 to 0.104 ns after their latest capture register (FLW-0922).

Without antenna rounds the route stage took 1 h 11 min, where run r14's took 3 h 3 min (detailed routing to zero in about 1 h 58 min, then three rounds of 31, 15 and 17 minutes).

The ECO
-------

The hold search on the routed database with extracted parasitics (``eco_hold_query.tcl``) found no functional-mode endpoint under 0.05 ns and 38 in shift mode, the worst ``u_bridge/held_address_q[6]`` scan input at -0.045 ns at ff (-0.041 ns at tt); each got one delay cell. The repair on the extracted wires sized up six drivers and buffered ``u_lane1/u_cal_ram/u_macro/dout0[7]``; 55 cells were legalized, and the wires of 84 changed nets, 70 neighbouring nets and 10 nets that end on a pin at a gcell line were destroyed. The first routing attempt reached 0 violations in about 9 minutes. The antenna rounds found 86 nets (294 diodes), then 13 nets (37 diodes), then 1 net (2 diodes), then none; each round took 15 to 18 minutes, of which pin access alone takes about 3.5 minutes. The ECO's extraction afterwards (``5_6_eco_after``): worst setup 0.01 ns and hold 0.13 ns on its own report, and the two slew violators above.

Sign-off
--------

Excerpt of ``build/signoff/tcc/report.json`` (run r15's final database):

.. code-block:: text

   setup func   ss +0.692 (u_lane0/u_histogram/u_bin_buffer/count_q[0] to u_lane0/u_input_buffer/hit_ready)
                tt +4.239, ff +4.924;  shift ss +22.634, tt +23.395, ff +23.687
   hold  func   ss +0.497, tt +0.239, ff +0.126 (u_divider/stage_q[5][52] to stage_q[6][52])
         shift  ss +0.421, tt +0.112, ff +0.043 (ahb_hwdata[30] to u_bridge/held_write_data_q[30])
   electrical   slew func and shift ss: 18 pins over, worst place4944/A 1.612 ns (at most 1.5)
   crossings    unlisted: u_reset_control.core_reset_status (hclk) to u_bridge.u_status_sync.first_stage_q
   routing      0 of 62,889 signal nets open, 0 violations, 0 shorts;  antenna: 0 nets
   drc          236 KLayout rules, pass;  lvs: 194,611 instances, 62,908 nets, 244 ports, pass
   ir           VDD 0.388% (6.99 mV), VSS 0.385% (6.92 mV);  power 147.1 mW (workload, tt)
   size         57,090 cells, buffers and ties aside;  synth_cells 59,292
   coverage     99.621% lines, 99.007% branches;  mutants 27 of 30, control 19 of 20

The project's own steps (``build/signoff/results.txt``: 8 passed, 2 failed): ``ihp_early``, ``ihp_port_check``, ``scan_shift``, ``reset_x_netlist``, ``check_floorplan``, ``views``, ``idle_power`` (4.196 mW idle against 98.458 mW at full load, 4.3%) and ``sram_read`` (worst read port +4.219 ns at ``u_lane1/u_bank1_ram``, worst calibration read-back +3.872 ns at port 0 of ``u_lane1/u_cal_ram``, ss) passed; ``signoff_tcc`` failed as above, and ``clock_tree`` failed at ss only:

.. code-block:: text

   FAIL insertion_slow: 4.026 ns at u_lane0/u_bank1_ram/u_macro/clk1 (12927 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.754 ns, 3.272 at u_registers/clusters_q[4]$_DFFE_PN0P_/CLK to 4.026 (limit 0.6)
   PASS capture_order_slow: ... 0.398 ns to spare
   PASS insertion_typ: 2.264 ns;  skew_typ: 0.445 ns;  capture_order_typ: 0.126 ns to spare
   PASS insertion_fast: 1.472 ns;  skew_fast: 0.277 ns;  capture_order_fast: 0.046 ns to spare

These are the first extracted figures of the tree of commit 46369a7 with its nets connected (run r9's tree: 4.451 ns and 0.893 ns at ss).
