# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r6, routed](runs/images/r6_routing.png)

Run r6 after detailed routing, the ECO and finishing (ORFS's final routing picture, reduced; routing from commit 7a75081 in run r5, the ECO and the sign-off from 091a948): the six SRAMs in pink, the central band with lane 0 above lane 1, the shared logic and the AHB side in the east bay. The router finished with no violations, and so did the ECO's.

**Status: SIGNOFF PASS** (`signoff run signoff/tcc.toml`, 29 passed, on run r6's database, commit 9bebea8). Run r5 built the block from a clean checkout with `make signoff` (commit 7a75081 to the end of detailed routing, then the new ECO stage at b9acd64); run r6 reran the ECO with two repairs added (commit a54a9dc) on that routed database, and its sign-off failed only on the pending rows of run r5's slack and electrical misses, which no longer matched anything. With those rows taken out, the sign-off passed: every mode and corner meets setup and hold, with zero router, DRC, LVS, antenna, slew and capacitance violations. Not met: the specification's core clock insertion delay (3.5 ns) and skew (0.6 ns) at ss, which the project's own clock-tree check measures (5.247 and 0.927 ns); and `make signoff` has not yet run through in a single start. The open items below list them.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: +0.570 ns at ss (worst `hit0_valid` to `u_lane0/u_input_buffer/word[18]`), +3.566 ns at tt, +4.630 ns at ff; shift: +21.74 ns at ss. Met | sign-off, run r6 |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off, run r6 |
| Hold at ss and ff, 50 ps uncertainty | func and shift: +0.474 ns at ss, +0.203 ns at tt, +0.107 ns at ff (worst `u_lane1/u_input_buffer/word[10]` to `u_lane1/u_time_correction/stage0_word_q[10]`). Met; run r5's one shift-mode miss on the bridge request synchronizer (-0.161 ns at tt) has a delay cell from the ECO | sign-off, run r6 |
| Half-cycle SRAM read path | +4.33 ns (read port, worst of the six macros) and +2.98 ns (calibration read-back, port 0 of `u_lane1/u_cal_ram`) at ss with sign-off's extracted parasitics; an estimate, since the SRAM Liberty is typical only | OpenSTA on run r5's final database (runs record, run r5) |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met: 0.460 ns to spare at ss and 0.069 ns at ff, extracted parasitics | `make clock-check`, run r6 |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off, run r6 |
| About 36,000 cells, `PEAKS` 2 to 6 | 32,706 / 37,886 / 42,098 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping; `PEAKS` = 4 is nearest. 59,372 cells in the netlist as synthesized for layout, 67,328 placed with the tree, repair and ECO | `make peaks-count`; sign-off, run r6 |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; 716,625 um2 of cells at the end | floorplan document (Outline); sign-off, run r6 |
| Band density at placement about 65% at most | central band 56.8%, east bay 59.8% (cells and taps) | `make check-floorplan`, run p3 |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | skew 0.927 ns at ss and 0.339 ns at ff; insertion 5.247 ns at ss and 1.903 ns at ff, with extracted parasitics. **Not met** at ss | `make clock-check`, run r6 |
| Signals on met1 to met4, power on met4 and met5 | global route without overflow (met1 48%, met2 42%, met3 40%, met4 14%); detailed route: no violations after 13 iterations and three antenna rounds; the ECO routed its changes to zero; sign-off: 0 router violations, 0 DRC, LVS clean, no net over the antenna ratio. Met | runs r5 and r6, sign-off |
| Idle standard-cell power at most 15% of full load | 4.423 mW over the workload's idle window against 103.797 mW at full load: 4.3% (macros apart, at 5 mW each) | `make idle-power`, run r6 |
| Static IR drop 3% per rail, 5 mW per SRAM | 0.04% at 152.5 mW, fed over the met5 straps, which the block takes as its pins | sign-off, run r6 |
| Sign-off (`signoff run signoff/tcc.toml`) | SIGNOFF PASS: 29 passed (frozen, rebuilt, levels, faults and record not applicable). In `make signoff` of run r6 the same database failed only slack and electrical, on pending rows that no longer matched (removed since); runs r5 and r4 in their records | run r6, sign-off rerun at 9bebea8 |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains shift their length, and the database matches the stitch report | `make scan-shift`, run r6 |
| No control output unknown after reset (Icarus) | every control output known after reset | `make reset-x-netlist`, run r6 |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.36 ns (core_clk), +8.12 ns (hclk); 64,445 cells against 59,378 on sky130; early sign-off passes | `make ihp-port-check`, `make ihp-early`, run r6 |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.00% branches | sign-off, run r6 |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off, run r6 |

Every figure names the run that made it. Runs and their records are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 35 minutes on this machine and runs, in three parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` and the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check and the idle-power check. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `eco`, `gds` on the way; `eco` repairs slew and capacitance on the routed database, with parasitics extracted from its wires, puts delay cells in front of the pins listed in `flow/sky130/eco_hold_pins.txt`, and routes the changed nets again), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check, the floorplan check, the IHP port check, and the hand-off views (`make views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC). It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8. In run r5 the stages to the end of detailed routing took 2 h 31 min on this machine (1 h 49 min of it in detailed routing), the ECO about 26 minutes, finishing 3 minutes and the sign-off steps 35 minutes.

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

Every failing check of runs r5 and r6 and what we know of its cause; the open ones stand in `signoff/pending`.

- Core clock at ss (`make clock-check`, the project's own check): insertion delay 5.247 ns against 3.5 ns, and skew 0.927 ns against 0.6 ns, with extracted parasitics (ff: 1.903 and 0.339 ns, met). The latest register is `u_bridge/u_request_sync/first_stage_q`, behind a balancing clkbuf_4 (0.81 ns) on a leaf that drives 518 fF. A trace of one lane register's clock on run r4's final database (runs record, run r5, Insertion delay) shows where the delay goes: 0.93 ns from the west-edge clock pin over 1,037 um of wire to the root buffer at the centre, 0.80 ns to the lane gate's output, then five tree levels and three balancing buffers to 4.64 ns; a 3.5 ns target needs a shallower tree and a repeated root wire.
- Run r5's sign-off (slack and electrical, closed in run r6): one shift-mode hold miss, `u_bridge/request_q` to the synchronizer `u_bridge/u_request_sync/first_stage_q` (-0.161 ns at tt), a path that func mode bounds as a crossing without hold, so no repair of the flow saw it; and 73 slew and 2 capacitance pins on two placement buffers' nets that the ECO's repair on placement estimates judged within its margin. The ECO now sizes up drivers on the extracted wires and puts a delay cell in front of the pins listed in `flow/sky130/eco_hold_pins.txt`. That list names a pin of this placement: another placement can need another entry.
- The flow's SDC holds `test_mode` at 0, so the nets of the test-mode reset bypass are constant to the resizer, which passes over them at placement and global routing; only the ECO repairs them, with `test_mode` free. The earlier stages should do the same.
- The ECO's first routing attempt stops on DRT-1231 (no access point) at the reset pins of `u_registers/threshold_written_q[3]` and `u_lane0/u_region_unit/u_peak_slots/boundary_energy[5]`, in runs r5 and r6 alike, and the stage runs again with their wires destroyed (about 8 minutes lost). Why these pins lose their access point is not known.
- IR drop is fed over all met5 straps, which the block takes as its pins; real feed points (`power.sources`) would give a larger figure.
- The outline (core 1,977.54 x 1,319.20 um) should join the locked limits with the RTL freeze.
- `make signoff` has not yet run through in a single start: run r5 was started at 7a75081 and again after detailed routing at 61f010b, 7c3568b and b9acd64 as the ECO stage was added and mended, run r6 restarted it in the same clone at 091a948, and the passing sign-off was started by hand at 9bebea8 with the new pending list (runs records, runs r5 and r6). The next step is one uninterrupted `make signoff` from a clean checkout.
- The SRAM read path figure comes from run r5's database; it was not read again on run r6's.
