# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r7, routed](runs/images/r6_routing.png)

Run r7 after detailed routing, the ECO and finishing (ORFS's final routing picture, reduced, from run r6, whose placement, tree and routing run r7 rebuilt with the same sha1 at commit 8371b7f): the six SRAMs in pink, the central band with lane 0 above lane 1, the shared logic and the AHB side in the east bay. The router finished with no violations, and so did the ECO's. Run r8's layout is in its record.

**Status: SIGNOFF PASS** (`signoff run signoff/tcc.toml`, 29 passed) in run r7, which ran `make signoff` in one start from a clean checkout of commit 8371b7f. Every mode and corner meets setup and hold, with zero router, DRC, LVS, antenna, slew and capacitance violations. Not met: the specification's core clock insertion delay (3.5 ns) and skew (0.6 ns) at ss, which the project's own clock-tree check measures (run r7: 5.247 and 0.927 ns). Run r8 carried the tree of commit 1e46366, which hangs the bridge's lone free-branch synchronizer on a repeated chain and puts a repeater beside the clock pin, through routing and sign-off from run r7's placement: the clock figures fell to 5.023 and 0.793 ns, and its sign-off failed electrical on one SRAM output pin (55 fF against 27.56 fF). Commit ce5ce36 makes the ECO buffer such pins. Its rerun on run r8's routed database buffered three SRAM outputs and electrical passed, but antenna failed on one net that the ECO's three antenna rounds left (`net5280`, met2, ratio 613 against 400), so the flow at the head of the repository has not yet been signed off as a whole. The open items below list both.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: +0.570 ns at ss (worst `hit0_valid` to `u_lane0/u_input_buffer/word[18]`), +3.566 ns at tt, +4.630 ns at ff; shift: +21.74 ns at ss. Met | sign-off, run r7 |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off, run r7 |
| Hold at ss and ff, 50 ps uncertainty | func and shift: +0.474 ns at ss, +0.203 ns at tt, +0.107 ns at ff (worst `u_lane1/u_input_buffer/word[10]` to `u_lane1/u_time_correction/stage0_word_q[10]`). Met; run r5's one shift-mode miss on the bridge request synchronizer (-0.161 ns at tt) has a delay cell from the ECO | sign-off, run r7 |
| Half-cycle SRAM read path | +4.33 ns (read port, worst of the six macros) and +2.98 ns (calibration read-back, port 0 of `u_lane1/u_cal_ram`) at ss with sign-off's extracted parasitics; an estimate, since the SRAM Liberty is typical only | OpenSTA on run r5's final database (runs record, run r5) |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met: 0.460 ns to spare at ss and 0.069 ns at ff, extracted parasitics | `make clock-check`, run r7 |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off, run r7 |
| About 36,000 cells, `PEAKS` 2 to 6 | 33,130 / 37,412 / 42,031 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping, `PEAKS` = 4 nearest. The layout mapping, whose adders use carry lookahead, gives 52,167 / 59,372 / 65,712, about 1.6 times as many. Run r7's layout netlist has 59,372 standard cells, 67,328 placed with the tree, repair and ECO | `make peaks-count` at this commit, not a run; sign-off, run r7 |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; 716,625 um2 of cells at the end | floorplan document (Outline); sign-off, run r7 |
| Band density at placement about 65% at most | central band 56.8%, east bay 59.8% (cells and taps) | `make check-floorplan`, run p3 |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | run r7: skew 0.927 ns at ss and 0.339 ns at ff, insertion 5.247 ns at ss and 1.903 ns at ff, with extracted parasitics; run r8 (tree of 1e46366): 0.793 and 0.297 ns, 5.023 and 1.826 ns. **Not met** at ss | `make clock-check`, runs r7 and r8 |
| Signals on met1 to met4, power on met4 and met5 | global route without overflow (met1 48%, met2 42%, met3 40%, met4 14%); detailed route: no violations after 13 iterations and three antenna rounds (run r5's routing, rebuilt in run r7); the ECO routed its changes to zero; sign-off: 0 router violations, 0 DRC, LVS clean, no net over the antenna ratio. Met | runs r5 and r6, sign-off |
| Idle standard-cell power at most 15% of full load | 4.423 mW over the workload's idle window against 103.797 mW at full load: 4.3% (macros apart, at 5 mW each) | `make idle-power`, run r7 |
| Static IR drop 3% per rail, 5 mW per SRAM | 0.04% at 152.5 mW, fed over the met5 straps, which the block takes as its pins | sign-off, run r7 |
| Sign-off (`signoff run signoff/tcc.toml`) | run r7, `make signoff` in one start from a clean checkout: SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults and record not applicable). Run r8: SIGNOFF FAIL, 28 passed, electrical failed on `u_lane1/u_cal_ram/u_macro/dout0[11]` (55 fF against 27.56 fF); with the ECO of ce5ce36, which buffers it, SIGNOFF FAIL, 28 passed, antenna failed on one net (ratio 613 against 400) | runs r7 and r8 |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains shift their length, and the database matches the stitch report | `make scan-shift`, run r7 |
| No control output unknown after reset (Icarus) | every control output known after reset | `make reset-x-netlist`, run r7 |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.36 ns (core_clk), +8.12 ns (hclk); 64,439 standard cells against 59,372 on sky130, six SRAM macros apart in both; early sign-off passes | `make ihp-port-check`, `make ihp-early`, run r7 |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.00% branches | sign-off, run r7 |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off, run r7 |

Every figure names the run that made it. Runs and their records are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs four parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants`; the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check, the idle-power check and the views check. CI's global placement is not timing-driven (`GPL_TIMING_DRIVEN=0`, passed by `scripts/ci_steps.sh`), unlike `make place`, because its checks concern constraints, macros, supplies and the floorplan, and timing-driven global placement alone took 23 minutes in run r8; the placed database of CI is therefore not the one that the layout is built from. A dry run of commit 860d26a in a clean clone with an empty HOME took 648 s (11 minutes), 13 steps passed, while run r9's placement shared the machine; CI's placement step, synthesis to global placement, took 134 s of it. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `eco`, `gds` on the way; `eco` repairs slew and capacitance on the routed database, with parasitics extracted from its wires, puts delay cells in front of the register pins whose hold slack it finds under 0.05 ns at ss, tt or ff in either mode on the database it is given, routes the changed nets again and repairs antennas until none is left), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check, the floorplan check, the IHP port check, and the hand-off views (`make views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC). It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8. In run r7, one start from a clean checkout, the whole of `make signoff` took 3 h 47 min on this machine with another run beside it: 2 h 40 min to the end of detailed routing (1 h 58 min of it in detailed routing), the ECO 24 minutes, finishing 3 minutes and the sign-off steps 41 minutes.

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
| `doc/` | specification, interface, floorplan, integration notes, verification, IHP reference and design review |
| `runs/` | run table, records and layout pictures |

## RTL freeze

The RTL is frozen at commit b6c741b (specification, RTL freeze). A later change to `rtl/` needs a reason from a report, a review or a failing test. The one change since, commit 40cf6d9, declares the sorter's queue entries in their generate blocks, for the rtl check of run r3.

## Open items

Every failing check of runs r7 and r8 and what we know of its cause; the open ones stand in `signoff/pending`.

- Core clock at ss (`make clock-check`, the project's own check): insertion delay and skew over 3.5 ns and 0.6 ns with extracted parasitics (run r8: 5.023 and 0.793 ns; run r7: 5.247 and 0.927 ns; met at ff). Run r8's tree removed run r7's latest register, the bridge synchronizer on a leaf 1,650 um away, so the registers now span 4.23 to 4.71 ns. The SRAM clock pins hang one clkbuf_4 behind their capture registers' leaf on purpose and set the latest arrival. The delay itself is in the structure: 0.9 ns from the west-edge pin to the root buffer's output, 0.6 ns in the gate and five tree levels and a leaf below it (floorplan document, Clocks; clock-tree trials t1 to t5 in `runs/r6_tree_trials.rst`). A 3.5 ns tree needs fewer and lighter levels than TritonCTS builds around these macros.
- Antenna after the ECO (run r8 at ce5ce36, pending row `tcc:antenna`): `net5280` on met2 at `u_lane1/u_histogram/_2747_/A2`, ratio 613 against 400. The ECO rerouted the net and its three antenna rounds left it; OpenROAD's own check named the same net. The ECO needs a diode or a layer change for a net that its rounds leave, before the head of the repository can be signed off again.
- The flow's SDC holds `test_mode` at 0, so the nets of the test-mode reset bypass are constant to the resizer, which passes over them at placement and global routing; only the ECO repairs them, with `test_mode` free. The earlier stages should do the same.
- The ECO's routing stops on DRT-1231 (no access point) at a flip-flop's reset pin that it did not change, and the stage runs again with that cell's wires destroyed: once in runs r5 to r7 (`u_registers/threshold_written_q[3]`, `u_lane0/u_region_unit/u_peak_slots/boundary_energy[5]`), twice in run r8 (`u_lane1/u_histogram/u_bin_buffer/entry_q[12]`, then `u_lane0/u_region_unit/u_peak_slots/slot_energy[22]`), about 8 minutes each. The stage allows three attempts. Why these pins lose their access point is not known.
- The ECO's hold list (`flow/sky130/eco_hold_pins.txt`) names a pin of this placement; another placement can need another entry.
- IR drop is fed over all met5 straps, which the block takes as its pins; real feed points (`power.sources`) would give a larger figure.
- The outline (core 1,977.54 x 1,319.20 um) should join the locked limits with the RTL freeze.
- The SRAM read path figure comes from run r5's database; it was not read again on runs r7 and r8.
