# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r3, routed](runs/images/r3_routing_drc.png)

Run r3 after detailed routing (flow at commit 4c81662, RTL b6c741b): the six SRAMs in pink, the central band with lane 0 above lane 1, the shared logic in the east bay. The white crosses are the router's 2,668 remaining violations, where the band meets the macro rows and at the mouths of the channel between the middle and east macro columns.

**Status: not signed off.** The first full pass is done: run r3 took the frozen RTL from synthesis through scan, the clock tree, global and detailed routing to GDS, and `signoff run signoff/tcc.toml` judged it in both modes at every corner. The verdict is SIGNOFF FAIL: 19 checks pass and 10 fail (rtl, structure, crossings, routing, antenna, drc, lvs, slack, clocks, electrical). Detailed routing was capped at five iterations and left 2,668 violations, which the routing, drc and lvs checks report; the tree meets neither its insertion-delay nor its skew target; setup misses by 0.85 ns on 57 endpoints. The open items below list every failure with its cause as far as it is known.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: -0.847 ns at ss (57 of 33,513 endpoints, -32.6 ns in all), +3.38 ns at tt, +4.66 ns at ff; shift: +22.1 ns at ss. **Not met** | sign-off, run r3 |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off, run r3 |
| Hold at ss and ff, 50 ps uncertainty | -0.362 ns at ss (13 endpoints), -0.213 ns at tt (43), -0.031 ns at ff (10), alike in both modes. **Not met** | sign-off, run r3 |
| Half-cycle SRAM read path | +4.24 ns (read port, worst of the six macros) and +3.34 ns (calibration read-back, port 0) at ss with extracted parasitics; an estimate, since the SRAM Liberty is typical only | run r3 |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met at ss with 0.185 ns to spare; at ff `u_lane1/u_bank1_ram` misses by 0.026 ns on 12 of its 32 capture registers, whose leaf parts from the macro's at the tree's second level. **Not met** (extracted parasitics; +0.46 / +0.08 ns with placement estimates) | `make clock-check`, run r3 |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off, run r3 |
| About 36,000 cells, `PEAKS` 2 to 6 | 32,706 / 37,886 / 42,098 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping; `PEAKS` = 4 is nearest. 59,533 cells in the netlist as synthesized for layout (57,333 logic cells), 68,853 placed with the tree and repair | `make peaks-count`; sign-off, run r3 |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; 727,264 um2 of cells at the end | floorplan document (Outline); sign-off, run r3 |
| Band density at placement about 65% at most | central band 56.8%, east bay 59.8% (cells and taps) | `make check-floorplan`, run p3 |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | insertion 7.66 ns at ss and 2.56 ns at ff; skew 3.31 ns at ss and 1.00 ns at ff, with extracted parasitics. The shared branch is latest: its gate drives 701 fF over 815 um to its first buffer. With placement estimates at the tree stage: 5.00 / 0.64 ns at ss. **Not met** | `make clock-check`, run r3 |
| Signals on met1 to met4, power on met4 and met5 | global route: no overflow (met1 54%, met2 51%, met3 47%, met4 25%); detailed route capped at five iterations: 2,668 violations; sign-off: 2,530 router violations, 663 DRC violations, 131 nets over the antenna ratio, 180 shorts in LVS. **Not met** | run r3, sign-off |
| Idle standard-cell power at most 15% of full load | 4.28 mW over the workload's idle window against 106.74 mW at full load: 4.0% (macros apart, at 5 mW each) | `make idle-power`, run r3 |
| Static IR drop 3% per rail, 5 mW per SRAM | 0.04% (0.70 mV) at 155.4 mW, fed over the met5 straps, which the block takes as its pins | sign-off, run r3 |
| Sign-off (`signoff run signoff/tcc.toml`) | SIGNOFF FAIL: 19 passed, 10 failed. structure and crossings pass on the same database with the entries added after the run | run r3; `signoff run --only structure,crossings` |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains (7 of 1,846 or 1,847 flops, 1 of 89) shift their length, and the database matches the stitch report | `make scan-shift`, run r3 |
| No control output unknown after reset (Icarus) | every control output known; `scan_out[3]` unknown, because chain 3 ends on a register that loads unknown calibration data after reset | `make reset-x-netlist`, run r3 |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.39 ns (core_clk), +8.12 ns (hclk); 64,331 cells; early sign-off passes | `make ihp-port-check`, `make ihp-early` |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.00% branches | sign-off, run r3 |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off, run r3 |

Every figure names the run that made it. Runs and their records are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 35 minutes on this machine and runs, in three parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` and the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check and the idle-power check. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `gds` on the way), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check, the floorplan check, the IHP port check, and the hand-off views (`make views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC). It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8.

Other targets: `make peaks-count`, `make floorplan-size`, `make check-floorplan`, `make reset-x-rtl`, `make reset-x-netlist`, `make scan-shift`, `make clock-check`, `make idle-power`, `make lane-hold-selftest`, `make ihp-synth`, `make ihp-port-check`.

Required tools, all used where they are installed:

- `signoff`, the sign-off command of this machine, which judges everything the project builds
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, and KLayout
- Verilator 5 and Icarus Verilog
- the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros, and the IHP SG13G2 PDK (`$PDK_ROOT`)

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | ORFS configurations, hooks and SDC for sky130 and IHP |
| `signoff/`, `designs/` | sign-off configurations, the specification's limits, the pending list and the design descriptions |
| `scripts/`, `tests/` | the project's own checks, their testbenches and their bad inputs |
| `doc/` | specification, interface, floorplan, verification, IHP reference and design review |
| `runs/` | run table, records and layout pictures |

## RTL freeze

The RTL is frozen at commit b6c741b (specification, RTL freeze). A later change to `rtl/` needs a reason from a report, a review or a failing test. The one change since, commit 40cf6d9, declares the sorter's queue entries in their generate blocks, for the rtl check of run r3.

## Open items

Every failing check of run r3 and what we know of its cause. The same items stand in `signoff/pending`.

- Detailed routing (checks routing, drc, lvs, antenna): the router was capped at five iterations for this pass and stopped at 2,668 violations, still halving each iteration, mostly met1 shorts and spacing where the band meets the macro rows. DRC then finds 663 violations (538 of m1.2), LVS 180 shorts, and 131 nets break the antenna ratio, since post-route antenna repair was skipped with the cap. Next: let the router finish as a scripted stage on the routed database, with the antenna rounds.
- Clock tree (check clocks; own skew and insertion check): the shared gate drives its 815 um wire to the first buffer of its tree directly (701 fF against 334 fF), so the shared branch arrives 2.5 ns after the mean at ss and the output registers fail sign-off's port skew by 2.48 ns. Insertion is 7.66 ns and skew 3.31 ns at ss with extracted parasitics. Next: a first buffer beside each gate, a trunk with a repeater from the port, and lighter tree levels (floorplan document, Clocks).
- Capture order at ff: `u_lane1/u_bank1_ram` misses by 0.026 ns because its capture registers sit on two leaves that part high in the tree. Next: one leaf for all capture registers of a macro.
- Slack: setup -0.847 ns at ss on 57 endpoints (worst `u_lane0/u_histogram/u_bin_buffer/count_q[2]` to `u_lane0/u_input_buffer/hit_ready`, a lane-to-free-branch path that the repair at global route had closed at +0.06 ns with estimated parasitics); hold -0.362 ns at ss on 13 endpoints and -0.031 ns at ff on 10, from the clock-tree skew above.
- Electrical: 1,293 pins over the 1.5 ns slew limit at ss (worst 4.77 ns on `u_lane1/u_region_unit/u_peak_slots`) and 117 over capacitance, the worst the shared gate's output; the repair at global route worked on estimated wires, and the capped routing left long detours.
- rtl: 86 of 13,104 registers' next states differ from the RTL, all in `u_sorter.queue_q`, an unpacked array of two 43-bit packed structs. The final netlist names bits `queue_q[0][43]` to `[56]`, which the RTL does not have, so the two reads split the array's 86 bits differently and the check pairs the wrong registers. equiv (final against synthesized netlist) and gate-level simulation of both netlists pass, so we take it for a naming mismatch, not yet proven. Next: keep register names through synthesis, or, under the freeze rule, declare the queue as a packed array.
- structure and crossings: the constant `cluster_data[20:0]`, the unread `ahb_htrans[0]` and the 83 crossings had no entries in this run; the entries are now in `signoff/tcc.toml`, and with them `signoff run --only structure,crossings` on the same database passes both (7 of 7 and 8 of 8 items).
- `scan_out[3]` is unknown after reset in the four-state simulation: chain 3 ends on `u_lane1/u_time_correction/stage5_walk_high_q[8]`, a pipeline register with a reset but no enable, which loads unknown calibration data. Next: let the stitch end each chain on a register with an enable, which holds its reset value until traffic, at the next placement.
- IR drop is fed over all met5 straps, which the block takes as its pins; real feed points (`power.sources`) would give a larger figure.
- The outline (core 1,977.54 x 1,319.20 um) should join the locked limits with the RTL freeze.
- `make signoff` has not run from a clean checkout in one go: the stages of run r3 were built step by step in this session, and detailed routing was started through ORFS on 13 threads (the Makefile pins 8).
