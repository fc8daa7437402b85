# tcc build: kit copies, the sky130hd flow and the project's own checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
NUM_CORES ?= 8
export PDK_ROOT

KIT := $(BUILD)/kit/sky130
KIT_FILES := $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lib $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# The design sources: the common RTL and the sky130 wrappers
TCC_RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(sort $(wildcard $(ROOT)/rtl/sky130/*.sv))

# ORFS keeps its results, logs and reports under WORK
WORK ?= $(BUILD)/tcc
FLOW_VARIANT ?= base
RESULTS := $(WORK)/results/sky130hd/tcc/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/sky130hd/tcc/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/sky130hd/tcc/$(FLOW_VARIANT)
STAMPS := $(WORK)/stamps/$(FLOW_VARIANT)

# ORFS_ARGS takes extra ORFS settings for a trial variant, for example
# make place FLOW_VARIANT=trial ORFS_ARGS="PLACE_DENSITY=0.55"
ORFS_ARGS ?=
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/sky130/design.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_RTL_FILES="$(TCC_RTL_FILES)" $(ORFS_ARGS)

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# The typical corner, which only the ECO's hold search reads
TYP_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Stage inputs, by content
CONFIG := $(ROOT)/flow/sky130/config.mk
BACKEND := $(ROOT)/flow/sky130/backend.mk
DETAIL := $(ROOT)/flow/sky130/detail.mk
ECO := $(ROOT)/flow/sky130/eco.mk
SDC := $(ROOT)/flow/sdc/tcc.sdc
SHIFT_SDC := $(ROOT)/flow/sdc/tcc_shift.sdc
HOOKS := $(ROOT)/flow/sky130
TOOLS := $(shell command -v yosys openroad)
SYNTH_INPUTS = $(TCC_RTL_FILES) $(CONFIG) $(KIT_FILES) $(TOOLS)
FLOORPLAN_INPUTS = $(CONFIG) $(SDC) $(addprefix $(HOOKS)/,macros.tcl tapcell.tcl capture_placement.tcl place_near.tcl channels.tcl pdn.tcl scan_replace.tcl clock_gates.tcl)
PLACE_INPUTS = $(CONFIG) $(SDC) $(addprefix $(HOOKS)/,scan_stitch.tcl pins.tcl padding.tcl resize.tcl detail_place.tcl supplies.tcl)
CTS_INPUTS = $(CONFIG) $(BACKEND) $(SDC) $(addprefix $(HOOKS)/,padding.tcl clock_detach.tcl clock_upper.tcl clock_balance.tcl clock_attach.tcl clock_trunk.tcl post_cts.tcl supplies.tcl)
ROUTE_INPUTS = $(CONFIG) $(BACKEND) $(SDC) $(addprefix $(HOOKS)/,global_route.tcl antennas.tcl padding.tcl supplies.tcl)
ECO_INPUTS = $(CONFIG) $(BACKEND) $(DETAIL) $(ECO) $(SDC) $(SHIFT_SDC) $(addprefix $(HOOKS)/,eco.tcl eco_extract.tcl eco_hold_query.tcl padding.tcl supplies.tcl)

# A stage's hash file is rewritten only when the content of its inputs or the
# settings change, so checkout dates never cause a rerun. Comment lines of
# scripts and settings are left out of the hash.
define write_hash
	@mkdir -p $(dir $@)
	@{ for file in $(1); do \
		case $$file in \
		*.tcl|*.sdc|*.mk|*/Makefile|*.sh) echo "$$(grep -v '^[[:space:]]*#' $$file | sha256sum | cut -c1-64)  $${file#$(ROOT)/}" ;; \
		*) echo "$$(sha256sum < $$file | cut -c1-64)  $${file#$(ROOT)/}" ;; \
		esac; done; echo "NUM_CORES=$(NUM_CORES) $(ORFS_ARGS) $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: all kit synth floorplan place ci-place cts global-route route eco gds signoff \
	check-floorplan check-floorplan-selftest floorplan-size clean-flow FORCE
.DEFAULT_GOAL := place

all: place

# Kit
kit: $(STAMPS)/kit.done

$(STAMPS)/kit.hash: FORCE
	$(call write_hash,$(ROOT)/scripts/kit/setup_sky130.sh,$(PDK_ROOT))

$(STAMPS)/kit.done: $(STAMPS)/kit.hash
	$(ROOT)/scripts/kit/setup_sky130.sh $(KIT)
	@touch $@

$(KIT_FILES): $(STAMPS)/kit.done

# Synthesis
synth: $(STAMPS)/synth.done

# The kit is built first: the hash reads the SRAM views, and hashed before they
# existed, it changed on the next make and the whole flow ran again.
$(STAMPS)/synth.hash: FORCE | rtl-present $(STAMPS)/kit.done
	$(call write_hash,$(SYNTH_INPUTS),)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/kit.done
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

.PHONY: rtl-present
rtl-present:
	@test -n "$(strip $(TCC_RTL_FILES))" || { echo "no RTL found under rtl/"; exit 1; }

# Floorplan: outline, SRAM rows, taps, grid, scan flops and clock gates
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.hash: FORCE
	$(call write_hash,$(FLOORPLAN_INPUTS),)

# Synthesis reads no timing constraint but the clock period set in config.mk,
# so the SDC enters here: ORFS's netlist database takes the current copy.
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.hash
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@touch $@

# Placement through detailed placement, repaired at both corners
place: $(STAMPS)/place.done

$(STAMPS)/place.hash: FORCE
	$(call write_hash,$(PLACE_INPUTS),)

$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# CI: through global placement, then the constraint, macro and supply checks
ci-place: $(STAMPS)/global_place.done
	$(MAKE) --no-print-directory ci-place-check

.PHONY: ci-place-check
ci-place-check:
	@mkdir -p $(LOGS)
	TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_SDC_FILE=$(SDC) TCC_ODB=$(RESULTS)/3_3_place_gp.odb \
		$(OPENROAD) $(HOOKS)/ci_checks.tcl 2>&1 | tee $(LOGS)/3_9_ci_checks.log

# The gate must reject constraints with an unknown port and a missing clock,
# and constraints that cut hresetn's path to ahb_hreadyout from hclk
.PHONY: ci-place-selftest
ci-place-selftest: $(STAMPS)/global_place.done
	@mkdir -p $(LOGS)
	@if TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_SDC_FILE=$(ROOT)/tests/cases/ci_checks_bad.sdc \
		TCC_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) $(HOOKS)/ci_checks.tcl > $(LOGS)/3_9_ci_checks_selftest.log 2>&1; then \
		echo "ci_checks.tcl passed a bad SDC"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(LOGS)/3_9_ci_checks_selftest.log
	@for item in sdc_matches unconstrained_endpoints; do \
		grep -q "^FAIL $$item" $(LOGS)/3_9_ci_checks_selftest.log || { echo "missing FAIL $$item"; exit 1; }; done
	@if TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_SDC_FILE=$(ROOT)/tests/cases/ci_checks_reset_bad.sdc \
		TCC_ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) $(HOOKS)/ci_checks.tcl > $(LOGS)/3_9_ci_checks_reset_selftest.log 2>&1; then \
		echo "ci_checks.tcl passed hresetn cut from hclk"; exit 1; fi
	@grep -E "^(PASS|FAIL)" $(LOGS)/3_9_ci_checks_reset_selftest.log
	@for item in hresetn_release_max hresetn_release_min; do \
		grep -q "^FAIL $$item" $(LOGS)/3_9_ci_checks_reset_selftest.log || { echo "missing FAIL $$item"; exit 1; }; done
	@echo "ci-place-selftest: the gate failed on both bad SDCs as it must"

# Clock tree
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.hash: FORCE
	$(call write_hash,$(CTS_INPUTS),)

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.hash
	$(ORFS) do-cts
	@touch $@

# Routing
route: $(STAMPS)/route.done

$(STAMPS)/route.hash: FORCE
	$(call write_hash,$(ROUTE_INPUTS),)

$(STAMPS)/global_route.done: $(STAMPS)/cts.done $(STAMPS)/route.hash
	$(ORFS) do-5_1_grt
	@touch $@

$(STAMPS)/detail.hash: FORCE
	$(call write_hash,$(DETAIL),)

$(STAMPS)/route.done: $(STAMPS)/global_route.done $(STAMPS)/detail.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

global-route: $(STAMPS)/global_route.done

# ECO on the routed database: slew, capacitance and hold repaired on
# extracted parasitics, the changed nets routed again (eco.tcl). Parasitics
# are extracted in sessions of their own (eco_extract.tcl), before the ECO from
# 5_3_fillcell.odb and after it from the 5_route.odb that it writes, whose
# figures the last log reports. The hold endpoints come from one session a
# mode (eco_hold_query.tcl) at ss, tt and ff. The stage always starts from
# 5_3_fillcell.odb.
# When the router stops on pins without access point (DRT-1231), eco.tcl lists
# their cells and the stage runs again with their wires destroyed, three runs
# at most; the logs are 5_5_eco_1.log to 5_5_eco_3.log.
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.hash: FORCE
	$(call write_hash,$(ECO_INPUTS),)

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.hash
	rm -rf $(RESULTS)/eco_spef $(RESULTS)/eco_after_spef $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		TCC_ECO_INPUT=5_3_fillcell.odb TCC_ECO_SPEF_DIR=$(RESULTS)/eco_spef > /dev/null
	test -s $(RESULTS)/eco_spef/slow.spef && test -s $(RESULTS)/eco_spef/typ.spef && test -s $(RESULTS)/eco_spef/fast.spef
	rm -f $(RESULTS)/eco_hold_pins.txt $(RESULTS)/eco_no_access.txt
	touch $(RESULTS)/eco_hold_pins.txt
	for mode in func shift; do \
		sdc=$(SDC); test $$mode = shift && sdc=$(SHIFT_SDC); \
		$(ORFS) run RUN_SCRIPT=$(HOOKS)/eco_hold_query.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_$$mode \
			CORNERS="slow typ fast" TYP_LIB_FILES="$(TYP_LIB_FILES)" \
			TCC_ECO_INPUT=5_3_fillcell.odb TCC_ECO_MODE_SDC=$$sdc TCC_ECO_SPEF_DIR=$(RESULTS)/eco_spef \
			TCC_ECO_HOLD_PINS=$(RESULTS)/eco_hold_pins.txt > /dev/null || exit 1; \
	done
	for attempt in 1 2 3; do \
		if $(ORFS) run RUN_SCRIPT=$(HOOKS)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_$$attempt \
			TCC_ECO_SPEF_DIR=$(RESULTS)/eco_spef TCC_ECO_HOLD_PINS=$(RESULTS)/eco_hold_pins.txt \
			TCC_ECO_NO_ACCESS=$(RESULTS)/eco_no_access.txt > /dev/null; then break; fi; \
		test -s $(RESULTS)/eco_no_access.txt || exit 1; \
		echo "eco: attempt $$attempt stopped on pins without access point: $$(sort -u $(RESULTS)/eco_no_access.txt | tr '\n' ' ')"; \
	done
	test -s $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(HOOKS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_after \
		TCC_ECO_INPUT=5_route.odb TCC_ECO_SPEF_DIR=$(RESULTS)/eco_after_spef TCC_ECO_REPORT=1 > /dev/null
	rm -rf $(RESULTS)/eco_spef $(RESULTS)/eco_after_spef
	@touch $@

# Finishing: final database, reports and the merged GDS
gds: $(STAMPS)/gds.done

$(STAMPS)/gds.done: $(STAMPS)/eco.done
	$(ORFS) do-finish do-gds
	@touch $@

# Sign-off of the finished layout, with the project's own checks
signoff: $(STAMPS)/gds.done
	$(MAKE) --no-print-directory ihp-synth
	$(ROOT)/scripts/signoff_steps.sh

# Project checks
# CHECK_FLOORPLAN_ODB checks another database, e.g. the routed 6_final.odb
CHECK_FLOORPLAN_ODB ?=
check-floorplan:
	$(PYTHON) $(ROOT)/scripts/check_floorplan.py --root $(ROOT) --results $(RESULTS) $(if $(CHECK_FLOORPLAN_ODB),--odb $(CHECK_FLOORPLAN_ODB))

# The check must reject the bad case, on the mirrored macro and the layers at least
check-floorplan-selftest: $(STAMPS)/kit.done
	@mkdir -p $(WORK)
	@if $(PYTHON) $(ROOT)/scripts/check_floorplan.py --root $(ROOT) \
		--selftest $(ROOT)/tests/cases/floorplan_bad > $(WORK)/check_floorplan_selftest.txt; then \
		cat $(WORK)/check_floorplan_selftest.txt; echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@cat $(WORK)/check_floorplan_selftest.txt
	@for item in orientation_lane0 'pins west, north half' signal_layers scan_settings; do \
		grep -q "^FAIL $$item" $(WORK)/check_floorplan_selftest.txt || { echo "missing FAIL $$item"; exit 1; }; done
	@echo "check-floorplan-selftest: the check failed on the bad case as it must"

floorplan-size:
	$(PYTHON) $(ROOT)/scripts/floorplan_size.py --root $(ROOT) --results $(RESULTS)

clean-flow:
	rm -rf $(WORK)

-include $(ROOT)/mk/*.mk
