# ORFS settings for the IHP SG13G2 reference synthesis of tcc

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tcc
export DESIGN_NICKNAME = tcc_ihp

# sources and constraints, given as absolute paths by mk/ihp.mk
export VERILOG_FILES = $(IHP_RTL)
export SDC_FILE = $(IHP_SDC)

# kit views at the slow corner, which the reference is judged at
IHP_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export ADDITIONAL_LEFS = $(IHP_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export LIB_FILES = $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 12475

# ABC's area script gives the faster logic on this kit, for more cells. Its
# buffers stay in the netlist because the reference stops before the
# floorplan, where REMOVE_ABC_BUFFERS would act, so the port check counts
# logic cells without them.
export ABC_AREA = 1
