IHP SG13G2 reference
====================

The concentrator first shipped on IHP SG13G2, and we keep an IHP synthesis of
the current RTL as the reference for the sky130 port. Both kits read the same
common RTL (``rtl/*.sv``). Only the four wrappers differ, with one file per kit
under ``rtl/ihp`` and ``rtl/sky130``. The IHP build stops at synthesis. Its
port check must show no negative setup slack at the slow corner
(slow_1p08V_125C) before layout, and it records the IHP cell count beside the
sky130 count.

Wrappers
--------

The IHP wrappers instantiate kit cells directly.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP cell (instance)
     - Notes
   * - ``tcc_sram_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist (``u_macro``)
     - Port A writes and reads back, port B reads
   * - ``tcc_clock_gate``
     - sg13g2_slgcp_1 (``u_cell``)
     - ``test_enable`` drives SCE
   * - ``tcc_clock_mux``
     - sg13g2_mux2_2 (``u_cell``)
     - ``select`` high gives ``clk1``
   * - ``tcc_sync``
     - two flip-flops, ``first_stage_q`` and ``second_stage_q``
     - asynchronous reset to ``RESET_VALUE``

The SRAM wrapper keeps the contract of the sky130 one. The caller registers
every input at edge t, the macro latches it at t+1, and the wrapper's capture
register (``read_data_q``, or ``port0_read_data_q`` for read-back) holds the
word from t+2. A capture register loads only when a read was latched on the
edge before, so it holds its word between reads. Port A's memory enable is
the OR of its write and read enables, and port B's is its read enable. The
byte masks are tied high, since every write is a whole word, and the BIST
inputs are tied off. The datasheet requires A_DLY and B_DLY tied high.

Unlike the sky130 macro, the IHP macro reads on the rising edge. Its
datasheet gives 5.32 ns from clock to data out at the slow corner, which
leaves the capture register about 6 ns of the 12.475 ns period. The macro has
slow, typical and fast views, so the SDC needs no extra derate on it.

Building the reference
----------------------

``make ihp-synth`` runs the ORFS synthesis with PLATFORM = ihp-sg13g2 into
``build/ihp`` (settings in ``flow/ihp/config.mk``, four threads). Yosys reads
the SystemVerilog through its slang front end and keeps the hierarchy
(SYNTH_HIERARCHICAL = 1), so every unit keeps its instance name. ABC maps
against the kit's slow Liberty with its area script, which gives the faster
logic on this kit. The run repeats only when the content of the RTL, the
settings or the SDC changes.

``flow/ihp/tcc_ihp.sdc`` (func) and ``flow/ihp/tcc_ihp_shift.sdc`` (shift)
hold the same clocks, port budgets, derates and exceptions as the sky130
SDCs, with sg13g2_buf_4 driving the inputs and sg13g2_buf_8 the clocks. The
IHP SDC holds ``scan_en`` low in func mode, because no flow needs the shift
paths left free for hold repair.

``make ihp-early`` runs ``signoff run signoff/tcc_ihp.toml --early`` on the
synthesized netlist, which holds both SDCs to the limits in
``signoff/tcc_ihp.limits.toml`` in every mode and corner.

The port check
--------------

``make ihp-port-check`` runs ``scripts/ihp_port_check.py``. It reads the
synthesized netlist into OpenSTA with the kit's slow Liberty for the cells and
the SRAM, applies each mode's SDC, and prints the worst setup slack for each
clock in each mode. Clocks are ideal and no wire load is applied, so the
figure is an estimate of the logic's own margin. Recovery slack is printed but
not judged. The synchronized resets reach every register of their domain
through one unbuffered net until layout, and their delay there means nothing
before the reset tree is built.

The check also counts the netlist's cells by top-level unit (all cells, and
logic cells, which leave out buffers, tie cells and macros), reads the sky130
count from that flow's Yosys report
(``build/tcc/reports/sky130hd/tcc/base/synth_stat.txt``), and compares the
ports and parameters of the four wrappers in ``rtl/ihp`` and ``rtl/sky130``.
It also compares ``designs/tcc_ihp.json`` with ``designs/tcc.json``. Both
must list every file of ``rtl/*.sv`` and their own kit's wrappers, and give
the same bench. It fails on negative setup slack,
on a missing or unreadable figure (a missing sky130 report prints "not
built"), on an sta error and on any difference between the kits' wrappers or
design files.

``make ihp-port-check-selftest`` runs the check on four bad inputs and
passes only when each run fails for its own reason alone:

* the core clock cut to 4 ns, shorter than the macro's own clock-to-output,
* a sky130 report that does not exist,
* a copy of ``designs/tcc.json`` that leaves out one common source,
* a copy of the sky130 wrappers in which the SRAM wrapper's ``read_address``
  is renamed.

Every run but the second takes the sky130 count from a small report under
``tests/cases/ihp_port_check``, and the copies are written under
``build/ihp`` at run time.

Results
-------

The figures below come from one ``make ihp-port-check`` on the RTL as it
stood when this page was last updated, with Yosys 0.69 and OpenSTA 3.1.0.
No RTL file was newer than the sky130 report. The IHP synthesis took about
70 s on four threads and the check itself 12 s. The figures are pre-layout
estimates and move with every RTL change, so the check's own output is the
current record.

.. list-table:: Worst setup slack at slow_1p08V_125C, ideal clocks
   :header-rows: 1

   * - Mode
     - Clock
     - Slack (ns)
     - Worst endpoint
   * - func
     - core_clk
     - 5.385
     - ``u_lane0/u_input_buffer/spare_q[0]``
   * - func
     - hclk
     - 8.124
     - ``u_bridge/held_address_q[10]``
   * - shift
     - core_clk
     - 38.354
     - ``u_bridge/held_address_q[10]``

The read path of the IHP macro is not the worst path. The macro's data
arrives 5.5 ns after the clock with the 5% derate, and the capture registers
have 6.22 ns of slack.

Recovery at the reset pins read -58.9 ns (core_clk) and -51.0 ns (hclk) in
this run, because one NAND gate drives all 4,682 asynchronous reset pins of
the core domain, with a slew of 77 ns. That figure shows the unbuffered net
and says nothing about the design.

.. list-table:: Cells by top-level unit
   :header-rows: 1

   * - Unit
     - IHP cells
     - IHP logic cells
     - sky130 cells
   * - ``u_lane0``
     - 25,519
     - 23,637
     - 14,820
   * - ``u_lane1``
     - 25,467
     - 23,590
     - 14,713
   * - ``u_sorter``
     - 6,811
     - 6,095
     - 3,669
   * - ``u_divider``
     - 3,748
     - 3,576
     - 2,933
   * - ``u_registers``
     - 1,753
     - 1,669
     - 1,206
   * - ``u_bridge``
     - 600
     - 565
     - 199
   * - ``u_arbiter``
     - 344
     - 326
     - 287
   * - other units and top level
     - 89
     - 78
     - 65
   * - Total
     - 64,331
     - 59,536
     - 37,892

Both counts include the six macros. The sky130 count has 36,061 logic
cells. The two netlists hold about the same number of flip-flops (13,137 on
IHP, 13,103 on sky130), yet the IHP netlist is 1.7 times larger. The IHP kit
has no flip-flop with an enable, so each of the 7,304 registers that sky130
maps to sky130_fd_sc_hd__edfxtp_1 takes a separate multiplexer of two or
three gates on IHP. The sky130 flow also keeps the kit's full and half adder
cells, and ABC's area script leaves some 4,800 buffers in the IHP netlist
that layout would remove.
