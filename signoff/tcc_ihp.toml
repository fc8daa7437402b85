include = "signoff/tcc_ihp.limits.toml"
design = "designs/tcc_ihp.json"

[files]
synth = "build/ihp/results/ihp-sg13g2/tcc_ihp/base/1_2_yosys.v"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ihp/tcc_ihp.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ihp/tcc_ihp_shift.sdc"]
