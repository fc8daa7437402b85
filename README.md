# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r9, routed](runs/images/r9_routing_small.png)

Run r9 after detailed routing, the ECO and finishing (ORFS's final routing picture, reduced): the six SRAMs in pink, the central band with lane 0 above lane 1, and the shared logic and the AHB side in the east bay. Run r9 is `make signoff` in one start from a clean checkout of commit 860d26a, the release run of release 1.0.

**Status: not signed off.** Release 1.0 (run r9) gives **SIGNOFF PASS** (`signoff run signoff/tcc.toml`, 29 passed): every mode and corner meets setup and hold, with zero router, DRC, LVS, antenna, slew and capacitance violations. The project's own clock-tree check fails at the slow corner: the core clock's insertion delay is 4.451 ns against 3.5 ns and its skew 0.893 ns against 0.6 ns, with extracted parasitics (met at tt and ff). Both figures stand in `signoff/pending`.

**Release 1.1 was not made.** Its first release run, run r11 (`make signoff` in one start from a clean checkout of commit 6cf8ab8, with the new clock tree), gave **SIGNOFF FAIL**: 53 clock nets, among them the upper clock nets routed with the double-width, double-spacing rule, were open after detailed routing, although the router reported no violation (`runs/r11_release.rst`). Commit c62de7f turns the rule off. The second, run r12 (`make signoff` in one start from a clean checkout of c62de7f), routed to zero violations and passed the ECO without antenna nets, but stopped in finishing before sign-off: the ECO's repair had used a probe cell that the platform's dont-use list bars, and the supply check found it unconnected (PSM-0069, `runs/r12_release.rst`). Commit 0a89530 fixes the ECO and has not been run. Before detailed routing the new tree read 3.635 ns of insertion and 0.524 ns of skew at ss with placement parasitics and 3.665 / 0.505 ns with the router's parasitics in run r12 (`make clock-check CLOCK_RC=global_routing`; 3.658 / 0.508 ns with the rule in run r11), so its insertion delay misses 3.5 ns by at least 0.17 ns before extraction. The figures below stay those of run r9.

**The reset repairs are not laid out and signed off yet.** Commit 3fee11a changes the RTL (the bridge's core side after a core reset) and both functional SDCs (`hresetn` released synchronously to `hclk`). Run r13 (`make signoff` in one start from a clean checkout of 3fee11a, `runs/r13_release.rst`) routed to zero violations and was stopped in its ECO; its build folder was not kept. Run r14 (`make signoff` in one start from a clean checkout of 3f42ada, which has the same flow-stage inputs, `runs/r14_release.rst`) repeated it with the same figures at the tree, at global route and in the ECO's search (41 shift-mode endpoints, worst -0.046 ns at ff; none in functional mode), and was stopped by hand in the ECO's fourth antenna round to land this session. No layout of the current RTL has a sign-off verdict, and release 1.0 is built from older RTL and constraints.

## Targets and results

Every figure below comes from run r9 unless the row says otherwise. Its record is `runs/r9_release.rst`.

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: +1.094 ns at ss (worst `u_lane0/u_histogram/u_bin_buffer/count_q[1]` to `u_lane0/u_input_buffer/hit_ready`), +3.850 ns at tt, +4.833 ns at ff; shift: +22.82 ns at ss. Met | sign-off |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off |
| Hold at ss and ff, 50 ps uncertainty | func: +0.426 ns at ss, +0.184 ns at tt, +0.092 ns at ff; shift: worst +0.037 ns at ff (`ahb_hsel` to `u_ahb_slave/state_q[0]`). Met; the ECO's hold search put one delay cell in front of `u_ahb_slave/state_q[1]` (shift, 0.030 ns before it) | sign-off; `runs/r9_paths.txt` |
| Half-cycle SRAM read path | +4.118 ns (read port, worst of the six macros, `u_lane1/u_bank0_ram`) and +4.054 ns (calibration read-back, port 0 of `u_lane0/u_cal_ram`) at ss with sign-off's extracted parasitics; an estimate, since the SRAM Liberty is typical only | `make sram-read` |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met: 0.530 ns to spare at ss, 0.196 ns at tt and 0.089 ns at ff, extracted parasitics | `make clock-check` |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off |
| About 36,000 cells, `PEAKS` 2 to 6 | 33,130 / 37,412 / 42,031 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping, `PEAKS` = 4 nearest. The layout mapping, whose adders use carry lookahead, gives 52,167 / 59,372 / 65,712, about 1.6 times as many. Run r9's layout netlist has 59,372 standard cells, 67,551 placed with the tree, repair and ECO | `make peaks-count` at commit 40cf6d9's RTL, not a run; sign-off |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; die 1,997.78 x 1,340.96 um (2,678,943 um2, the locked limit is 2,679,000 um2); 716,625 um2 of cells at the end | floorplan document (Outline); sign-off |
| Band density at placement about 65% at most | central band 56.4%, east bay 60.2% at placement (cells and taps); on the routed database 61.1% and 63.7%, with the tree, repair buffers and diodes | `make check-floorplan`, on `3_place.odb` and on `6_final.odb` (`CHECK_FLOORPLAN_ODB`) |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | insertion 4.451 ns at ss, 2.479 ns at tt, 1.601 ns at ff; skew 0.893, 0.507 and 0.325 ns, extracted parasitics. **Not met** at ss (run r8: 5.023 and 0.793 ns; run r7: 5.247 and 0.927 ns) | `make clock-check` |
| Signals on met1 to met4, power on met4 and met5 | global route without overflow (met1 47.9%, met2 41.8%, met3 39.4%, met4 13.7%); detailed route: no violations after 22 iterations and two antenna rounds; the ECO routed its changes to zero in one attempt; sign-off: 0 router violations, 0 DRC, LVS clean, no net over the antenna ratio. Met | run r9 logs, sign-off |
| Idle standard-cell power at most 15% of full load | 4.620 mW over the workload's idle window against 102.750 mW at full load: 4.5% (macros apart) | `make idle-power` |
| Static IR drop 3% per rail, 5 mW per SRAM | VDD 0.388% (6.98 mV), VSS 0.380% (6.85 mV) at 151.4 mW, each met5 strap fed only at its west and east end (`signoff/power_sources.toml`) | sign-off |
| Sign-off (`signoff run signoff/tcc.toml`) | SIGNOFF PASS, 29 passed (frozen, rebuilt, levels, faults and record not applicable) | sign-off |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains shift their length, and the database matches the stitch report | `make scan-shift` |
| No control output unknown after reset (Icarus) | every control output known after reset | `make reset-x-netlist` |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.36 ns (core_clk), +8.12 ns (hclk); 64,439 standard cells against 59,372 on sky130, six SRAM macros apart in both; early sign-off passes | `make ihp-port-check`, `make ihp-early` |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.00% branches | sign-off |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off |

## Release 1.0

Release 1.0 is built from commit 860d26a, and its release run is run r9: `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in one start from a clean checkout of that commit, 2 h 12 min. The head's flow has changed since (the clock tree, global routing, the ECO, the views and the clock check) and has not passed sign-off.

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

It runs four parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` and, beside it, `--only coverage` (line and branch coverage of the testbench, which builds a bench of its own); the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database, the constraint gate's self-test on two bad constraint files, and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check, the idle-power check and the views check. CI's global placement is not timing-driven (`GPL_TIMING_DRIVEN=0`, passed by `scripts/ci_steps.sh`), unlike `make place`, because its checks concern constraints, macros, supplies and the floorplan, and timing-driven global placement alone took 23 minutes in run r8; the placed database of CI is therefore not the one that the layout is built from. A dry run of commit 860d26a in a clean clone with an empty HOME took 648 s (11 minutes), 13 steps passed, while run r9's placement shared the machine; CI's placement step, synthesis to global placement, took 134 s of it. The last dry run, of commit 54dfaba, passed 15 steps in 1,417 s (24 minutes) while run r13's detailed routing shared the machine; the testbench and mutants step printed 1,417 s, the longest, and the coverage step beside it 644 s (99.62% of lines, 99.01% of branches; mutants 27 of 30 and 19 of 20). No full dry run was made of the later commits. For commit d3c54aa, whose testbench adds the calibration-write sweep, the function group's two steps were run beside run r14's antenna rounds (`signoff run signoff/tcc.toml --only lock,design,bench,mutants -j 4` and `--only coverage -j 3`, each with its own `--out`): lock, design, bench (15 of 15) and mutants (27 of 30, 19 of 20) passed in 1,292 s, coverage passed in 570 s (99.62% of lines, 99.01% of branches). Before coverage joined, the dry run of commit 27ed4d1 passed 13 steps in 1,197 s beside run r12's detailed routing. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `eco`, `gds` on the way; `eco` repairs slew and capacitance on the routed database, with parasitics extracted from its wires, puts delay cells in front of the register pins whose hold slack it finds under 0.05 ns at ss, tt or ff in either mode on the database it is given, routes the changed nets again and repairs antennas until none is left), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check at ss, tt and ff, the SRAM read paths (`make sram-read`), the floorplan check, the IHP port check, and the hand-off views. It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8. In run r9, one start from a clean checkout, the whole of `make signoff` took 2 h 12 min on this machine: 16 minutes to detailed placement, 3 for the tree, 7 for global routing, 1 h 5 min in detailed routing, 13 for the ECO, 2 for finishing and 26 for the sign-off steps.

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

What runs r9 and r11 left open and what we know of its cause. The project's own misses stand in `signoff/pending`.

- Run r14 (the reset repairs, `runs/r14_release.rst`): routed to zero violations with no overflow at global route; stopped in the ECO's fourth antenna round (the rounds found 14, 12 and 4 nets). Its build folder holds the routed database, and `make signoff` in a checkout with the same stage inputs restarts the ECO from it. A whole run took about 5 h 30 min to that point on this machine (detailed routing about 2 h, each antenna or ECO reroute 15 to 30 minutes), more than one session's landing window. The head has no sign-off.
- In the first core edge of a core reset, before the synchronous reset reaches it, the bridge's core side can start a void access: the request synchronizer resets to one and the flag that it has seen the request low is still set, so the access carries whatever address and data the bridge holds. The `core_reset` run's calibration-write sweep meets it: with trace lines added to the testbench (not committed), one run counted 205 such accesses that carried a sweep write's new address and data, and in every write whose pulse fell before its data was taken the word kept its old value (160 of 160), as the TCC interface requires. By reasoning, not by a trace, the lanes are in reset when the access would reach them. The same sweep fails on the RTL before commit 3fee11a (8 of the 160 took the new word, with the register sweep left out so that the run reached it). The access itself remains in the RTL, and its harmlessness rests on the reset's timing at the lanes, which the sweep samples at 24 core clock phases and four pulse widths.
- Run r11 (release 1.1 candidate, `runs/r11_release.rst`): 53 clock nets open after detailed routing with the double-width, double-spacing rule on the upper clock nets; the router's count showed none. The cause was not found (a trial with the rule, n12, was stopped before routing to free the machine for run r12); the rule is off unless `TCC_CLOCK_NDR=1` (commit c62de7f).
- Run r12 (release 1.1 candidate, `runs/r12_release.rst`): stopped in finishing on PSM-0069 at a `probec_p_8` that the ECO's repair used; commit 0a89530 sets the dont-use list in the ECO and has not been run. Release 1.0 stands.
- The ECO now counts hold delay cells per corner (commits a5cf20b and 6cf8ab8); run r11 put one cell in front of each of 51 pins and run r12 in front of each of 45 shift-mode pins (worst -0.314 ns at ss, -0.199 ns at ff), but no sign-off shows yet whether they were enough.

- Core clock at ss (`make clock-check`): insertion delay 4.451 ns against 3.5 ns and skew 0.893 ns against 0.6 ns, extracted parasitics; met at tt (2.479 and 0.507 ns) and ff. Commit 236574b rebuilt the tree's upper levels to the delay budget of the floorplan document (Clocks), which took 0.57 ns off run r8's insertion delay. The root, the gate and the leaves now meet their budget, but the three stages between the gate and the leaves take 0.65 to 0.82 ns each at ss against about 0.4 ns, because each of their nets spans a lane of the die's width. The SRAM clock pins, one clkbuf_4 behind their capture registers' leaf on purpose, set the latest arrival (4.451 ns), and the earliest sink, a free-branch register at 3.558 ns, lies within the balancer's 0.30 ns threshold of the latest register leaf, so the skew counts the threshold and the SRAM pins' 0.28 ns together (trial u9: letting the balancer converge left the skew unchanged). Three attempts are recorded (`runs/r9_tree_trials.rst`); the next step is more buffers in parallel at each middle level, so that each net carries about half today's wire.
- Shift-mode hold at ff has +0.037 ns at `ahb_hsel` to `u_ahb_slave/state_q[0]`, an input port, which the ECO's search (0.05 ns margin, on the database before the ECO) did not reach. It passes, with little to spare.
- The SRAM read figures rest on the macro's typical-only Liberty view (the design review, finding 7).
- The Liberty views' clock tree path for `core_clk` (2.35 ns at ss, run r9) is below the clock check's arrivals, and the two have not been reconciled (integration notes, What was not checked).
- The GDS has no metal fill, and sign-off did not check density.
- `make views` lists 22 signal pins without antenna data (tie-driven outputs and an unread input).
