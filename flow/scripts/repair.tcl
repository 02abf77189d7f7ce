# ------------------------------------------------------------------
# repair.tcl    Post-route repair of slew and hold
# ------------------------------------------------------------------

# Reads the filled, routed database (repair_start.odb, a copy of
# 6_1_fill.odb that flow.mk keeps) with the flow's extraction of it at
# every corner, under the sign-off constraints (derates and
# uncertainty included), and mends what the estimates before routing
# missed. Drivers over their slew limit are sized up within their
# family, and with REPAIR_HOLD_MARGIN set, hold is repaired to that
# margin. The endpoints come from this timing alone. With nothing to
# mend the database is left as it is; otherwise the changed cells are
# legalized, their nets routed again and fill put back.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/repair_start.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
# The parasitics come before the constraints: at_mean_arrival ranks
# the registers by their clock arrival as the constraints are read,
# and sign-off reads them in that order too.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/repair_start.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set slew_share 0.8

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

set violators [slew_violators]
puts "repair: [dict size $violators] pins over their slew limit"

# Clock buffers taken to a faster flavour (REPAIR_CLOCK_EARLIER, a
# list of clock buffer instances), so that their registers capture
# earlier. This is for hold misses that only flat timing sees, where
# the tile's paths start inside a partition view; the level's config
# names each buffer with its reason. A swap stands only while the
# level's worst setup slack stays met and no endpoint falls below the
# hold margin that was above it; endpoints already below are left to
# the hold repair that follows.
proc hold_short_ends {margin} {
    set ends [dict create]
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                     -slack_max [expr {$margin - 1e-3}]] {
        dict set ends [get_full_name [get_property $end endpoint]] 1
    }
    return $ends
}
set clock_swapped {}
if {[info exists ::env(REPAIR_CLOCK_EARLIER)] && $::env(REPAIR_CLOCK_EARLIER) ne ""} {
    set faster {R L SL}
    foreach name $::env(REPAIR_CLOCK_EARLIER) {
        set dbinst [$block findInst $name]
        if {$dbinst eq "NULL"} {
            error "repair: REPAIR_CLOCK_EARLIER names $name, which is not in the database"
        }
        set from [[$dbinst getMaster] getName]
        if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $from -> stem vt] || [lsearch -exact $faster $vt] < 0} {
            error "repair: $name ($from) has no faster flavour"
        }
        set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set short_before [hold_short_ends $::env(REPAIR_HOLD_MARGIN)]
        set chosen $from
        foreach flavour [lrange $faster [expr {[lsearch -exact $faster $vt] + 1}] end] {
            set candidate [$db findMaster ${stem}${flavour}]
            if {$candidate eq "NULL"} break
            $dbinst swapMaster $candidate
            set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
            set new_short 0
            foreach end [dict keys [hold_short_ends $::env(REPAIR_HOLD_MARGIN)]] {
                if {![dict exists $short_before $end]} { incr new_short }
            }
            if {$setup_now < 0 || $new_short} {
                $dbinst swapMaster [$db findMaster $chosen]
                break
            }
            set chosen ${stem}${flavour}
        }
        if {$chosen eq $from} {
            puts "repair: clock buffer $name ($from) left as it is, a faster flavour breaks setup or the hold margin"
            continue
        }
        lappend clock_swapped $name
        puts [format "repair: clock buffer %s %s -> %s, worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" \
            $name $from $chosen $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
            $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}
set hold_short 0
if {[info exists ::env(REPAIR_HOLD_MARGIN)] && $::env(REPAIR_HOLD_MARGIN) ne ""} {
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_short [expr {$worst_hold < $::env(REPAIR_HOLD_MARGIN)}]
    puts [format "repair: worst hold slack %.1f ps against a margin of %s ps" $worst_hold $::env(REPAIR_HOLD_MARGIN)]
}

# Hold by threshold swap (REPAIR_HOLD_SWAP set). Before any buffer
# goes in, the data-path cells of each path short of the margin take
# the slower flavours of their own cell (SL, then L, then R), from
# the endpoint back to the launching flop, while the level's worst
# setup slack stays where it was. The flavours share footprint and pins, so the wires stay as
# routed. In run tile-13 the buffer that the repair put in front of
# u_dump_ram1's write data sent the router over the whole tile, and
# 199 spacing violations between the clock nets' non-default wires
# and the rails stood through 64 passes.
# A swap must not take any input pin of the cell below the margin,
# or lower it where it already was: a flop's own data and scan pins
# are endpoints of other paths.
proc input_hold {inst} {
    set slacks {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    return $slacks
}
proc inputs_held {before after margin} {
    dict for {pin slack} $after {
        set was [expr {[dict exists $before $pin] ? [dict get $before $pin] : $slack}]
        if {$slack < min($was, $margin)} { return 0 }
    }
    return 1
}
set swapped {}
if {$hold_short && [info exists ::env(REPAIR_HOLD_SWAP)] && $::env(REPAIR_HOLD_SWAP) ne ""} {
    set margin $::env(REPAIR_HOLD_MARGIN)
    set setup_floor [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set slower {SL L R}
    set tried [dict create]
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max [expr {$margin - 1e-3}]]
        if {![llength $ends]} break
        # Each path as its endpoint and the cells from there back,
        # taken before any swap changes the timing graph. Cells are
        # kept as objects: names with brackets are patterns to
        # get_cells and get_pins.
        set work {}
        foreach end $ends {
            set cells {}
            foreach point [lreverse [get_property $end points]] {
                set inst [[get_property $point pin] instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                lappend cells $inst
            }
            lappend work [list [get_property $end endpoint] $cells]
        }
        set progress 0
        foreach item $work {
            lassign $item end_pin cells
            foreach inst $cells {
                if {[get_property $end_pin slack_min] >= $margin} break
                set inst_name [get_full_name $inst]
                if {[dict exists $tried $inst_name]} continue
                set dbinst [sta::sta_to_db_inst $inst]
                if {$dbinst eq "NULL" || $dbinst eq ""} continue
                set master [$dbinst getMaster]
                if {[$master getType] ne "CORE"} continue
                if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem vt]} continue
                set at [lsearch -exact $slower $vt]
                if {$at < 0 || $at == [llength $slower] - 1} continue
                dict set tried $inst_name 1
                set from [$master getName]
                set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
                set inputs_before [input_hold $inst]
                set chosen $from
                foreach flavour [lrange $slower [expr {$at + 1}] end] {
                    set candidate [$db findMaster ${stem}${flavour}]
                    if {$candidate eq "NULL"} break
                    $dbinst swapMaster $candidate
                    set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
                    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
                    if {$setup_now < $setup_floor || $hold_now < $hold_before
                        || ![inputs_held $inputs_before [input_hold $inst] $margin]} {
                        $dbinst swapMaster [$db findMaster $chosen]
                        break
                    }
                    set chosen ${stem}${flavour}
                }
                if {$chosen ne $from} {
                    lappend swapped $inst_name
                    incr progress
                    puts [format "repair: %s %s -> %s, worst hold %.1f ps" $inst_name $from $chosen \
                        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
                }
            }
        }
        if {!$progress} break
    }
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_short [expr {$worst_hold < $margin}]
    puts [format "repair: %d cells swapped to slower flavours, worst hold %.1f ps, worst setup %.1f ps" \
        [llength $swapped] $worst_hold [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Swaps alone: written as they are, with no router run, and the
# flow's final report and GDS follow.
if {![dict size $violators] && !$hold_short && ([llength $swapped] || [llength $clock_swapped])} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    puts "repair: written $::env(RESULTS_DIR)/6_1_fill.odb"
    exit
}

# Nothing to mend: the routed database and its final views stand,
# and flow.mk skips the final report and GDS.
if {![dict size $violators] && !$hold_short} {
    close [open $::env(RESULTS_DIR)/repair.unchanged w]
    puts "repair: nothing to change"
    exit
}

# Fill leaves before the edits, and the global router follows every
# change from here on (start_incremental before the edits, as the
# tool's incremental mode expects).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The checker names the pins whose slew is over, loads as well as
# drivers (run tile-8: 33 pins, most of them scan-enable loads of one
# buffer), so each pin is taken to its net's driver and every driver is
# sized up once, until all of its pins are within the share of their
# limit.
set drivers [dict create]
dict for {pin_name figures} $violators {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "repair: $pin_name is driven from a port, left as it is"
        continue
    }
    dict lappend drivers [[$driver getInst] getName] [list $pin_name {*}$figures]
}

proc worst_share {pins} {
    set worst 0.0
    foreach item $pins {
        lassign $item pin_name limit
        set share [expr {[get_property [get_pins $pin_name] slew_max] / $limit}]
        if {$share > $worst} { set worst $share }
    }
    return $worst
}

set changed {}
dict for {inst_name pins} $drivers {
    set dbinst [$block findInst $inst_name]
    set from [[$dbinst getMaster] getName]
    set family [family_of $from]
    set start [lsearch -exact $family $from]
    if {$start < 0} {
        puts "repair: $inst_name ($from) has no family to size within, left as it is"
        continue
    }
    set before [worst_share $pins]
    set chosen $from
    foreach candidate [lrange $family [expr {$start + 1}] end] {
        replace_cell $inst_name $candidate
        set chosen $candidate
        if {[worst_share $pins] <= $slew_share} break
    }
    set after [worst_share $pins]
    puts [format "repair: %s %s -> %s for %d pins, worst slew %.2f -> %.2f of the limit" \
        $inst_name $from $chosen [llength $pins] $before $after]
    if {$chosen ne $from} { lappend changed $inst_name }
    if {$after > 1.0 && [info exists ::env(REPAIR_SPLIT_LOADS)] && $::env(REPAIR_SPLIT_LOADS) ne ""} {
        lappend split $inst_name
    }
}

# Loads split into bands
# A net whose largest driver still leaves it over the limit is held up
# by its wire, not its driver. With REPAIR_SPLIT_LOADS set, its loads
# are sorted by height and cut into bands of at most that many, and
# each band gets a buffer at its centre, driven from the net: in the
# 1.2 GHz grade's partition (run p12-1) the scan enable's BUFx24 drove
# 85 loads over 85 um and read 1.91 of the limit.
set split_master [$db findMaster BUFx4f_ASAP7_75t_L]
foreach inst_name [expr {[info exists split] ? $split : {}}] {
    set net [[[$block findInst $inst_name] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set loads [lsort -integer -index 2 $loads]
    set bands [expr {int(ceil([llength $loads] / double($::env(REPAIR_SPLIT_LOADS))))}]
    set size [expr {int(ceil([llength $loads] / double($bands)))}]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $loads [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set name "[$net getName]_band$band"
        set buffer [odb::dbInst_create $block $split_master "${name}_buffer"]
        set band_net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $band_net
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $band_net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend changed [$buffer getName]
    }
    puts [format "repair: %s's %d loads split into %d bands" [$net getName] [llength $loads] $bands]
}
global_connect

# ==================================================================
# Hold
# ==================================================================

if {$hold_short} {
    if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
        unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    set before [lmap inst [$block getInsts] { $inst getName }]
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
            lappend changed [$inst getName]
        }
    }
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
puts "repair: [llength $changed] cells changed, [llength $moved] cells moved by legalization"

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
puts "repair: [dict size $nets] nets routed again"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/repair_congestion.rpt

# The detailed router can stop with DRT-1231 (a pin with no access
# point) on a net that was not touched, as it did on the scan enable
# of a u_sk_decision register in every repair of run tile-2. That net
# loses its wires too and the router starts again, at most three
# times; any other error stops the stage.
#
# The router takes the flow's own arguments (via-in-pin layers, PDN
# via repair, end iteration). Without them, run tile-7's repair read
# 219 violations after its first pass over 8 rerouted nets and spent
# 40 minutes on each further pass.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/repair_route_drc.rpt -verbose 1

# The router takes the level's pinned ROUTE_THREADS, as in the flow's
# own detailed route.
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}
set tries 0
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} err]} {
    incr tries
    if {$tries > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "repair: detailed routing failed: $err"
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
        error "repair: no cell for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "repair: $pin_name had no access point; [$net getName] routed again, try [expr {$tries + 1}]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "repair: written $::env(RESULTS_DIR)/6_1_fill.odb"
