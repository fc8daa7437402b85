# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r16, routed](runs/images/r16_routing_small.png)

Run r16 after detailed routing, the ECO and finishing (ORFS's final routing picture, reduced): the six SRAMs in pink, the central band with lane 0 above lane 1, and the shared logic and the AHB side in the east bay. Run r16 is the ECO and sign-off of commit 2efdcdc on run r15's routed database (`runs/r16_release.rst`).

**Status: not signed off.** The head's layout, run r16, gives **SIGNOFF PASS** (`signoff run signoff/tcc.toml --record` inside `make signoff`, 29 passed; with `--release` afterwards, 30 passed): every mode and corner meets setup and hold, with zero router, DRC, LVS, antenna, slew and capacitance violations. It carries the reset repairs of commit 3fee11a (the bridge's core side after a core reset) and both functional SDCs with `hresetn` released synchronously to `hclk`. The project's own clock-tree check fails at the slow corner: the core clock's insertion delay is 4.028 ns against 3.5 ns and its skew 0.758 ns against 0.6 ns, with extracted parasitics (met at tt and ff). Both figures stand in `signoff/pending`, so the block is not signed off although the sign-off command passes.

Run r16 did not start from a clean checkout: its build folder was a copy of run r15's, whose stages up to routing have inputs of the same content as the head's, and make reran the ECO, finishing and sign-off (`runs/r16_release.rst`). Run r15 (`make signoff` in one start from a clean checkout, `runs/r15_release.rst`) gave SIGNOFF FAIL on two wire-bound slew nets and one crossing entry's name, which commits 36ec147 and 2efdcdc mend. A clean run of the head in one start has not been made.

Release 1.0 (run r9, commit 860d26a) stays the release whose views and integration notes are documented; no release has been made from run r16. Release 1.1's first candidate, run r11, had 53 clock nets open under the double-width, double-spacing rule, which commit c62de7f turned off; its second, run r12, stopped in finishing at a probe cell that the ECO had used, which commit 0a89530 keeps out (`runs/r11_release.rst`, `runs/r12_release.rst`).

## Targets and results

Every figure below comes from run r16 unless the row says otherwise. Its record is `runs/r16_release.rst`, with run r15's (`runs/r15_release.rst`) for the stages up to routing; run r9's figures, those of release 1.0, are in `runs/r9_release.rst`.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: +0.691 ns at ss (worst `u_lane0/u_histogram/u_bin_buffer/count_q[0]` to `u_lane0/u_input_buffer/hit_ready`), +4.238 ns at tt, +4.922 ns at ff; shift: +22.63 ns at ss. Met | sign-off; `runs/r16_paths.txt` |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off |
| Hold at ss and ff, 50 ps uncertainty | func: +0.494 ns at ss, +0.238 ns at tt, +0.127 ns at ff; shift: worst +0.035 ns at ff (`ahb_hwdata[24]` to `u_bridge/held_write_data_q[24]`). Met; the ECO's hold search put one delay cell in front of each of 38 shift-mode pins (worst -0.045 ns at ff before it) | sign-off; `runs/r16_paths.txt` |
| Half-cycle SRAM read path | +4.202 ns (read port, worst of the six macros, `u_lane1/u_bank1_ram`) and +3.865 ns (calibration read-back, port 0 of `u_lane1/u_cal_ram`) at ss with sign-off's extracted parasitics; an estimate, since the SRAM Liberty is typical only | `make sram-read` |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met: 0.397 ns to spare at ss, 0.126 ns at tt and 0.046 ns at ff, extracted parasitics | `make clock-check` |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off |
| About 36,000 cells, `PEAKS` 2 to 6 | 33,130 / 37,412 / 42,031 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping, `PEAKS` = 4 nearest. The layout mapping, whose adders use carry lookahead, gives 52,167 / 59,372 / 65,712, about 1.6 times as many. Run r16's layout netlist has 59,292 standard cells (`synth_cells`); sign-off counts 57,090 cells in the final netlist with buffers and ties aside | `make peaks-count` at commit 40cf6d9's RTL, not a run; sign-off |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; die 1,997.78 x 1,340.96 um (2,678,943 um2, the locked limit is 2,679,000 um2); 709,988 um2 of cells at the end | floorplan document (Outline); sign-off |
| Band density at placement about 65% at most | central band 56.2%, east bay 60.3% at placement (cells and taps); on the routed database 60.2% and 63.6%, with the tree, repair buffers and diodes | `make check-floorplan`, on `3_place.odb` and on `6_final.odb` (`CHECK_FLOORPLAN_ODB`) |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | insertion 4.028 ns at ss, 2.265 ns at tt, 1.473 ns at ff; skew 0.758, 0.447 and 0.278 ns, extracted parasitics. **Not met** at ss (run r9: 4.451 and 0.893 ns) | `make clock-check` |
| Signals on met1 to met4, power on met4 and met5 | global route without overflow (met1 48.2%, met2 41.7%, met3 40.5%, met4 13.0%); detailed route: no violations after 13 iterations, with no antenna round in that stage; the ECO routed its changes to zero in one attempt, and its antenna rounds found 87, 13 and 1 nets, then none; sign-off: 0 router violations, 0 DRC, LVS clean, no net over the antenna ratio. Met | run r15 and r16 logs, sign-off |
| Idle standard-cell power at most 15% of full load | 4.194 mW over the workload's idle window against 98.460 mW at full load: 4.3% (macros apart) | `make idle-power` |
| Static IR drop 3% per rail, 5 mW per SRAM | VDD 0.388% (6.99 mV), VSS 0.385% (6.92 mV) at 147.1 mW, each met5 strap fed only at its west and east end (`signoff/power_sources.toml`) | sign-off |
| Sign-off (`signoff run signoff/tcc.toml`) | SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults and record not applicable); `signoff run signoff/tcc.toml --release --out build/signoff_release` in the same clone afterwards: SIGNOFF PASS, 30 passed | sign-off |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains shift their length (seven of 1,846 or 1,847 flip-flops on the core clock, one of 89 on the fabric clock), and the database matches the stitch report | `make scan-shift` |
| No control output unknown after reset (Icarus) | every control output known after reset | `make reset-x-netlist` |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.360 ns (core_clk), +3.016 ns (hclk, worst endpoint `ahb_hreadyout`; run r9: +8.12 ns); 64,483 standard cells against 59,298 on sky130, six SRAM macros apart in both; early sign-off passes | `make ihp-port-check`, `make ihp-early` |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.01% branches | sign-off |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off |

## Release 1.0

Release 1.0 is built from commit 860d26a, and its release run is run r9: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in one start from a clean checkout of that commit, 2 h 12 min. The head's RTL, constraints and flow have changed since (the reset repairs, the clock tree, global routing, the route stage's antenna rounds, the ECO, the views and the clock check); the head's layout passes sign-off in run r16, which is not a release run.

| Check | Verdict in run r9, as printed |
|---|---|
| `signoff run signoff/tcc.toml --record` (inside `make signoff`) | `SIGNOFF PASS tcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` |
| `signoff run signoff/tcc.toml --release --out build/signoff_release`, run in the same clone after `make signoff` | `SIGNOFF PASS tcc: 30 passed; not applicable: frozen, rebuilt, levels, faults` |
| Own steps of `make signoff` | 9 passed, 1 failed (`clock_tree`) |
| IHP port check | `IHP PORT CHECK PASS` |

The views of the release are the ones that `make views` wrote in run r9 (Building and testing). The integration notes in `doc/` describe run r9's database.

Closed in this release: setup and hold in both modes at ss, tt and ff, the physical checks, antennas after the ECO (which now routes in one attempt), the IR drop with the straps fed at their ends, the hand-off views with antenna data on the pins, the planned size, and CI within 20 minutes. Open: the core clock's insertion delay and skew at ss, which the project's own check measures, stand in `signoff/pending` after three documented attempts. **The block is therefore not signed off**, although the sign-off command passes. The other open items are listed below.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs four parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` and, beside it, `--only coverage` (line and branch coverage of the testbench, which builds a bench of its own); the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database, the constraint gate's self-test on two bad constraint files, and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check, the idle-power check and the views check. CI's global placement is not timing-driven (`GPL_TIMING_DRIVEN=0`, passed by `scripts/ci_steps.sh`), unlike `make place`, because its checks concern constraints, macros, supplies and the floorplan, and timing-driven global placement alone took 23 minutes in run r8; the placed database of CI is therefore not the one that the layout is built from. The last dry run, of commit 8b86fa2 in a clean clone with an empty HOME and the machine otherwise idle, passed 15 steps in about 940 s (16 minutes); the testbench and mutants step printed 938 s, the longest, the coverage step 435 s, and CI's placement step 191 s. The dry run before it, of commit a3de64f beside run r15's detailed routing, passed 15 steps in about 1,092 s. The commits after 8b86fa2 change records and documents only and were not dry-run. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `eco`, `gds` on the way; `eco` repairs slew and capacitance on the routed database, with parasitics extracted from its wires (sizing a driver up one step, or, where the farthest load lies over 1,000 um from the driver, putting a buffer halfway), puts delay cells in front of the register pins whose hold slack it finds under 0.05 ns at ss, tt or ff in either mode on the database it is given, routes the changed nets again and repairs antennas until none is left; the route stage itself repairs no antenna after detailed routing), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check at ss, tt and ff, the SRAM read paths (`make sram-read`), the floorplan check, the IHP port check, and the hand-off views. It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8. In run r15, one start from a clean checkout, `make signoff` took 3 h 44 min on this machine (18:50 to 22:34): 28 minutes to global routing (global placement 14 minutes), 1 h 11 min in the route stage, 1 h 19 min in the ECO, 3 minutes of finishing and 43 minutes of sign-off steps (`signoff run` 23 minutes). Run r16's ECO, with the halfway buffers, took 1 h 9 min and its sign-off steps about 40 minutes. Run r9, before the new clock tree, took 2 h 12 min in all.

`make views` writes the hand-off views into `build/views/` from the final database, one OpenROAD session a corner and a mode. Run r9 wrote all of them:

| View | Files |
|---|---|
| GDS with the flow's filler cells (no metal fill) | `tcc.gds` |
| LEF: size, pins with their layers, obstructions, ANTENNAGATEAREA or ANTENNADIFFAREA on 220 of 242 signal pins | `tcc.lef` |
| Liberty, the block's port timing with its routed parasitics | `tcc_ss.lib`, `tcc_tt.lib`, `tcc_ff.lib` |
| Verilog netlist, and the netlist with power pins for chip LVS | `tcc.v`, `tcc_pg.v` |
| SPEF, one per corner | `tcc_ss.spef`, `tcc_tt.spef`, `tcc_ff.spef` |
| SDC, one per mode | `tcc_func.sdc`, `tcc_shift.sdc` |

The 22 pins without antenna data are the 21 `cluster_data` outputs that tie cells drive and the unread input `ahb_htrans[0]`; the session's log names them. The integration notes in `doc/` give what chip integration needs besides the views.

Other targets: `make peaks-count`, `make floorplan-size`, `make check-floorplan` (`CHECK_FLOORPLAN_ODB` for another database), `make sram-read`, `make power-sources`, `make views-selftest`, `make reset-x-rtl`, `make reset-x-netlist`, `make scan-shift`, `make clock-check`, `make idle-power`, `make lane-hold-selftest`, `make ihp-synth`, `make ihp-port-check`.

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

The RTL is frozen at commit b6c741b (specification, RTL freeze). A later change to `rtl/` needs a reason from a report, a review or a failing test. Two changes since: commit 40cf6d9 declares the sorter's queue entries in their generate blocks, for the rtl check of run r3, and commit 3fee11a makes the bridge's core side take no request after a core reset until the slave's reset status has set and cleared, because a register write answered with ERROR during a short core reset could still take effect (the testbench's `core_reset` run, 10 of 168 writes, on the RTL before it).

## Open items

What the runs left open and what we know of its cause. The project's own misses stand in `signoff/pending`.

- Core clock at ss (`make clock-check`, run r16): insertion delay 4.028 ns against 3.5 ns and skew 0.758 ns against 0.6 ns, extracted parasitics; met at tt (2.265 and 0.447 ns) and ff (1.473 and 0.278 ns). The latest sink is the SRAM clock pin `u_lane0/u_bank1_ram/u_macro/clk1`, the earliest `u_registers/clusters_q[4]` at 3.270 ns. The tree of commit 46369a7 read 3.610 ns at its own stage on placement estimates, so extraction adds about 0.4 ns; which of its stages take that was not read. Run r9's tree (4.451 and 0.893 ns) and its three attempts are recorded in `runs/r9_tree_trials.rst`.
- No clean run of the head in one start: run r16 reran the ECO, finishing and sign-off on a copy of run r15's build folder (same stage inputs by content up to routing), and run r15, the clean one, failed sign-off on what commits 36ec147 and 2efdcdc mend.
- The ECO repairs slew and capacitance before its antenna rounds, and the diodes that the rounds add (362 in run r16) are not judged by the ECO's repair; its extraction afterwards and sign-off found no pin over the limits in run r16 (worst slew 1.413 ns at ss, at an SRAM address pin). Each antenna round of the ECO reroutes over the whole die and took 15 to 18 minutes, about 3.5 of them in pin access, even for one net.
- In the first core edge of a core reset, before the synchronous reset reaches it, the bridge's core side can start a void access: the request synchronizer resets to one and the flag that it has seen the request low is still set, so the access carries whatever address and data the bridge holds. The `core_reset` run's calibration-write sweep meets it: with trace lines added to the testbench (not committed), one run counted 205 such accesses that carried a sweep write's new address and data, and in every write whose pulse fell before its data was taken the word kept its old value (160 of 160), as the TCC interface requires. By reasoning, not by a trace, the lanes are in reset when the access would reach them. The same sweep fails on the RTL before commit 3fee11a (8 of the 160 took the new word, with the register sweep left out so that the run reached it). The access itself remains in the RTL, and its harmlessness rests on the reset's timing at the lanes, which the sweep samples at 24 core clock phases and four pulse widths.
- Run r11 (`runs/r11_release.rst`): 53 clock nets open after detailed routing with the double-width, double-spacing rule on the upper clock nets; the router's count showed none. The cause was not found; the rule is off unless `TCC_CLOCK_NDR=1` (commit c62de7f), and runs r15 and r16 routed without it.
- Shift-mode hold at ff has +0.035 ns at `ahb_hwdata[24]` to `u_bridge/held_write_data_q[24]`, from an input port, which the ECO's search (0.05 ns margin, register pins on the database before the ECO) did not list. It passes, with little to spare.
- The SRAM read figures rest on the macro's typical-only Liberty view (the design review, finding 7).
- The Liberty views' clock tree path for `core_clk` (2.35 ns at ss, run r9) is below the clock check's arrivals, and the two have not been reconciled (integration notes, What was not checked). Run r16's views were written by `make views` and not read.
- The integration notes and the views of release 1.0 describe run r9's database; they have not been redone for run r16.
- The GDS has no metal fill, and sign-off did not check density.
- `make views` listed 22 signal pins without antenna data in run r9 (tie-driven outputs and an unread input); run r16's list was not read.
