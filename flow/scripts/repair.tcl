# ------------------------------------------------------------------
# eco.tcl    Post-route repair of slew and hold on the routed database
# ------------------------------------------------------------------

# Reads the filled, routed database (eco_start.odb, a copy of
# 6_1_fill.odb that flow.mk keeps) with the extracted parasitics of
# the last final report at every corner, and mends what the estimates
# before routing missed:
#   - each driver over its slew limit is sized up within its family to
#     the first size at 80% of the limit or below, timed on the wires as
#     routed;
#   - with ECO_HOLD_MARGIN set, repair_timing -hold on the same
#     parasitics.
# The edited cells are legalized, the nets of every cell that changed
# or moved lose their wires, and the global and detailed router route
# them again beside the rest. Fill goes back and the result is written
# as 6_1_fill.odb, from which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/eco_start.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set slew_share 0.8

# Fill leaves before the edits, and the global router follows every
# change from here on (start_incremental before the edits, as the
# tool's incremental mode expects).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==================================================================
# Slew
# ==================================================================

# Driver pins over their limit at any corner, from the checker's own
# report, with the worst slew of each.
proc slew_violators {} {
    set found {}
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
                if {![dict exists $found $pin] || [lindex [dict get $found $pin] 1] < $slew} {
                    dict set found $pin [list $limit $slew]
                }
            }
        }
    }
    return $found
}

# Masters of a cell's family (same function name and Vt), by area.
proc family_of {master_name} {
    if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master_name -> base size vt]} {
        return {}
    }
    set members {}
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[regexp "^${base}x(\[0-9\]+f?)_ASAP7_75t_${vt}\$" $name]} {
                lappend members [list [expr {[$master getWidth] * [$master getHeight]}] $name]
            }
        }
    }
    return [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
}

set changed {}
set violators [slew_violators]
puts "eco: [dict size $violators] driver pins over their slew limit"
dict for {pin_name figures} $violators {
    lassign $figures limit slew
    set pin [get_pins $pin_name]
    set inst [$pin instance]
    set inst_name [get_full_name $inst]
    set dbinst [$block findInst $inst_name]
    set from [[$dbinst getMaster] getName]
    set family [family_of $from]
    set start [lsearch -exact $family $from]
    if {$start < 0} {
        puts "eco: $inst_name ($from) has no family to size within, left as it is"
        continue
    }
    set chosen $from
    foreach candidate [lrange $family [expr {$start + 1}] end] {
        replace_cell $inst_name $candidate
        set chosen $candidate
        set now [get_property $pin slew_max]
        if {$now <= $slew_share * $limit} break
    }
    set now [get_property $pin slew_max]
    puts [format "eco: %s %s -> %s, slew %.1f -> %.1f (limit %.1f)" $inst_name $from $chosen $slew $now $limit]
    lappend changed $inst_name
}

# ==================================================================
# Hold
# ==================================================================

if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set before [lmap inst [$block getInsts] { $inst getName }]
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend changed [$inst getName]
        }
    }
}

# ECO_HOLD_PINS lists load pins, each with a delay cell, where
# sign-off reads hold short and the flow's own timing does not: the
# cell goes in front of the pin alone, on the net's other side of the
# driver, and nothing else is repaired. Each entry's reason stands
# where the list is set.
if {[info exists ::env(ECO_HOLD_PINS)] && $::env(ECO_HOLD_PINS) ne ""} {
    set n 0
    foreach {pin_name master} $::env(ECO_HOLD_PINS) {
        set pin [get_pins $pin_name]
        if {$pin eq ""} {
            error "eco: no pin $pin_name"
        }
        set name eco_hold_$n
        unset_dont_use [get_lib_cells */$master]
        set known [dict create]
        foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
        insert_buffer -buffer_cell $master -load_pins $pin -buffer_name $name -net_name ${name}_net
        set added {}
        foreach inst [$block getInsts] {
            if {![dict exists $known [$inst getName]]} { lappend added [$inst getName] }
        }
        if {[llength $added] != 1} {
            error "eco: [llength $added] cells in front of $pin_name, one expected"
        }
        lappend changed [lindex $added 0]
        puts "eco: $master [lindex $added 0] in front of $pin_name"
        incr n
    }
}

if {![llength $changed]} {
    puts "eco: nothing to change"
}

# ==================================================================
# Legalize and route again
# ==================================================================

set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

detailed_placement
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
puts "eco: [llength $changed] cells changed, [llength $moved] cells moved by legalization"

# Every signal net of a changed or moved cell loses its wires.
set nets [dict create]
foreach name [concat $changed $moved] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets routed again"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# The detailed router can stop with DRT-1231 (a pin with no access
# point) on a net that was not touched, as it did on the scan enable
# of a u_sk_decision register in every ECO of run tile-2. That net
# loses its wires too and the router starts again, at most three
# times; any other error stops the stage.
set tries 0
while {[catch {tee -variable route_log {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1}} err]} {
    incr tries
    if {$tries > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "eco: detailed routing failed: $err"
    }
    # The router prints the name as the database keeps it, brackets
    # escaped; the plain spelling is tried as well.
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $pin_name had no access point; [$net getName] routed again, try [expr {$tries + 1}]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: written $::env(RESULTS_DIR)/6_1_fill.odb"
