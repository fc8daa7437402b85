# IHP SG13G2 reference: synthesis, port check and early sign-off

ihp_saved_goal := $(.DEFAULT_GOAL)
IHP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
IHP_BUILD ?= $(IHP_ROOT)/build/ihp
IHP_RTL ?= $(sort $(wildcard $(IHP_ROOT)/rtl/*.sv)) $(sort $(wildcard $(IHP_ROOT)/rtl/ihp/*.sv))
IHP_THREADS ?= 4
IHP_RESULTS = $(IHP_BUILD)/results/ihp-sg13g2/tcc_ihp/base
IHP_NETLIST = $(IHP_RESULTS)/1_2_yosys.v
IHP_SKY130_STAT ?= $(IHP_ROOT)/build/tcc/reports/sky130hd/tcc/base/synth_stat.txt
IHP_SELFTEST = $(IHP_BUILD)/port_check_selftest
IHP_CHECK = cd $(IHP_ROOT) && python3 scripts/ihp_port_check.py --netlist $(IHP_NETLIST)
IHP_SYNTH_INPUTS = $(IHP_RTL) $(addprefix $(IHP_ROOT)/,flow/ihp/config.mk flow/ihp/tcc_ihp.sdc mk/ihp.mk)

# ORFS runs in a clean environment, so that nothing set for the sky130 flow
# reaches this one.
ihp_orfs = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT=$(PDK_ROOT) \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(IHP_ROOT)/flow/ihp/config.mk \
	WORK_HOME=$(IHP_BUILD) \
	NUM_CORES=$(IHP_THREADS) \
	IHP_RTL="$(IHP_RTL)" \
	IHP_SDC=$(IHP_ROOT)/flow/ihp/tcc_ihp.sdc

.PHONY: ihp-synth ihp-port-check ihp-port-check-selftest ihp-early ihp-force

# synthesis, rerun when the content of its inputs changes
ihp-synth: $(IHP_BUILD)/synth.done

$(IHP_BUILD)/synth.hash: ihp-force
	@test -n "$(filter %/tcc.sv,$(IHP_RTL))" || { echo "ihp-synth: no tcc.sv among the sources"; exit 1; }
	@mkdir -p $(dir $@)
	@{ sha256sum $(IHP_SYNTH_INPUTS) | sed 's|$(IHP_ROOT)/||'; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "ihp-synth: inputs changed"; fi

$(IHP_BUILD)/synth.done: $(IHP_BUILD)/synth.hash
	rm -f $@
	$(ihp_orfs) clean_synth
	timeout 3600 $(ihp_orfs) synth
	touch $@

# port check at the slow corner, beside the sky130 count
ihp-port-check: ihp-synth
	$(IHP_CHECK) --sky130-stat $(IHP_SKY130_STAT) --out $(IHP_BUILD)/port_check

# Run the check on one bad input and require it to fail for that reason alone.
define ihp_expect_failure
	$(IHP_CHECK) $(2) --out $(IHP_SELFTEST)/$(1) > $(IHP_SELFTEST)/$(1).log 2>&1; \
		status=$$?; cat $(IHP_SELFTEST)/$(1).log; test $$status -eq 1
	test "$$(grep -c '^FAIL' $(IHP_SELFTEST)/$(1).log)" = 1
	grep -q "^FAIL $(3)" $(IHP_SELFTEST)/$(1).log
endef

# Four bad inputs: a core clock cut to 4 ns (shorter than the macro's
# clock-to-output at the slow corner), no sky130 report, a sky130 design file
# without one common source, and a sky130 SRAM wrapper with a renamed port.
IHP_STAT_CASE = --sky130-stat tests/cases/ihp_port_check/sky130_synth_stat.txt

ihp-port-check-selftest: ihp-synth
	rm -rf $(IHP_SELFTEST)
	mkdir -p $(IHP_SELFTEST)/bad_wrappers
	$(call ihp_expect_failure,cut_period,$(IHP_STAT_CASE) --core-period 4.0,negative setup slack on core_clk in func)
	$(call ihp_expect_failure,no_sky130,--sky130-stat $(IHP_SELFTEST)/absent/synth_stat.txt,sky130 synthesis not built)
	cd $(IHP_ROOT) && python3 -c 'import json, sys; design = json.load(open("designs/tcc.json")); \
		common = [name for name in design["files"] if not name.startswith("rtl/sky130/")]; \
		design["files"].remove(common[-1]); json.dump(design, sys.stdout)' > $(IHP_SELFTEST)/short_design.json
	$(call ihp_expect_failure,short_design,$(IHP_STAT_CASE) --sky130-design $(IHP_SELFTEST)/short_design.json,designs for sky130: common sources)
	cp $(IHP_ROOT)/rtl/sky130/*.sv $(IHP_SELFTEST)/bad_wrappers/
	sed -i 's/\bread_address\b/read_addr/g' $(IHP_SELFTEST)/bad_wrappers/tcc_sram_256x32.sv
	$(call ihp_expect_failure,bad_wrappers,$(IHP_STAT_CASE) --sky130-wrappers $(IHP_SELFTEST)/bad_wrappers,tcc_sram_256x32 differs)
	@echo "ihp-port-check-selftest: the check failed on each bad input for its own reason"

# constraints on the synthesized netlist, in both modes and all three corners
ihp-early: ihp-synth
	cd $(IHP_ROOT) && timeout 3600 signoff run signoff/tcc_ihp.toml --early $(IHP_NETLIST) \
		-j $(IHP_THREADS) --out $(IHP_BUILD)/early

.DEFAULT_GOAL := $(ihp_saved_goal)
