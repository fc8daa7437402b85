Placement p2: lookahead adders, placed with timing met
======================================================

Same RTL (commit b6c741b) and floorplan as p1, synthesized with ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` and no adder map. Scan flops are in (13,005 on eight chains, stitched after global placement), and the flow repaired the design at the slow and fast corners.

.. image:: images/p2_place.png
   :width: 640

Grey: the six SRAMs. Blue: standard-cell density. Lane 0 fills the north half of the central band and lane 1 the south half, and the east bay holds the shared logic and part of the region units.

.. code-block:: text

   detailedplace__timing__setup__ws      1.96923
   detailedplace__timing__setup__tns     0
   detailedplace__timing__hold__ws       0.119548
   detailedplace__design__instance__area__stdcell  693149
   detailedplace__design__instance__utilization__stdcell  0.473302
   detailedplace__design__die__area      2.67894e+06

The timing figures are the flow's, at ss_100C_1v60 with placement parasitics, ideal clocks, 5% derates and 0.37 ns of setup uncertainty. Standard cells fill 47.3% of the core less the macros at this stage, with taps and repair buffers included.

The half-cycle SRAM read path has 3.12 ns of setup slack (``u_lane0/u_bank1_ram/u_macro`` ``dout1[28]`` to ``read_data[28]``). This is an estimate, because the macro's Liberty is typical only. In this run the capture registers were not yet held at the macro pins, and the path carried five repeaters (1.42 ns of wire and buffers); the flow now places them in the edge channel next to ``dout1``.

Not judged in this run: routability (see r1), the clock tree, and the sign-off corners with extracted parasitics.
