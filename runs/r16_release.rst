Run r16: the ECO and sign-off again on run r15's routed database, with halfway buffers on wire-bound nets
=========================================================================================================

Run r16 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 36ec147, started at 21:59:35, whose ``build/`` was a copy of run r15's build folder without its sign-off output (``tar`` with times kept). Every stage hash up to the route stage matched run r15's, so make ran the ECO stage (its hash changed with ``eco.tcl`` and ``eco.mk``), finishing and the sign-off steps. At 22:11, during the ECO, the clone was pulled to commit 2efdcdc, which renames the core reset status entry of the sign-off crossings (``signoff/tcc.toml``) and changes no stage input; the sign-off steps read it. Run r15 ran from a clean checkout whose flow-stage inputs up to routing have the same content as those of 36ec147 and 2efdcdc, so a clean run of 2efdcdc repeats run r15's stages, as runs r13, r14 and r15 repeated each other's figures at every stage they shared, and then this ECO; that clean run was not made. Run r15's sign-off steps shared the machine until 22:34.

**Sign-off gave SIGNOFF PASS**, 29 passed (``build/signoff/results.txt``: ``SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``). The project's own clock-tree check failed at ss only (insertion 4.028 ns, skew 0.758 ns; ``signoff/pending``). The project's own steps gave 9 passed and 1 failed (``clock_tree``): ``ihp_early``, ``ihp_port_check``, ``scan_shift`` (8 chains), ``reset_x_netlist``, ``check_floorplan``, ``views``, ``signoff_tcc``, ``idle_power`` (4.194 mW idle against 98.460 mW at full load, 4.3%) and ``sram_read`` (worst read port +4.202 ns at ``u_lane1/u_bank1_ram``, worst calibration read-back +3.865 ns at port 0 of ``u_lane1/u_cal_ram``, ss). ``make check-floorplan CHECK_FLOORPLAN_ODB=.../6_final.odb`` afterwards: central band 60.2%, east bay 63.6%, 0 failed. Afterwards, ``signoff run signoff/tcc.toml --release --out build/signoff_release`` in the same clone (23:35 to 23:58) printed ``SIGNOFF PASS tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

.. image:: images/r16_routing.png

.. image:: images/r16_clocks.png

The pictures are ORFS's final routing and clock pictures (``final_routing.webp.png`` and ``final_clocks.webp.png`` of ``6_report``), reduced to 900 pixels and 64 colours.

The ECO
-------

The hold search gave the same list as in run r15 (no functional-mode endpoint under 0.05 ns; 38 in shift mode, worst ``u_bridge/held_address_q[6]`` scan input at -0.045 ns at ff), and each pin got one delay cell. On the extracted wires the repair put a buffer halfway along four nets whose farthest load lies over 1,000 um from the driver (FLW-0952: from ``place4945`` 1,515 um, ``place4924`` 1,475 um, ``place4959`` 1,443 um and ``place4890`` 1,392 um; in run r15 sizing had brought ``place4924``'s and ``place4890``'s loads under the limit and not the other two), sized up two drivers (``place5267`` and ``place5883``, buf_2 to buf_4) and buffered ``u_lane1/u_cal_ram/u_macro/dout0[7]``; 55 cells were legalized, and the wires of 80 changed nets, 70 neighbouring nets and 10 nets that end on a pin at a gcell line were destroyed. The first routing attempt reached 0 violations; the antenna rounds found 87 nets (309 diodes), then 13 nets (52 diodes), then 1 net (1 diode), then none; the ECO's own extraction afterwards (``5_6_eco_after``) found no pin over the slew or capacitance limits. The stage ran from 21:59:35 to 23:08 (1 h 9 min), with run r15's sign-off steps beside it until 22:34; finishing ended at 23:11.

Sign-off
--------

Excerpt of ``build/signoff/tcc/report.json``; the worst setup and hold paths are in ``runs/r16_paths.txt``.

.. code-block:: text

   setup func   ss +0.691 (u_lane0/u_histogram/u_bin_buffer/count_q[0] to u_lane0/u_input_buffer/hit_ready)
                tt +4.238, ff +4.922;  shift ss +22.627, tt +23.392, ff +23.685
   hold  func   ss +0.494, tt +0.238, ff +0.127 (u_divider/stage_q[5][52] to stage_q[6][52])
         shift  ss +0.408, tt +0.098, ff +0.035 (ahb_hwdata[24] to u_bridge/held_write_data_q[24])
   electrical   slew ss: 0 pins over, worst u_lane1/u_cal_ram/u_macro/addr1[4] 1.413 ns (at most 1.5)
                capacitance ss: 0 over, worst u_lane1/u_cal_ram/u_macro/dout0[14] 26.32 fF (at most 27.56)
   crossings    9 of 9 items passed
   routing      0 of 62,893 signal nets open, 0 violations, 0 shorts;  antenna: 0 nets
   drc          236 KLayout rules, pass;  lvs: 194,635 instances, 62,912 nets, 244 ports, pass
   ir           VDD 0.388% (6.99 mV), VSS 0.385% (6.92 mV);  power 147.1 mW (workload, tt)
   size         57,090 cells, buffers and ties aside;  synth_cells 59,292;  cell area 709,988 um2
   coverage     99.621% lines, 99.007% branches;  mutants 27 of 30, control 19 of 20

The clock-tree check (``make clock-check`` inside ``make signoff``, sign-off's extracted parasitics):

.. code-block:: text

   FAIL insertion_slow: 4.028 ns at u_lane0/u_bank1_ram/u_macro/clk1 (12927 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.758 ns, 3.270 at u_registers/clusters_q[4]$_DFFE_PN0P_/CLK to 4.028 (limit 0.6)
   PASS capture_order_slow: 0.397 ns to spare
   PASS insertion_typ: 2.265 ns;  skew_typ: 0.447 ns;  capture_order_typ: 0.126 ns to spare
   PASS insertion_fast: 1.473 ns;  skew_fast: 0.278 ns;  capture_order_fast: 0.046 ns to spare

``runs/signoff.csv`` is the file that this run's ``--record`` wrote.
