# tcc on sky130hd, OpenROAD-flow-scripts design configuration

export TCC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TCC_KIT ?= $(TCC_ROOT)/build/kit/sky130
export TCC_HOOKS = $(TCC_ROOT)/flow/sky130

export DESIGN_NAME = tcc
export DESIGN_NICKNAME = tcc
export PLATFORM = sky130hd

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TCC_RTL_FILES)
export SDC_FILE = $(TCC_ROOT)/flow/sdc/tcc.sdc
export TCC_SDC_FILE = $(SDC_FILE)

# SRAM views: run-time copies from scripts/kit/setup_sky130.sh
export TCC_SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(TCC_KIT)/$(TCC_SRAM).lef
export ADDITIONAL_LIBS = $(TCC_KIT)/$(TCC_SRAM).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(TCC_SRAM).gds

# Corners for repair and reports
# The SRAM has only its typical view, so it stands in both lists.
export TCC_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TCC_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(TCC_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Synthesis
# Hierarchical synthesis keeps the lanes apart and the instance paths that
# the constraints and the floorplan scripts use. ABC's area script, which
# maps for delay, with no adder map and no ABC pass inside synth, placed at
# 10.5 ns, where the delay script with the stock adder map needed 16.2 ns
# (full-adder chains), for 4% more area.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12475

# Floorplan
# Die and core as the floorplan document derives them (Outline).
# CORE_UTILIZATION would count the macros, so the flow sets the outline
# itself. scripts/floorplan_size.py recomputes it from the netlist.
export DIE_AREA = 0 0 1997.78 1340.96
export CORE_AREA = 10.12 10.88 1987.66 1330.08
export TCC_MACRO_HALO = 10
export TCC_MACRO_EDGE_CHANNEL = 40
export TCC_MACRO_CHANNEL = 61
export TCC_WEST_CHANNEL = 40
export MACRO_PLACEMENT_TCL = $(TCC_HOOKS)/macros.tcl
export TAPCELL_TCL = $(TCC_HOOKS)/tapcell.tcl
export POST_TAPCELL_TCL = $(TCC_HOOKS)/capture_placement.tcl
export PRE_PDN_TCL = $(TCC_HOOKS)/channels.tcl
export PDN_TCL = $(TCC_HOOKS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TCC_HOOKS)/scan_replace.tcl
export POST_PDN_TCL = $(TCC_HOOKS)/clock_gates.tcl

# Place
export TCC_SCAN_CHAINS = 8
# The channels are soft-blocked, so the band and the bay hold all the logic
# at about 59% of their free area. Routability-driven placement read the
# floorplan's layer adjustments, inflated cells by 39% and packed the band
# until legalization failed (DPL-0036).
export PLACE_DENSITY = 0.65
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TCC_HOOKS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TCC_HOOKS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TCC_HOOKS)/supplies.tcl
export PRE_RESIZE_TCL = $(TCC_HOOKS)/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TCC_HOOKS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TCC_HOOKS)/supplies.tcl
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.05

# Clock tree
export PRE_CTS_TCL = $(TCC_HOOKS)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCC_HOOKS)/post_cts.tcl

# Route
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(TCC_HOOKS)/global_route.tcl
