# ------------------------------------------------------------------
# views.tcl    Hand-off views of a routed level: LEF and Liberty
# ------------------------------------------------------------------

# One corner per session, as for the partition's own views.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/scripts/setup.tcl

# The views carry the constraints as sign-off reads them: none of the
# flow-only settings, and the parasitics read before the constraints,
# whose at_mean_arrival ranks the registers by arrival as they are read.
foreach name {FLOW_SCAN_FREE FLOW_MAX_FANOUT FLOW_PART_HOLD_SLACK FLOW_PORT_REFERENCE} {
    unset -nocomplain ::env($name)
}
set ::env(TIMING_VIEWS) 1
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The integrator applies its own derates and drivers.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
