# Cell count at PEAKS = 2, 4 and 6, each in a synthesis of its own

PEAKS_VALUES := 2 4 6
PEAKS_MAPPINGS := default layout

# ORFS's own mapping (ABC's speed script after the platform's adder map) is
# counted beside the layout mapping of config.mk. config.mk assigns the
# layout settings, so the defaults must be given on the command line.
PEAKS_default_ARGS := ABC_AREA=0 SYNTH_ARGS= ADDER_MAP_FILE=$(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
PEAKS_layout_ARGS :=

.PHONY: peaks-count

peaks-count: $(foreach mapping,$(PEAKS_MAPPINGS),$(foreach peaks,$(PEAKS_VALUES),$(BUILD)/peaks/$(mapping)/$(peaks)/cells.txt))
	cat $^

# The counts keep a hash of their own, so they never touch the main flow's
# stamps, and a change of mapping here reruns them.
$(BUILD)/peaks/synth.hash: FORCE | rtl-present $(STAMPS)/kit.done
	$(call write_hash,$(SYNTH_INPUTS) $(ROOT)/mk/peaks.mk,)

# ORFS skips a synthesis whose netlist exists, so each one starts afresh.
define peaks_rule
$(BUILD)/peaks/$(1)/%/cells.txt: $(BUILD)/peaks/synth.hash $(STAMPS)/kit.done
	rm -rf $(BUILD)/peaks/$(1)/$$*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(ROOT)/flow/sky130/config.mk \
		WORK_HOME=$(BUILD)/peaks/$(1)/$$* NUM_CORES=2 \
		TCC_ROOT=$(ROOT) TCC_KIT=$(KIT) TCC_RTL_FILES="$(TCC_RTL_FILES)" \
		VERILOG_TOP_PARAMS="PEAKS $$*" $(PEAKS_$(1)_ARGS) synth
	$(PYTHON) $(ROOT)/scripts/cell_count.py \
		$(BUILD)/peaks/$(1)/$$*/reports/sky130hd/tcc/base/synth_stat.txt \
		--label "PEAKS=$$*, $(1) mapping" > $$@
endef

$(foreach mapping,$(PEAKS_MAPPINGS),$(eval $(call peaks_rule,$(mapping))))
