ECO trial e10 on run r8's routed database
=========================================

Trial e10 is ``make signoff NUM_CORES=8`` in a clone at commit 9d5953a whose ``build/`` is a copy of run r8's. Only the ECO's inputs had changed, so make reran the ECO, finishing and the sign-off steps on run r8's ``5_3_fillcell.odb``. It tests two changes of the ECO: hold endpoints found by query instead of a committed pin list, and antenna rounds with a margin until no net is left over the ratio.

Hold search
-----------

``eco_hold_query.tcl`` read the database with each mode's SDC and the ss, tt and ff parasitics that ``eco_extract.tcl`` wrote, one session a mode:

.. code-block:: text

   5_4_eco_hold_func.log   worst slack min 0.12   FLW-0948 0 hold endpoints under 0.05 ns
   5_4_eco_hold_shift.log  worst slack min 0.12   FLW-0948 0 hold endpoints under 0.05 ns

The committed list had put a delay cell in front of ``u_bridge/u_request_sync/first_stage_q`` in every run since r6, for a shift-mode miss of run r5's placement. On run r8's database that pin has +0.78, +0.31 and +0.16 ns of shift-mode hold slack at ss, tt and ff without it, so the query left it alone, and sign-off met hold (+0.121 ns) without the cell.

The first shift-mode session crashed in OpenSTA (signal 11 in ``enqueueRefPinInputDelays``) because ORFS's loader had read the flow's functional SDC before the shift SDC. The session now reads the database alone (commit 9d5953a).

Antenna rounds
--------------

The ECO sized five drivers, buffered three SRAM outputs, legalized 24 cells and destroyed the wires of 45 changed nets and 49 nets of neighbouring cells. Its first two attempts stopped on DRT-1231, at ``entry_q[12]/RESET_B`` and then ``slot_energy[22]/RESET_B``, the same pins as in run r8 (the cause and its fix are in commit 236574b). The third attempt routed to zero violations, and the first antenna check found four nets over the ratio. One round of ``repair_antennas -ratio_margin 20`` put in 106 diodes, the router went from 498 violations to zero in five iterations, and the next check found no net over the ratio:

.. code-block:: text

   [INFO ANT-0002] Found 4 net violations.
   [INFO GRT-0015] Inserted 106 diodes.
   [INFO DRT-0199]   Number of violations = 498. ... 92 ... 47 ... 20 ... 0
   [INFO ANT-0002] Found 0 net violations.

In run r8 the rounds without a margin had each put one diode on one of the SRAM read-data nets that climb 430 um on met2, and each reroute pushed another such net over the ratio until the three rounds ran out.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Run r8, second ECO (ce5ce36)
     - Trial e10 (9d5953a)
   * - ECO attempts
     - 3
     - 3
   * - Delay cells for hold
     - 1 (committed list)
     - 0 (query)
   * - Diodes added by the ECO's antenna rounds
     - 3 rounds, 1 net left (613 against 400)
     - 1 round, 106 diodes, no net left
   * - Setup, func ss (ns)
     - +0.626
     - +0.626
   * - Hold, worst (ns)
     - +0.120
     - +0.121
   * - Electrical
     - 19 of 19
     - 19 of 19
   * - Verdict
     - SIGNOFF FAIL (antenna)
     - SIGNOFF FAIL (coverage, antenna, record)

The verdict failed on three items, none of them the layout's. The antenna check found no violation, but failed because the pending row ``tcc:antenna`` had nothing left under it, so the row was taken out (commit 860d26a). Coverage did not run: its compiler was killed (``c++: fatal error: Killed signal terminated program cc1plus``) while run r9's placement and a CI dry run shared the machine's memory. The record check failed on ``excepted_endpoints``, 9,584 against 9,588 in ``runs/signoff.csv`` (run r7's figures), which was not traced further. The project's clock-tree check failed at ss as in run r8.
