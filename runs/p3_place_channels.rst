Placement p3: capture registers at the pins, channels kept for routing
======================================================================

Run r1 showed that the placer had filled the vertical channels and the edge strips with lane logic whose nets reach the band only around a macro, since the SRAMs obstruct met1 to met4. For p3 the flow (commit 7808194) fixes each read capture register under its ``dout1`` pin, in the strip between the macro and the core edge, and covers the rest of the strips and the vertical channels with soft placement blockages, so the logic stays in the band and the east bay.

.. image:: images/p3_place.png
   :width: 640

The first attempt with routability-driven placement failed in legalization. That mode read the floorplan's global-route layer adjustments, inflated cells by 39%, packed the band and left 37 region-buffer flops without a legal site:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 37 instances:
   [INFO DPL-0035]  u_lane0/u_region_unit/u_region_buffer/held_time\[627\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

With ``GPL_ROUTABILITY_DRIVEN = 0`` and ``PLACE_DENSITY = 0.65`` the design placed and legalized:

.. code-block:: text

   detailedplace__timing__setup__ws   2.26336
   detailedplace__timing__setup__tns  0
   detailedplace__timing__hold__ws    0.0712012
   detailedplace__design__instance__utilization__stdcell  0.469885

With the capture registers at the pins, the half-cycle SRAM read path lost its repeaters. Its worst setup slack went from +3.12 ns (p2) to +4.48 ns (``u_lane1/u_bank1_ram/u_macro`` ``dout1[9]`` to ``read_data[9]``, 0.47 ns of access and wire after the falling edge). This is still an estimate on the typical SRAM view.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - SRAM read slack (estimate)
     - Cells in the channels
   * - p2
     - +1.97 ns
     - +0.12 ns
     - +3.12 ns
     - lane logic in every channel
   * - p3
     - +2.26 ns
     - +0.07 ns
     - +4.48 ns
     - capture registers only

The floorplan check (``scripts/check_floorplan.py``) passes every item on p3: utilization 44.6% at the floorplan stage, aspect 1.499, central band 56.8% and east bay 59.8% dense, no cell within the 10 um halos, and 12 soft blockages over the channels and edge strips.

Global routing of the placed p3 design, before any clock tree, ended after 30 congestion iterations with no overflow (met1 53%, met2 50%, met3 46%, met4 19% of their resources used), against 6,197 for the first floorplan of this kind (the TCC floorplan document gives the steps in between). Not run on p3: the clock tree, global routing with it, and detailed routing.
