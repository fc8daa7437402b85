Run r12: make signoff from a clean checkout of c62de7f (release 1.1)
===================================================================

Run r12 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one start from a fresh clone of commit c62de7f with an empty ``build/``. It started at 17:30:02 and ended at 22:37:02 with exit status 2, after 5 h 7 min. Its inputs differ from run r11's (commit 6cf8ab8) in one setting only: the upper clock nets' double-width, double-spacing rule is off (commit c62de7f, ``flow/sky130/global_route.tcl``), because in run r11 53 clock nets were open with it. The option of commit c524f6e concerns the clock check without SPEF, which sign-off does not use. The RTL is that of commit 40cf6d9, as in runs r5 to r11.

**Run r12 stopped in finishing, before sign-off.** Detailed routing and the ECO ended with no router violation and no antenna net, but ORFS's final report (``6_report``) stopped on PSM-0069: the supply check found ``VDD`` not connected at ``wire7270``, a ``sky130_fd_sc_hd__probec_p_8`` that the ECO's slew and capacitance repair had put on a long wire. The probe cells are on the platform's dont-use list, because they carry metal on every layer, and ORFS's stage scripts each apply that list; the ECO's own script did not (it is the one cell of that kind in the database). Commit 0a89530 makes the ECO set the list before its repair; it has not been run yet. So no GDS, no sign-off and no clock check with extracted parasitics exist for run r12, **release 1.1 is not made**, and release 1.0 (commit 860d26a, run r9) stays the release.

.. image:: images/r12_cells.png

The picture is ``scripts/layout_picture.py`` on run r12's ``6_1_fill.odb`` (the ECO's output with filler cells): macros grey, cell density blue (uniform with the filler cells), clock buffers and gates red.

Machine load
------------

The stage times are longer than run r11's because the machine was shared. A trial of the same commit with the rule on (``TCC_CLOCK_NDR=1``, six threads, trial n12, meant to show where the open pieces of run r11 come from) ran beside run r12 from 17:30 until 19:38 and was stopped in its detailed routing to give run r12 the cores, so the cause of run r11's opens is still not known. Two clock checks of run r12's tree database (four threads each, 19:40 to 20:25) and a CI dry run (20:40 to 21:00) also shared the machine. Global placement took 29 min 31 s (run r9: about 16 min), the tree stage 9 min, global routing with its repair 14 min 20 s, and detailed routing 1 h 59 min to zero violations, with the route stage's three antenna rounds 2 h 56 min in all.

Tree and global route
---------------------

The tree stage gave the same figures as run r11's (FLW-0918: the test-mode mux input on the root net, the fabric tree 1.161 ns after the core mean at ss; the balancer's latest sink 3.494 ns; 105 balancing buffers and 782 leaf buffers made smaller). The clock check on the tree stage's ``4_cts.odb``, without SPEF:

.. code-block:: text

   placement parasitics (make clock-check CLOCK_RC=placement)
   FAIL insertion_slow: 3.635 ns at u_lane0/u_cal_ram/u_macro/clk0 (limit 3.5)
   PASS skew_slow: 0.524 ns; typ 2.060 / 0.298 ns; fast 1.406 / 0.208 ns
   router's parasitics (make clock-check CLOCK_RC=global_routing)
   FAIL insertion_slow: 3.665 ns at u_lane0/u_cal_ram/u_macro/clk0 (limit 3.5)
   PASS skew_slow: 0.505 ns; typ 2.072 / 0.255 ns; fast 1.410 / 0.171 ns
   capture order at ss / tt / ff: 0.335 / 0.114 / 0.021 ns to spare

Run r11's tree with the rule read 3.658 and 0.508 ns at ss with the router's parasitics, so the rule took 0.007 ns off the insertion delay at global route. Global routing ended without overflow (met1 47.94%, met2 41.85%, met3 40.24%, met4 14.07% used). The issue's bar for detailed routing, about 3.2 ns of insertion at ss, was not met; the run went on because it is the release run of the tree that exists, and sign-off's extracted figures are the only measure of the tree that the specification's targets use.

The ECO
-------

The ECO (21:28 to 22:34) extracted each corner and searched for hold under 0.05 ns in each mode and corner. The functional mode had no endpoint (run r11: one). The shift mode had 45, the worst ``u_ahb_slave/state_q[1]`` at -0.314 ns at ss, -0.242 ns at tt and -0.199 ns at ff, then ``u_ahb_slave/state_q[0]`` (-0.182 / -0.164 / -0.162 ns), and the ``u_bridge/held_*`` registers between -0.09 ns and +0.05 ns: the shift-mode misses that the design review foresaw (finding 27). By the per-corner count each pin needed one delay cell (FLW-0943, 45 lines). The repair on the extracted wires sized up one driver (``place4856``, buf_4 to buf_6) and buffered one SRAM output (``u_lane1/u_cal_ram/u_macro/dout0[17]``); repair_design on placement estimates then added the buffers, the probe cell among them. The changed nets routed to zero violations in the first attempt; the antenna rounds found 1 net (77 diodes), then 5 nets (9 diodes), then none.

What is not known
-----------------

- Sign-off's figures for this tree with extracted parasitics, and so whether the tree meets 3.5 ns and 0.6 ns at ss. At global route it read 3.665 ns and 0.505 ns at ss, so insertion would still miss by about 0.17 ns before extraction adds its share (run r9: extraction added 0.29 ns).
- Whether the one delay cell a pin is enough for the shift-mode hold at ff: one dlygate4sd3_1 gives about 0.30 ns at ff against misses up to 0.199 ns there.
- Why run r11's nets with the rule were open: trial n12 was stopped before it routed.

Next: rerun the ECO, finishing and sign-off from run r12's routed database with commit 0a89530, then ``make signoff`` once from a clean checkout of the head.

