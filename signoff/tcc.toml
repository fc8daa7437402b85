include = ["signoff/tcc.limits.toml", "signoff/power_sources.toml"]
design = "designs/tcc.json"

# 58,000 cells and six macros on a 2 mm die: every tool gets three times its time-out
patience = 3

# the workload's full-load window; the idle-power check sets the idle one
[vars]
power_from = "load_start_ns"
power_to = "load_end_ns"

[files]
synth = "build/tcc/results/sky130hd/tcc/base/1_2_yosys.v"
odb = "build/tcc/results/sky130hd/tcc/base/6_final.odb"
gds = "build/tcc/results/sky130hd/tcc/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["flow/sdc/tcc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tcc_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement; the RTL ties scan_out low"

# The SRAM Liberty sets a 0.04 ns limit on these pins that no cell meets.
[[timing.macro_pin]]
name = ["u_lane*/u_*_ram/u_macro/addr0*", "u_lane*/u_*_ram/u_macro/addr1*", "u_lane*/u_*_ram/u_macro/wmask0*"]
reason = "the macro's 0.04 ns transition limit is below every driver of the kit; the SDC's limit applies"

[[allow]]
what = "constant_output"
names = ["cluster_data[0]", "cluster_data[1]", "cluster_data[2]", "cluster_data[3]", "cluster_data[4]", "cluster_data[5]", "cluster_data[6]", "cluster_data[7]", "cluster_data[8]", "cluster_data[9]", "cluster_data[10]", "cluster_data[11]", "cluster_data[12]", "cluster_data[13]", "cluster_data[14]", "cluster_data[15]", "cluster_data[16]", "cluster_data[17]", "cluster_data[18]", "cluster_data[19]", "cluster_data[20]"]
reason = "bits 20:0 of both output words, header and cluster, are 0 by the word format of the TCC interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY); the slave treats SEQ as NONSEQ"

# Crossings between core_clk and the fabric clock, and the raw resets


# hresetn is released synchronously to hclk, within 30% of the period after
# the edge (integration notes, Resets); in shift mode it stays a raw reset
# bounded by a maximum delay
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0.0, 30.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_q", "u_bridge.request_q"]
reason = "the bridge's request and acknowledge toggles, each through a two-flop tcc_sync into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_reset_status"]
reason = "the core reset status as the AHB slave sees it (the register status_q, which synthesis names after its output core_reset_status), through a two-flop tcc_sync into the bridge's core side, which takes no request after a core reset until it has seen the status set and clear"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_control.u_fabric_sync.first_stage_q", "u_reset_control.u_fabric_sync.q"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer; test mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.first_stage_q", "u_reset_control.u_core_sync.q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer; test mode bypasses it"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.core_sync_reset", "u_reset_control.u_core_sync.q"]
modes = ["func"]
reason = "core reset status: an asynchronously set fabric flop, released by the core's synchronous reset, then two fabric flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write_data_q", "u_bridge.held_write_q", "u_bridge.held_address_q"]
to = ["u_bridge.register_write_data", "u_bridge.register_write", "u_bridge.register_address"]
reason = "held on the fabric side from before the request toggles until the acknowledge returns; the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_read_data_q"]
to = ["u_bridge.access_read_data"]
reason = "held on the core side from before the acknowledge toggles; the fabric side takes it on the synchronized acknowledge"
