# ------------------------------------------------------------------
# hold_slack.tcl    The partition's own hold slack at each input
# ------------------------------------------------------------------

# Reads the routed partition (6_final) with the flow's extraction at
# the fast corner, under the functional constraints as sign-off reads
# them, so each registered input is timed with its hold budget as its
# least input delay. Writes xcor_part_hold_slack.tcl: for each such
# input the worst hold slack of the paths from it, in ps.
#
# The partition's timing views carry its true hold requirement, which
# lies that much below the budget. The tile's flow adds it to the
# view's requirement at each partition pin (a set_min_delay of that
# value, flow-only, in sdc/xcor_tile_func.sdc), so that the tile
# repairs hold to the budget and not only to the view: with the
# views alone, run flat-9 found three inputs launched 0.5 to 4.5 ps
# earlier than their 15 ps budget.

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

set inputs [get_ports {rst_n ct_in* ctl_* cfg_threshold* sk_flag* dump_req scan_in*}]
set out [open $::env(RESULTS_DIR)/xcor_part_hold_slack.tcl w]
puts $out "# Written by flow/scripts/hold_slack.tcl from [file tail $::env(RESULTS_DIR)]/6_final.odb:"
puts $out "# the partition's hold slack at the fast corner from each registered input, in ps."
puts $out "set ::part_hold_slack \{"
set count 0
foreach port $inputs {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_checks -from $port -path_delay min -corner fast -format end
    set text [sta::redirect_string_end]
    set slack ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        error "hold_slack: no hold path from input $name"
    }
    puts $out "    \{$name\} $slack"
    incr count
}
puts $out "\}"
close $out
puts "hold_slack: $count inputs written to xcor_part_hold_slack.tcl"
