# Cell count at PEAKS = 2, 4 and 6, each in a synthesis of its own

PEAKS_VALUES := 2 4 6

.PHONY: peaks-count

peaks-count: $(foreach peaks,$(PEAKS_VALUES),$(BUILD)/peaks/$(peaks)/cells.txt)
	cat $^

$(BUILD)/peaks/%/cells.txt: $(STAMPS)/synth.hash $(STAMPS)/kit.done
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(ROOT)/flow/sky130/config.mk \
		WORK_HOME=$(BUILD)/peaks/$* NUM_CORES=2 \
		TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_RTL_FILES="$(TCC_RTL_FILES)" \
		VERILOG_TOP_PARAMS="PEAKS $*" synth
	$(PYTHON) $(ROOT)/scripts/cell_count.py \
		$(BUILD)/peaks/$*/reports/sky130hd/tcc/base/synth_stat.txt --label "PEAKS=$*" > $@
