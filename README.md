# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Placement p3](runs/images/p3_place.png)

Placement p3 (commit 7808194): the six SRAMs in grey, standard-cell density in blue. Lane 0 fills the north half of the central band and lane 1 the south half, the shared logic sits in the east bay, and the read capture registers sit in the thin strips at the macros' outer edges. The vertical channels are kept free for routing.

**Status: not signed off.** The design is placed with timing met at the flow's own estimate, and the present floorplan (p3) routes globally without overflow before the clock tree. On the previous floorplan the clock tree missed its skew and insertion targets, and the tree has not been rebuilt on p3, so no routed database, GDS or sign-off run exists yet. RTL freeze has not been declared.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | +2.26 ns worst setup slack at detailed placement (flow estimate, ideal clocks) | run p3, RTL b6c741b |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figure above | run p3 |
| Hold at ss and ff, 50 ps uncertainty | +0.07 ns at placement (p3); +0.15 ns after the clock tree on p2 (r1); flow estimates | runs p3, r1 |
| Half-cycle SRAM read path | +4.48 ns setup slack, an estimate (typical-only SRAM Liberty) | run p3 |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | `signoff run signoff/tcc.toml --only design,bench`, commits fbfc5eb and 9714b25 |
| About 36,000 cells, `PEAKS` 2 to 6 | 32,706 / 37,886 / 42,098 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping; `PEAKS` = 4 is nearest. 58,053 cells as placed, with lookahead adders | `make peaks-count`; run p2 |
| Starting utilization 45%, outline 1.5 : 1 | core 1,977.5 x 1,319.2 um (aspect 1.499) from the synthesized area; 44.6% at the floorplan stage, 47.0% at placement with taps and buffers | `doc/floorplan.rst`; run p3 |
| Band density at placement about 65% at most | central band 56.8%, east bay 59.8% (cells and taps) | `make check-floorplan` on run p3 |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | 4.50 ns skew, 5.75 ns insertion: **not met** | run r1 |
| Signals on met1 to met4, power on met4 and met5 | p3, global route before the clock tree: no overflow after 30 iterations (met1 53%, met2 50%, met3 46%, met4 19% used); p2 with its clock tree did not converge (run r1). No detailed routing yet | `doc/floorplan.rst`, runs p3 and r1 |
| Idle standard-cell power at most 15% of full load | not measured | |
| Static IR drop 3% per rail, 5 mW per SRAM | not measured | |
| Sign-off (`signoff run signoff/tcc.toml`) | not run: no routed database | |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.39 ns (core_clk), +8.12 ns (hclk); 64,331 cells beside sky130's 37,892 | `make ihp-port-check` |
| Testbench coverage 90% of lines and branches | 99.6% lines, 99.0% branches | `signoff run --only coverage` |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors listed in `doc/verification.rst` | `signoff run --only mutants`, commit 9714b25 |

Every figure names the run that made it. Runs and their records are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 35 minutes on this machine and runs, in three parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants`; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check and its self-test. It prints one line per step and a closing `N passed, N failed`.

Other targets: `make place` (through detailed placement), `make cts`, `make route`, `make peaks-count`, `make floorplan-size`, `make check-floorplan`, `make reset-x-rtl`, `make reset-x-netlist`, `make scan-shift`, `make ihp-synth`, `make ihp-port-check`. Stages are saved under `build/` and rerun only when the content of their inputs changes.

Required tools, all used where they are installed:

- `signoff`, the sign-off command of this machine, which judges everything the project builds
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and Yosys with `read_slang`
- Verilator 5 and Icarus Verilog
- the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, and the IHP SG13G2 PDK (`$PDK_ROOT`)

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | ORFS configurations, hooks and SDC for sky130 and IHP |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits and the design descriptions |
| `scripts/`, `tests/` | the project's own checks, their testbenches and their bad inputs |
| `doc/` | specification, interface, floorplan, verification, IHP reference and design review |
| `runs/` | run table, records and layout pictures |

## Open items

- Clock tree: skew and insertion delay far over the targets (run r1); the SRAM clock pins must also be clocked after their capture registers.
- Routing: p3 routes globally before the clock tree; the clock tree, detailed routing and antenna repair have not been run on it.
- No routed database, so no GDS, hand-off views, IR drop, idle power or sign-off run.
- RTL freeze not declared.
