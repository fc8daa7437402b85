# Reset and scan simulations: the project's own checks beside sign-off

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build
CHECKS_RESULTS := $(CHECKS_BUILD)/tcc/results/sky130hd/tcc/base
CHECKS_REPORTS := $(CHECKS_BUILD)/tcc/reports/sky130hd/tcc/base

NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v
ODB ?= $(CHECKS_RESULTS)/3_place.odb
SCAN_STITCH_REPORT ?= $(CHECKS_REPORTS)/scan_chains.txt
SCAN_BREAK ?= 3 100

RESET_X_SELFTEST := $(CHECKS_BUILD)/reset_x/selftest
SCAN_SHIFT_SELFTEST := $(CHECKS_BUILD)/scan_shift/selftest

.PHONY: reset-x-rtl reset-x-netlist reset-x-selftest scan-shift scan-shift-selftest

# Four-state reset
reset-x-rtl:
	$(CHECKS_ROOT)/scripts/reset_x_check.sh rtl

reset-x-netlist:
	$(CHECKS_ROOT)/scripts/reset_x_check.sh netlist $(NETLIST)

# The check must fail on RTL whose input buffer count has no reset
reset-x-selftest:
	rm -rf $(RESET_X_SELFTEST)
	mkdir -p $(RESET_X_SELFTEST)
	cp -r $(CHECKS_ROOT)/rtl $(RESET_X_SELFTEST)/rtl
	patch -p1 -d $(RESET_X_SELFTEST) < $(CHECKS_ROOT)/tests/cases/reset_x/input_buffer_count_no_reset.patch
	@if $(CHECKS_ROOT)/scripts/reset_x_check.sh rtl --rtl-dir $(RESET_X_SELFTEST)/rtl \
		--out $(RESET_X_SELFTEST)/run > $(RESET_X_SELFTEST)/check.txt 2>&1; then \
		cat $(RESET_X_SELFTEST)/check.txt; echo "reset_x_check.sh passed the bad RTL"; exit 1; fi
	@cat $(RESET_X_SELFTEST)/check.txt
	@grep -q "^FAIL hit0_ready: unknown" $(RESET_X_SELFTEST)/check.txt || { echo "missing FAIL hit0_ready"; exit 1; }
	@grep -q "^reset-x rtl: FAIL" $(RESET_X_SELFTEST)/check.txt || { echo "missing the FAIL verdict"; exit 1; }
	@echo "reset-x-selftest: the check failed on the bad RTL as it must"

# Scan shift through every chain, on the placed or the final database
scan-shift:
	$(CHECKS_ROOT)/scripts/scan_shift_check.sh $(ODB) $(if $(SCAN_STITCH_REPORT),--stitch-report $(SCAN_STITCH_REPORT))

# Two bad inputs. The unstitched floorplan must stop the trace. In the
# second, one link of one chain skips a flop in the netlist while the trace
# keeps the stitched length, and the stitch report claims one flop more on
# chain 0: that chain fails the comparison, the broken one the simulation.
SCAN_UNSTITCHED ?= $(CHECKS_RESULTS)/2_floorplan.odb

scan-shift-selftest:
	rm -rf $(SCAN_SHIFT_SELFTEST)
	mkdir -p $(SCAN_SHIFT_SELFTEST)
	@if $(CHECKS_ROOT)/scripts/scan_shift_check.sh $(SCAN_UNSTITCHED) --out $(SCAN_SHIFT_SELFTEST)/unstitched \
		> $(SCAN_SHIFT_SELFTEST)/unstitched.txt 2>&1; then \
		cat $(SCAN_SHIFT_SELFTEST)/unstitched.txt; echo "scan_shift_check.sh passed an unstitched database"; exit 1; fi
	@cat $(SCAN_SHIFT_SELFTEST)/unstitched.txt
	@grep -q "chain 0 has 0 successors after scan_in" $(SCAN_SHIFT_SELFTEST)/unstitched.txt || { echo "missing the trace failure"; exit 1; }
	awk 'NR == 2 { $$4 = $$4 + 1 } { print }' $(SCAN_STITCH_REPORT) > $(SCAN_SHIFT_SELFTEST)/scan_chains_longer.txt
	@if $(CHECKS_ROOT)/scripts/scan_shift_check.sh $(ODB) --break "$(SCAN_BREAK)" \
		--stitch-report $(SCAN_SHIFT_SELFTEST)/scan_chains_longer.txt \
		--out $(SCAN_SHIFT_SELFTEST)/broken > $(SCAN_SHIFT_SELFTEST)/broken.txt 2>&1; then \
		cat $(SCAN_SHIFT_SELFTEST)/broken.txt; echo "scan_shift_check.sh passed a broken chain"; exit 1; fi
	@cat $(SCAN_SHIFT_SELFTEST)/broken.txt
	@grep -q "^FAIL stitch report" $(SCAN_SHIFT_SELFTEST)/broken.txt || { echo "missing FAIL stitch report"; exit 1; }
	@chain=$(firstword $(SCAN_BREAK)); \
		grep -q "^FAIL chain$$chain: .*comes out after" $(SCAN_SHIFT_SELFTEST)/broken.txt || { echo "missing FAIL chain$$chain"; exit 1; }; \
		test "$$(grep -c '^PASS chain' $(SCAN_SHIFT_SELFTEST)/broken.txt)" = 7 || { echo "the other chains did not pass"; exit 1; }
	@echo "scan-shift-selftest: the check failed on both bad inputs as it must"
