include = "signoff/tcc.limits.toml"
design = "designs/tcc.json"

[files]
synth = "build/tcc/results/sky130hd/tcc/base/1_2_yosys.v"
odb = "build/tcc/results/sky130hd/tcc/base/6_final.odb"
gds = "build/tcc/results/sky130hd/tcc/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["flow/sdc/tcc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tcc_shift.sdc"]

# full-load window of the workload run
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
