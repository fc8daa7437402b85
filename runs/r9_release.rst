Run r9: make signoff from a clean checkout of 860d26a
=====================================================

Run r9 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in one start from a fresh clone of commit 860d26a with an empty ``build/``. It started at 22:54 and ended at 01:06, 7,922 s (2 h 12 min), with a CI dry run beside it for its first 11 minutes. Its inputs differ from run r7's in the placement and global-route repairs with ``test_mode`` free, the rebuilt upper levels of the clock tree (trial u7), the ECO's hold search, antenna rounds and gcell-line fix, the IR-drop feed points, the views and the new sign-off steps (``sram_read``, the clock check at tt). The RTL is that of commit 40cf6d9, as in runs r5 to r8.

The sign-off gave **SIGNOFF PASS**, 29 passed (frozen, rebuilt, levels, faults and record not applicable). Of the project's own steps nine passed and the clock-tree check failed at ss, so ``make signoff`` exited with status 2 and the block is not signed off.

.. image:: images/r9_routing.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis to detailed placement
     - 16 min
     - timing-driven global placement 13 min 40 s; placement repair with ``test_mode`` free found 9 slew and 5 capacitance violations (run r8: 7 and 4)
   * - Clock tree
     - 3 min
     - 17 root and free-branch buffers, 43 + 43 + 21 gated-tree buffers replaced by the shallow upper levels; 160 balancing buffers; setup +1.46 ns, hold +0.15 ns after repair (placement parasitics)
   * - Global route
     - 7 min
     - no overflow (met1 47.9%, met2 41.8%, met3 39.4%, met4 13.7%); the repair with ``test_mode`` free found 20 slew and 12 capacitance violations and inserted 7 buffers
   * - Detailed route
     - 1 h 5 min
     - 63,196 violations after the first iteration, 0 after 22; two antenna rounds (147 and 5 diodes), then no net over the ratio
   * - ECO
     - 13 min
     - one attempt, no DRT-1231
   * - Finishing and GDS
     - 2 min
     -
   * - Sign-off steps
     - 26 min
     - two groups in parallel; ``signoff run`` 17 min

The ECO found one hold endpoint and put a delay cell in front of it, sized two placement buffers on the extracted wires, and destroyed the wires of 18 nets whose kept wire ended on a pin at a gcell line before routing. The router went from 949 violations to none, and no net was over the antenna ratio:

.. code-block:: text

   FLW-0948 eco_hold_query.tcl: 0 hold endpoints under 0.05 ns                      (func)
   FLW-0947 eco_hold_query.tcl: u_ahb_slave/state_q[1]$_DFFE_PN0P_/D, hold slack 0.029995 ns in tcc_shift.sdc
   FLW-0942 eco.tcl: 2 drivers sized up and 0 macro pins buffered on the extracted wires
   FLW-0938 eco.tcl: wires of 18 nets that end on a pin at a gcell line destroyed
   [INFO ANT-0002] Found 0 net violations.

Runs r5 to r8 and trial e10 each needed two or three ECO attempts because of DRT-1231; this is the first ECO that routed in one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r7 (8371b7f)
     - Run r9 (860d26a)
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, func ss / tt / ff (ns)
     - +0.570 / +3.566 / +4.630
     - +1.094 / +3.850 / +4.833
   * - Setup, shift ss (ns)
     - +21.74
     - +22.82
   * - Hold, func ss / tt / ff (ns)
     - +0.474 / +0.203 / +0.107
     - +0.426 / +0.184 / +0.092
   * - Hold, worst of both modes (ns)
     - +0.107
     - +0.037 (shift, ff)
   * - Router, DRC, LVS, antenna
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - Power, workload at tt (mW)
     - 152.5
     - 151.4
   * - IR drop, worst rail
     - 0.04%, every point of every met5 strap fed
     - 0.39% (VDD 6.98 mV, VSS 6.85 mV), each met5 strap fed at both ends
   * - Placed cells
     - 67,328
     - 67,551
   * - Wire length (um)
     - 2,857,440
     - 2,848,906
   * - Clock insertion / skew, ss (ns)
     - 5.247 / 0.927
     - 4.451 / 0.893
   * - Clock insertion / skew, tt (ns)
     - not measured
     - 2.479 / 0.507
   * - Clock insertion / skew, ff (ns)
     - 1.903 / 0.339
     - 1.601 / 0.325
   * - Capture order ss / ff (ns to spare)
     - +0.460 / +0.069
     - +0.530 / +0.089
   * - SRAM read, worst read port / read-back, ss (ns, estimate)
     - +4.33 / +2.98 (run r5)
     - +4.118 / +4.054
   * - Idle power share
     - 4.3%
     - 4.5% (4.620 against 102.750 mW)
   * - Band density, routed, central band / east bay
     - not measured
     - 61.1% / 63.7%
   * - Wall time
     - 3 h 47 min
     - 2 h 12 min

The worst setup path (func, ss) runs from ``u_lane0/u_histogram/u_bin_buffer/count_q[1]`` to ``u_lane0/u_input_buffer/hit_ready``, +1.094 ns. The worst hold path is an input port in shift mode at ff, ``ahb_hsel`` to ``u_ahb_slave/state_q[0]``, +0.037 ns, next to the endpoint that got the ECO's delay cell. Both paths are in ``runs/r9_paths.txt``, copied from the sign-off reports.

The IR drop rose tenfold because the sign-off now feeds each strap only at its ends (``signoff/power_sources.toml``); the worst point is the centre of the die, beside the root of the clock tree, which is the point farthest from both ends. 6.98 mV is 0.39% against the specification's 3%.

Clock tree
----------

.. code-block:: text

   FAIL insertion_slow: 4.451 ns at u_lane1/u_bank1_ram/u_macro/clk1 (12924 flops, 12 macro pins; limit 3.5)
   FAIL skew_slow: 0.893 ns, 3.558 at u_clock_control/shared_running$_SDFF_PP1_/CLK to 4.451 (limit 0.6)
   PASS capture_order_slow: ... 0.530 ns to spare
   PASS insertion_typ: 2.479 ns ...   PASS skew_typ: 0.507 ns
   PASS insertion_fast: 1.601 ns ...  PASS skew_fast: 0.325 ns

.. image:: images/r9_clocks.png

Stage by stage along the path to the latest sink, against the budget of the floorplan document (Clocks), as arrival at each stage's output including the wire to the next (ns, ss, late derate):

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget
     - Trial u7, placement parasitics
     - Run r9, sign-off's SPEF
   * - Port driver and pin repeater
     - 0.45
     - 0.52
     - 0.50
   * - Root buffer beside the gates
     - 0.80
     - 0.90
     - 0.88
   * - Gate
     - 1.15
     - 1.25
     - 1.22
   * - Gate buffer
     - 1.60
     - 2.06
     - 2.12
   * - Region
     - 2.00
     - 2.71
     - 2.81
   * - Spine
     - 2.40
     - 3.38
     - 3.60
   * - Leaf (``clkbuf_leaf_380_lane1_clk``)
     - 2.85
     - 3.88
     - 4.16
   * - SRAM hang buffer, ``u_lane1/u_bank1_ram/u_macro/clk1``
     - 3.15
     - 4.16
     - 4.45

Against the estimate, extraction added 0.09 ns in the gate buffer's stage, 0.04 ns in the region's, 0.12 ns in the spine's and 0.06 ns in the leaf's, and nothing above the gate. With placement parasitics the same tree read 4.163 and 0.621 ns in trial u7, so extraction added 0.29 ns to the insertion delay and 0.27 ns to the skew (run r8: 0.24 and 0.28 ns). The latest sink is again an SRAM clock pin, 0.28 ns behind its capture registers' leaf. The earliest is a free-branch register within the balancer's 0.30 ns threshold of the latest register leaf. Trial u9 (``runs/r9_tree_trials.rst``) let the balancer run twelve passes on this run's placement: it converged after nine, and the skew stayed the same. Both targets stay in ``signoff/pending`` with these figures, after the three attempts of ``runs/r9_tree_trials.rst``.

Release check
-------------

``signoff run signoff/tcc.toml --release --out build/signoff_release`` was run in the same clone after the run, 01:08 to 01:25, and printed ``SIGNOFF PASS tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Its record check compared the figures with the ``runs/signoff.csv`` that the run had just written (20 of 20 items).

Not checked
-----------

The SRAM figures rest on the macro's typical-only view (the design review, finding 7). The Liberty views' clock tree path for ``core_clk`` (2.35 ns at ss) is still below the clock check's arrivals, and the two have not been reconciled. The GDS has no metal fill and sign-off did not check density.
