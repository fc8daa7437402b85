# Masonry-TCC

The time-histogram cluster concentrator (TCC) of our timing-layer front-end ASIC, ported from IHP SG13G2 to sky130 as a second source. It takes hits from 512 channels on two lanes, fills a time histogram per region for every accepted crossing, finds up to four peaks per region, builds a cluster around each peak and sends the eight highest-energy clusters of each crossing to the link formatter. The sky130 block runs at 80.16 MHz on sky130_fd_sc_hd with six sky130_sram_1kbyte_1rw1r_32x256_8 macros, and the same RTL above the per-kit wrappers is synthesized on IHP SG13G2 as the reference.

![Run r4, routed](runs/images/r4_routing.png)

Run r4 after detailed routing and finishing (ORFS's final routing picture, reduced; flow and RTL at commit ffb7160): the six SRAMs in pink, the central band with lane 0 above lane 1, the shared logic and the AHB side in the east bay. The router finished with no violations.

**Status: not signed off.** Run r4 built the block from a clean checkout with `make signoff` (commit ffb7160, every stage rebuilt) and routed it to zero router, DRC and LVS violations. `signoff run signoff/tcc.toml` passed 22 checks. routing, drc and lvs failed only on their pending rows from run r3, which no longer matched anything and are now removed (rerun with `--only` on the same database: all three pass); antenna (one net), slack (hold in shift mode), clocks (shift-mode port skew, one clock pin's slew) and electrical (slew and capacitance) stay open under their pending rows. Functional setup and hold are met at every corner. The open items below list every failure with its cause as far as it is known.

## Targets and results

| Target (specification) | Result | Source |
|---|---|---|
| Core clock 80.16 MHz (12.475 ns), setup at ss, 1.60 V, 100 C with OCV and 0.37 ns uncertainty | func: +0.619 ns at ss (worst `hit0_valid` to `u_lane0/u_input_buffer/word[8]`), +3.60 ns at tt, +4.71 ns at ff; shift: +22.8 ns at ss. Met | sign-off, run r4 |
| Fabric clock 50 MHz, 0.6 ns uncertainty | included in the figures above | sign-off, run r4 |
| Hold at ss and ff, 50 ps uncertainty | func: +0.377 ns at ss, +0.201 ns at tt, +0.138 ns at ff, met. shift: -1.769 ns at ss (60 endpoints), -1.093 ns at tt, -0.737 ns at ff, all on fabric registers clocked through the test-mode clock mux. **Not met** | sign-off, run r4 |
| Half-cycle SRAM read path | +4.30 ns (read port, worst of the six macros) and +4.09 ns (calibration read-back, port 0) at ss with sign-off's extracted parasitics; an estimate, since the SRAM Liberty is typical only | OpenSTA on run r4's final database |
| SRAM read data held until captured (capture registers clocked ahead of the macro) | met: 0.584 ns to spare at ss and 0.122 ns at ff, extracted parasitics | `make clock-check`, run r4 |
| One accepted crossing of up to 512 hits every 256 cycles | `bench_crossing_cycles` = 256 | sign-off, run r4 |
| About 36,000 cells, `PEAKS` 2 to 6 | 32,706 / 37,886 / 42,098 standard cells at `PEAKS` = 2 / 4 / 6 with ABC's delay mapping; `PEAKS` = 4 is nearest. 59,372 cells in the netlist as synthesized for layout, 67,816 placed with the tree and repair | `make peaks-count`; sign-off, run r4 |
| Starting utilization 45%, outline 1.5 : 1 | 658,144 um2 of standard cells at the floorplan stage gives a core of 1,977.5 x 1,319.2 um (aspect 1.499) at 44.6%; 716,415 um2 of cells at the end | floorplan document (Outline); sign-off, run r4 |
| Band density at placement about 65% at most | central band 56.8%, east bay 59.8% (cells and taps) | `make check-floorplan`, run p3 |
| Core clock skew 0.6 ns, insertion delay 3.5 ns | skew 0.694 ns at ss and 0.254 ns at ff; insertion 5.16 ns at ss and 1.85 ns at ff, with extracted parasitics. **Not met** at ss | `make clock-check`, run r4 |
| Signals on met1 to met4, power on met4 and met5 | global route without overflow (met1 48%, met2 42%, met3 40%, met4 14%); detailed route: no violations after 12 iterations and two antenna rounds; sign-off: 0 router violations, 0 DRC, LVS clean, 1 net over the antenna ratio. **Not met** (antenna) | run r4, sign-off |
| Idle standard-cell power at most 15% of full load | 4.311 mW over the workload's idle window against 103.836 mW at full load: 4.2% (macros apart, at 5 mW each) | `make idle-power`, run r4 |
| Static IR drop 3% per rail, 5 mW per SRAM | 0.04% at 152.5 mW, fed over the met5 straps, which the block takes as its pins | sign-off, run r4 |
| Sign-off (`signoff run signoff/tcc.toml`) | SIGNOFF FAIL: 22 passed; routing, drc and lvs failed on pending rows that no longer matched (removed since); antenna, slack, clocks and electrical open | run r4 |
| Scan: 8 chains, own shift simulation on the final netlist | 8 chains shift their length, and the database matches the stitch report | `make scan-shift`, run r4 |
| No control output unknown after reset (Icarus) | every control output and every `scan_out` known | `make reset-x-netlist`, run r4 |
| IHP port check: no negative slack at slow, 1.08 V, 125 C before layout | +5.36 ns (core_clk), +8.12 ns (hclk); 64,445 cells against 59,378 on sky130; early sign-off passes | `make ihp-port-check`, `make ihp-early`, run r4 |
| Testbench coverage 90% of lines and branches | 99.62% lines, 99.00% branches | sign-off, run r4 |
| Mutants | 27 of 30 caught, 19 of 20 control mutants; survivors examined in the verification document (Mutants) | sign-off, run r4 |

Every figure names the run that made it. Runs and their records are in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It takes about 35 minutes on this machine and runs, in three parallel groups: `signoff run signoff/tcc.toml --only lock,design,bench,mutants` and the lane-hold self-test of the testbench; the sky130 flow through global placement with the constraint, macro and supply checks, then `signoff run --early` on the placed database and the project's floorplan check with its self-test; and the IHP synthesis with `signoff run --early`, the port check, and the self-tests of the IHP port check, the clock-tree check and the idle-power check. It prints one line per step and a closing `N passed, N failed`.

The whole layout and its sign-off are built by

    make signoff

which runs the flow from synthesis to GDS (`make place`, `cts`, `global-route`, `route`, `eco`, `gds` on the way; `eco` repairs slew and capacitance on the routed database, with parasitics extracted from its wires, and routes the changed nets again), then `signoff run signoff/tcc.toml` in both modes, the IHP reference's early run, and the project's own checks: the scan shift simulation through every chain on the final database, the four-state reset simulation on the final netlist, the idle power ratio, the clock tree check, the floorplan check, the IHP port check, and the hand-off views (`make views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC). It prints one line per step into `build/signoff/results.txt`. Stages are saved under `build/` and rerun only when the content of their inputs changes, at a fixed `NUM_CORES` of 8. From a clean checkout it took 3 h 4 min on this machine (run r4), 1 h 48 min of it in detailed routing.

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

Every failing check of run r4 and what we know of its cause. The same items stand in `signoff/pending`.

- Shift mode (checks slack and clocks): in shift mode the fabric registers are clocked through `u_hclk_mux`, whose `core_clk` input `flow/sky130/clock_attach.tcl` hung in run r4 on the nearest leaf of the free branch in the south-east. The mux, the fabric gate and the fabric tree add 2.5 ns after that leaf, so these registers' clock arrives at 7.38 ns against the core registers' mean of 4.18 ns at ss. Hold then misses by 1.769 ns at ss (60 endpoints, the AHB inputs and `scan_in[7]`), 1.093 ns at tt and 0.737 ns at ff, and the fabric port registers stand 2.68 ns from the mean against 1.5 ns. Commit 30f9738 hangs the mux input where the fabric registers' estimated arrival meets the core mean (on the root's output net, through four clkbuf_16 stages); at the tree stage on run r4's placement the worst shift-mode hold at ss goes from -2.07 to +0.43 ns with placement parasitics (trial c16). It has not been routed or signed off yet.
- Electrical: 943 pins over the 1.5 ns slew limit and 49 over capacitance at ss (5 and 2 at tt), the worst on the reset distribution of `u_reset_control` (2.82 ns) and behind placement buffers (277 fF). The repair at global route judged estimated wires and left, for example, `u_reset_control/_14_` (inv_2) driving 2,024 um of wire to four loads across the die, and `u_lane0/u_bank1_ram/place5676` (buf_2) driving 57 pins over 910 um into an SRAM address pin (2.49 ns against the SDC's 1.5 ns). Next: repair with a slew and capacitance margin after global routing, where the flow's estimates fall short of the extracted wires. `flow/sky130/eco.tcl` repairs them on a copy of the routed database (105 cells resized, 34 buffers) but stopped at its legality check on a new buffer beside a macro (trial e4), and with that check passed over the router stopped on non-orthogonal wires whose cause is not found (trials e5, e6), so it is not a flow stage yet.
- Antenna: one net, `u_lane1/u_histogram/u_bin_buffer/net4160`, has a ratio of 666 against 400 on met3 after two post-route antenna rounds.
- Clocks at tt: one clock pin, `u_bridge/u_request_sync/first_stage_q`, sees 165.6 ps of slew against 150 ps.
- Core clock at ss: insertion delay 5.16 ns against 3.5 ns, and skew 0.694 ns against 0.6 ns, with extracted parasitics (ff: 1.85 and 0.254 ns, met). The floorplan document (Clocks) traces where the insertion delay goes; in run r4 a lane register's clock reaches its gate at 1.04 ns at ss, leaves it at 1.56 ns and passes eight buffers after it, three of them for balancing.
- IR drop is fed over all met5 straps, which the block takes as its pins; real feed points (`power.sources`) would give a larger figure.
- The outline (core 1,977.54 x 1,319.20 um) should join the locked limits with the RTL freeze.
- Run r4 was started three times in its clone (runs record, run r4), and the third start rebuilt every stage because of a Makefile fault fixed since (commit db5ae12); every result comes from commit ffb7160, but `make signoff` has not yet run through in a single start.
