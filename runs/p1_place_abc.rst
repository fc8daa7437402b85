Placement p1: ABC's delay script with the stock adder map
=========================================================

The first placement of the full RTL (commit b6c741b) used ``ABC_AREA = 0`` and the platform's adder map, which gave the fewest cells (37,886 standard cells at ``PEAKS = 4``). It reached detailed placement with setup failing at the slow corner.

.. code-block:: text

   detailedplace__timing__setup__ws   -3.7579
   detailedplace__timing__setup__tns  -122.2
   detailedplace__timing__hold__ws     0.0890705
   detailedplace__timing__drv__setup_violation_count 87

All 87 failing endpoints were in the region units and the time correction. The worst path runs from ``u_lane1/u_region_unit/taken_index`` through the bin times energy product of the region buffer to ``product[16]``, 15.15 ns of arrival against 11.39 ns required. It is a chain of ten ``sky130_fd_sc_hd__fa_1`` cells at about 1.1 ns each: the stock adder map turns every adder into a ripple chain. The other groups were the prefix-sum adders behind ``energy_sum`` and ``time_sum`` (down to -1.96 ns), the window sums (-2.00 ns) and one time-correction difference (-0.69 ns).

Fix: synthesis with ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1`` and an empty ``ADDER_MAP_FILE``, which maps the adders with carry lookahead. That costs about 4% of area and 1.5 times the cells (58,053 cells before placement), and needed no RTL change. See p2.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Setup WNS
     - Setup TNS
     - Failing endpoints
   * - p1
     - ABC delay script, stock adder map
     - -3.76 ns
     - -122.2 ns
     - 87
   * - p2
     - ``-noabc``, ``ABC_AREA = 1``, no adder map
     - +1.97 ns
     - 0
     - 0

Not checked in this run: routing, the clock tree and the fast corner beyond the flow's hold figure.
