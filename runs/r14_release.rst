Run r14: make signoff from a clean checkout of 3f42ada (the reset repairs, again)
================================================================================

Run r14 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one start from a fresh clone of commit 3f42ada with an empty ``build/``, started at 11:36:58. It repeats run r13, whose build folder was not kept: the RTL is that of commit 3fee11a (the bridge's core side takes no request after a core reset until the slave's reset status has set and cleared), and the SDCs time ``hresetn`` as an ``hclk`` input. No flow-stage input differs from run r13's (``git diff --stat 3fee11a..3f42ada`` touches none of the files that the stage hashes read). At 12:58, during detailed routing, the clone was pulled to commit d3c54aa, which adds the calibration-write sweep to the testbench's ``core_reset`` run and changes documents; it changes no flow-stage input either, so the sign-off steps, which run from the clone, read the new testbench. Beside the run: two testbench runs of the new sweep and one with trace lines (12:19 to 12:50, three to six cores), a gate-level trial of the new testbench on the run's synthesized netlist (``signoff run --only gatesim -j 4``, 12:59 to 13:09: 11 of 11 runs passed from three random starts and from all ones; ``core_reset`` 7.5 s at gate level), the IHP synthesis (14:39, 1.5 min) and the function checks of the head (``--only lock,design,bench,mutants -j 4`` and ``--only coverage -j 3``, from 14:58).

**Run r14 did not reach sign-off in this session.** It was stopped by hand at 17:05, while the ECO routed its fourth antenna round, so that the session could land within its time. No GDS, no sign-off verdict and no extracted clock figure exist for it. Its build folder holds every stage up to the routed database (``5_3_fillcell.odb``); the ECO stage has no result, and ``make signoff`` in a checkout whose stage inputs have the same content restarts the ECO from the routed database.

.. image:: images/r14_cells.png

The picture is ``scripts/layout_picture.py`` on run r14's ``5_3_fillcell.odb`` (detailed routing and its antenna rounds, with filler cells, before the ECO), reduced to 64 colours: macros grey, cell density blue (uniform with the filler cells), clock buffers and gates red, with the root buffers beside the gates at the centre of the die.

Stages
------

Times from the stage logs (``Elapsed time``).

.. code-block:: text

   synthesis 1 min 12 s, floorplan 1 min 30 s
   global placement (3_3) 24 min 37 s, resize and detailed placement 1 min 36 s
   tree (4_1_cts) 8 min 7 s
   global route with repair 16 min 53 s: no overflow (total usage 38.33%,
       met1 48.17%, met2 41.68%, met3 40.51%, met4 13.03%), 38 hold
       endpoints repaired
   route (5_2_route) 3 h 2 min 32 s: detailed routing to 0 violations in
       about 1 h 58 min (12:32 to about 14:30), then antenna rounds of 158,
       7 and 1 diodes (7, 1 and 0 nets left after each), each followed by detailed routing again (about 31, 15
       and 17 minutes)
   filler cells (5_3_fillcell) 7 s

The tree stage repeats run r13's: latest sink 3.610 ns at ss on placement estimates, the test-mode mux input on the root net, the fabric tree 1.173 ns after the core mean at ss (FLW-0918), the twelve SRAM clock pins 0.016 to 0.104 ns after their latest capture register at ss in the tree's last report (FLW-0922).

The ECO
-------

The ECO started at 15:35. Its hold search on the routed database with extracted parasitics (``eco_hold_query.tcl``) found no functional-mode endpoint under 0.05 ns (worst 0.13 ns) and 41 in shift mode, the worst ``u_bridge/held_address_q[6]`` scan input at -0.046 ns at ff and -0.045 ns at tt; ``u_ahb_slave/state_q[1]`` read -0.006 ns and ``state_q[0]`` +0.012 ns at ff. Each of the 41 pins got one delay cell (FLW-0943). The repair on the extracted wires sized up six drivers and buffered one SRAM output (``u_lane1/u_cal_ram/u_macro/dout0[7]``, FLW-0941, FLW-0944); 60 cells were legalized, and the wires of 91 changed nets, 74 nets of neighbouring cells and 11 nets that end on a pin at a gcell line were destroyed. These counts and the worst slacks equal those in run r13's record. Its record gives 16 and then 5 violations for the ECO's first two antenna rounds, where run r14 found 14 and then 12 nets, so either the two runs parted in the ECO's routing or the two records count differently; run r13's logs were not kept, and this was not resolved. The first routing attempt reached 0 violations at 16:20; its first antenna round found 14 nets and inserted 120 diodes.

The second antenna round found 12 nets and inserted 71 diodes, the third 4 nets and 26 diodes; the run was stopped at 17:05 while the fourth round's detailed routing ran (986 violations at its first iteration). The antenna rounds of this ECO shrank slowly (14, 12, 4 nets), and each took 15 to 20 minutes of detailed routing; why the first two rounds left nearly as many nets as they found was not read.

Not known
---------

- Sign-off of the repairs' layout, and so every figure of the README's table for it. The README's figures stay those of run r9.
- The clock tree's extracted figures at ss.
- Whether the ECO's antenna rounds would have ended within the six rounds that it allows.
