Run r13: make signoff from a clean checkout of 3fee11a (the reset repairs)
=========================================================================

Run r13 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one start from a fresh clone of commit 3fee11a with an empty ``build/``, started at 05:28. It is the layout of the two reset repairs: the bridge's core side takes no request after a core reset until the slave's reset status has set and cleared (``rtl/tcc_bridge.sv``), and ``hresetn`` is an ``hclk`` input released synchronously, with its path to ``ahb_hreadyout`` timed for setup and hold (``flow/sdc/tcc.sdc``, ``flow/ihp/tcc_ihp.sdc``). The flow is that of commit 0a89530 (run r12's, with the ECO's dont-use list), unchanged. At 07:05 and 07:40 the clone was pulled to commits 54dfaba and ae481a2, which change the sign-off configurations (the ``hresetn`` port budget), the testbench, documents and CI, and no input of a flow stage (``git diff --stat 3fee11a..ae481a2`` touches none of the files that the stage hashes read).

**Run r13 did not reach sign-off in this session.** It was stopped by hand at 10:43, while the ECO routed its second antenna round (the first found 16 violations, the second 5), so that the session could land within its time. No GDS, no sign-off verdict and no extracted clock figure exist for it. Its build folder holds every stage up to the routed database (``5_3_fillcell.odb``), and ``make signoff`` restarts from the ECO when it is run again in a checkout whose stage inputs have the same content. That folder was not kept into the next session, and run r14 (``runs/r14_release.rst``) repeats the run from a clean checkout.

.. image:: images/r13_cells.png

The picture is ``scripts/layout_picture.py`` on run r13's ``5_3_fillcell.odb`` (detailed routing and its antenna rounds, with filler cells, before the ECO): macros grey, cell density blue (uniform with the filler cells), clock buffers and gates red, with the root buffers beside the gates at the centre of the die.

Stages
------

Times from the stage logs (``Elapsed time``); a CI dry run (07:11 to 07:35) and two bench runs shared the machine early on.

.. code-block:: text

   synthesis 1 min 24 s, floorplan 1 min 30 s
   global placement 26 min 6 s, resize and detailed placement 1 min 44 s
   tree (4_1_cts) 7 min 34 s
   global route with repair 14 min 44 s: no overflow (total usage 38.33%),
       no setup violation, 38 hold endpoints repaired
   route (5_2_route) 2 h 54 min 36 s: detailed routing to 0 violations in
       about 1 h 45 min, then antenna rounds of 76, 7 and 1 violations

The tree stage (FLW-0912 to FLW-0915): six coarse passes, 115 balancing buffers, latest sink 3.610 ns at ss on placement estimates (run r12: 3.494 ns), 1,007 leaf buffers made smaller; the test-mode mux input on the root net, the fabric tree 1.173 ns after the core mean at ss (FLW-0918). The SRAM pins hang 0.045 to 0.104 ns after their latest capture register at ss (FLW-0922, thirteen pins).

The ECO
-------

The hold search on the routed database with extracted parasitics (``eco_hold_query.tcl``) found no functional-mode endpoint under 0.05 ns and 41 in shift mode, the worst ``u_bridge/held_address_q[6]`` scan input at -0.046 ns at ff, then ``u_bridge/held_write_data_q[13]`` (-0.043 ns) and ``[6]`` (-0.041 ns); ``u_ahb_slave/state_q[1]`` read -0.006 ns and ``state_q[0]`` +0.012 ns at ff (run r12: -0.314 and -0.182 ns at ss). Each got one delay cell (FLW-0943). The repair on the extracted wires sized up six drivers and buffered one SRAM output (``u_lane1/u_cal_ram/u_macro/dout0[7]``, FLW-0941, FLW-0944); 60 cells were legalized and the wires of 91 nets destroyed. The first routing attempt reached 0 violations; its antenna rounds found 16 and then 5 violations, and the run was stopped while the second round was being routed.

Not known
---------

- Sign-off of the repairs' layout, and so every figure of the README's table for it. The README's figures stay those of run r9.
- The clock tree's extracted figures at ss.
