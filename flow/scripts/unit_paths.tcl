# ------------------------------------------------------------------
# unit_paths.tcl    Worst paths ending in named units
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
# The parasitics come before the constraints: at_mean_arrival ranks
# the registers by their clock arrival as the constraints are read,
# and sign-off reads them in that order too.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Endpoints are the registers and macro pins under each unit prefix
# of UNIT_PATHS (for example "u_commit u_bank_ctrl").
set ends {}
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    foreach unit $::env(UNIT_PATHS) {
        if {[string match $unit/* $name]} {
            lappend ends $pin
            break
        }
    }
}
puts "unit_paths: [llength $ends] register inputs under $::env(UNIT_PATHS)"

set out $::env(REPORTS_DIR)/unit_paths.rpt
foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -to $ends -group_path_count 10 \
        -endpoint_path_count 1 -format end >> $out
    report_checks -corner $corner -path_delay $delay -to $ends -group_path_count 1 \
        -endpoint_path_count 1 -fields {slew cap} -digits 1 >> $out
}
puts "unit_paths: written $out"
