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

# hresetn is released synchronously to hclk, within 30% of the period after
# the edge (integration notes, Resets); in shift mode it stays a raw reset
# bounded by a maximum delay
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0.0, 30.0]
