# tcc on sky130hd: the settings through placement, then the later stages
# Each file is hashed for the stages that read it, so a change to the clock
# tree or routing settings does not rerun synthesis and placement.
include $(dir $(DESIGN_CONFIG))config.mk
include $(dir $(DESIGN_CONFIG))backend.mk
include $(dir $(DESIGN_CONFIG))detail.mk
include $(dir $(DESIGN_CONFIG))eco.mk
