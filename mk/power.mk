# Idle standard-cell power against full load, on the workload's two windows

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_LOAD_REPORT ?= $(POWER_ROOT)/build/signoff/tcc/report.json
POWER_IDLE_OUT ?= $(POWER_ROOT)/build/signoff/idle

.PHONY: idle-power idle-power-selftest

# The full-load figure comes from the whole sign-off run; the idle window is
# a power run of its own over the workload's idle_start_ns to idle_end_ns.
idle-power:
	cd $(POWER_ROOT) && signoff run signoff/tcc.toml --only power -D power_from=idle_start_ns \
		-D power_to=idle_end_ns --out $(POWER_IDLE_OUT)
	python3 $(POWER_ROOT)/scripts/idle_power.py --load $(POWER_LOAD_REPORT) --idle $(POWER_IDLE_OUT)/report.json

# The check must fail on an idle share of 30% and on a missing figure
idle-power-selftest:
	@for idle in idle_high idle_missing; do \
		if python3 $(POWER_ROOT)/scripts/idle_power.py --load $(POWER_ROOT)/tests/cases/idle_power/load.json \
			--idle $(POWER_ROOT)/tests/cases/idle_power/$$idle.json; then \
			echo "idle_power.py passed $$idle"; exit 1; fi; done
	@echo "idle-power-selftest: the check failed on both bad reports as it must"

# Feed points for sign-off's IR drop, written into the committed
# signoff/power_sources.toml, which the sign-off configuration includes
.PHONY: power-sources
power-sources: $(STAMPS)/floorplan.done
	TCC_ODB=$(RESULTS)/2_floorplan.odb TCC_OUT=$(POWER_ROOT)/signoff/power_sources.toml \
		$(OPENROAD) $(POWER_ROOT)/scripts/power_sources.tcl
