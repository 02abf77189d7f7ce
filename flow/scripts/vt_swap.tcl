# ------------------------------------------------------------------
# vt_swap.tcl    Post-route slew repair by threshold swap
# ------------------------------------------------------------------

# Reads the routed database (swap_start.odb, a copy of 6_1_fill.odb
# that flow.mk keeps) with the flow's extracted parasitics at every
# corner. Each driver over its slew limit takes the faster threshold
# flavours of its own cell in turn (R, then L, then SL), until its
# worst slew is at 80% of the limit or below or no faster flavour is
# left. The flavours share footprint and pins, so the wires stay as
# routed and no router runs; the result is written as 6_1_fill.odb,
# from which the flow's final report and GDS follow. A driver that
# ends over its limit is listed, and the stage still writes its
# result: sign-off judges it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/swap_start.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
# The parasitics come before the constraints: at_mean_arrival ranks
# the registers by their clock arrival as the constraints are read,
# and sign-off reads them in that order too.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/swap_start.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set slew_share 0.8
set flavours {R L SL}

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

# An input pin over its limit is mended at the driver of its net.
proc driver_of {pin} {
    if {[get_property $pin direction] eq "output"} {
        return $pin
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return $driver
    }
    return ""
}

set swapped 0
set left 0
dict for {pin_name figures} [slew_violators] {
    lassign $figures limit slew
    set driver [driver_of [get_pins $pin_name]]
    if {$driver eq ""} {
        puts "vt_swap: $pin_name has no driving cell pin, left as it is"
        incr left
        continue
    }
    set inst_name [get_full_name [$driver instance]]
    set dbinst [$block findInst $inst_name]
    set from [[$dbinst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $from -> stem vt]} {
        puts "vt_swap: $inst_name ($from) has no flavours, left as it is"
        incr left
        continue
    }
    set chosen $from
    foreach flavour [lrange $flavours [expr {[lsearch -exact $flavours $vt] + 1}] end] {
        set master [$db findMaster ${stem}${flavour}]
        if {$master eq "NULL"} continue
        $dbinst swapMaster $master
        set chosen ${stem}${flavour}
        if {[get_property [get_pins $pin_name] slew_max] <= $slew_share * $limit} break
    }
    set now [get_property [get_pins $pin_name] slew_max]
    puts [format "vt_swap: %s %s -> %s, slew at %s %.1f -> %.1f (limit %.1f)" $inst_name $from $chosen \
        $pin_name $slew $now $limit]
    if {$chosen ne $from} {
        incr swapped
    }
    if {$now > $limit} {
        incr left
    }
}
puts "vt_swap: $swapped cells swapped, $left pins still over their limit"

# An instance named as a net takes a name of its own. A parasitics
# file names both in one map, and readers take NAME:N for a pin of an
# instance NAME when there is one, which broke two clock nets of run
# tile-5 (the sibling leaf buffers that flow/scripts/cts.tcl named as
# their nets before it gave them the suffix _buffer).
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL" && [$block findInst ${name}_buffer] eq "NULL"} {
        $inst rename ${name}_buffer
        puts "vt_swap: instance $name renamed ${name}_buffer"
        incr renamed
    }
}
puts "vt_swap: $renamed instances renamed"

# With nothing swapped or renamed the routed database and its final
# views stand, and flow.mk skips the final report and GDS.
if {!$swapped && !$renamed} {
    close [open $::env(RESULTS_DIR)/vt_swap.unchanged w]
    puts "vt_swap: nothing changed"
    exit
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "vt_swap: written $::env(RESULTS_DIR)/6_1_fill.odb"
