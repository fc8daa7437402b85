# Parasitics for the ECO, in a session of its own
# Reads TCC_ECO_INPUT (a database in the results folder), extracts the slow and the fast corner's parasitics from
# its routed wires and writes TCC_ECO_SPEF_DIR/slow.spef and fast.spef. The
# database is never written back: the ECO trials e1 to e6 extracted in the
# session that then rerouted, and the router stopped there with DRT-1010
# (non-orthogonal wire) on nets that the ECO had not touched.
# With TCC_ECO_REPORT=1 it also reads both files back and reports slack and
# the slew and capacitance violators (the ECO's after-figures).
utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TCC_ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TCC_SDC_FILE)
set_propagated_clock [all_clocks]

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set spef_dir $::env(TCC_ECO_SPEF_DIR)
file mkdir $spef_dir
define_process_corner -ext_model_index 0 X
foreach {corner model} {slow max typ nom fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
    write_spef $spef_dir/$corner.spef
}
if {[info exists ::env(TCC_ECO_REPORT)] && $::env(TCC_ECO_REPORT)} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators -format end
}
