# ------------------------------------------------------------------
# report.tcl    Stage figures: cells, Vt mix, utilization, timing
# ------------------------------------------------------------------

# Reads REPORT_STAGE (for example 3_place) of the current level with
# the functional constraints as sign-off reads them, test controls
# held by case analysis, and reports at both corners. REPORT_SDC
# names another mode's constraints. A stage with a SPEF (6_final) is
# timed on it at each corner, any other on placement estimates.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
    set ::clock_tree_built 1
}
# The parasitics come before the constraints, whose at_mean_arrival
# ranks the registers by clock arrival as they are read.
set sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : $::env(FLOW_SDC)}]
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
    }
    source $sdc
} else {
    source $sdc
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set mode [lindex [split [file rootname [file tail $sdc]] _] end]
set report [open $::env(REPORTS_DIR)/$stage.$mode.figures.txt w]
proc say {text} {
    upvar report report
    puts $text
    puts $report $text
}

# ==================================================================
# Synthesized netlist
# ==================================================================

# Logic cells as the sign-off size check counts them: every mapped
# cell but buffers, ties and macros.
set synth_cells 0
set logic_cells 0
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
        incr synth_cells
        if {![regexp {^(BUF|TIE|HB)} $cell]} {
            incr logic_cells
        }
    }
}
close $netlist
say "synth_cells          $synth_cells"
say "logic_cells          $logic_cells"

# ==================================================================
# Placed database
# ==================================================================

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[is_physical_only_master $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
        incr cells
    }
}
say [format "placed_cells         %d (taps aside)" $cells]
dict for {vt count} $vt_count {
    say [format "vt_%-17s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
say [format "cell_area_um2        %.0f" $cell_area]
say [format "macro_area_um2       %.0f" $macro_area]
say [format "core_area_um2        %.0f" $core_area]
say [format "utilization_pct      %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ==================================================================
# Timing
# ==================================================================

say [format "setup_wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
say [format "setup_tns_ps         %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
say [format "hold_wns_ps          %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Failing endpoints grouped by the top-level instances that start
# and end each path.
proc unit_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} {
        return "(port)"
    }
    set instance [string range $name 0 [expr {$cut - 1}]]
    if {[string first / $instance] < 0} {
        return "(top)"
    }
    return [lindex [split $instance /] 0]
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
say "\nworst 2000 setup endpoints by unit"
say [format "%-50s %8s %10s" "start -> end" endpoints worst_ps]
foreach key [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 1]}]] {
    lassign [dict get $groups [lindex $key 0]] count worst
    say [format "%-50s %8d %10.1f" [lindex $key 0] $count $worst]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/$stage.$mode.setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/$stage.$mode.hold_paths.txt
if {$built} {
    report_clock_skew > $::env(REPORTS_DIR)/$stage.$mode.clock_skew.txt
}
