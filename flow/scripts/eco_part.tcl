# ------------------------------------------------------------------
# eco_part.tcl    Functional ECO on the routed partition
# ------------------------------------------------------------------

# Registers match by name between the routed database and the new
# synthesized netlist (ECO_NETLIST, written by eco_netlist.py), but
# gates and nets do not. Each changed register's fan-in cone is
# therefore copied whole and the old one swept.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/eco_start.odb
source $::env(FLOW_DIR)/scripts/setup.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_NETLIST)

# ==================================================================
# Masters and names
# ==================================================================

proc master_kind {name} {
    if {[dict exists $::master_kinds $name]} {
        return [dict get $::master_kinds $name]
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name in the database's libraries"
    }
    set outputs {}
    set clocks {}
    set inputs {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} continue
        if {[$mterm getIoType] in {OUTPUT INOUT}} {
            lappend outputs [$mterm getName]
        } elseif {$type eq "CLOCK"} {
            lappend clocks [$mterm getName]
        } else {
            lappend inputs [$mterm getName]
        }
    }
    if {[string match BLOCK* [$master getType]]} {
        set kind macro
    } elseif {[llength $clocks]} {
        set kind register
    } else {
        set kind gate
    }
    set entry [dict create kind $kind outputs $outputs clocks $clocks inputs $inputs]
    dict set ::master_kinds $name $entry
    return $entry
}
set master_kinds [dict create]

# The database escapes the brackets that a flat name carries from an
# escaped Verilog identifier, but not a bus bit's.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [escaped $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [escaped $name]]
    }
    return $net
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ==================================================================
# New netlist
# ==================================================================

set cell_master [dict create]
set cell_pins [dict create]
set driver [dict create]
set registers {}
foreach {name master pins} $eco_cells {
    dict set cell_master $name $master
    dict set cell_pins $name $pins
    set kind [master_kind $master]
    foreach {pin net} $pins {
        if {$pin in [dict get $kind outputs]} {
            dict set driver $net [list $name $pin]
        }
    }
    if {[dict get $kind kind] eq "register"} {
        lappend registers $name
    }
}
foreach {port direction net} $eco_ports {
    if {$direction eq "input"} {
        dict set driver $net [list "" $port]
    }
}

proc kind_of {cell} {
    return [dict get [master_kind [dict get $::cell_master $cell]] kind]
}

# Nets on a register's data side: every input but the clock
proc data_nets {cell} {
    set kind [master_kind [dict get $::cell_master $cell]]
    set nets {}
    foreach {pin net} [dict get $::cell_pins $cell] {
        if {$pin in [dict get $kind inputs]} {
            lappend nets $pin $net
        }
    }
    return $nets
}

# ==================================================================
# Changed registers
# ==================================================================

# A register that synthesis numbered goes by its twin in the start
# netlist (eco_twins), since the number changes from run to run.
proc find_register {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL" && [dict exists $::eco_twins $name]} {
        set inst [find_inst [dict get $::eco_twins $name]]
    }
    return $inst
}

set new_registers [dict create]
foreach name $registers {
    if {[find_register $name] eq "NULL"} {
        dict set new_registers $name 1
    }
}

# A net with a public name is new when the database has none of the
# names it goes by in the hierarchy, nor has the start netlist: the
# flow's buffering renames some nets of the database.
set start_names [dict create]
foreach name $eco_start_names {
    dict set start_names $name 1
}
proc net_is_new {net} {
    if {![dict exists $::eco_aliases $net]} {
        return 0
    }
    foreach alias [dict get $::eco_aliases $net] {
        if {[dict exists $::start_names $alias] || [find_net $alias] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Whether the combinational cone behind a net reaches a new register
# or a new net; the answer for each net is kept.
proc reaches_new {net} {
    if {[dict exists $::reach $net]} {
        return [dict get $::reach $net]
    }
    dict set ::reach $net 0
    set result [net_is_new $net]
    if {$result} {
        lappend ::new_nets $net
    }
    if {!$result && [dict exists $::driver $net]} {
        set cell [lindex [dict get $::driver $net] 0]
        if {$cell eq ""} {
        } elseif {[kind_of $cell] eq "register"} {
            set result [dict exists $::new_registers $cell]
        } elseif {[kind_of $cell] eq "gate"} {
            foreach {pin input} [data_nets $cell] {
                if {[reaches_new $input]} {
                    set result 1
                    break
                }
            }
        }
    }
    dict set ::reach $net $result
    return $result
}
set reach [dict create]
set new_nets {}
interp recursionlimit {} 20000

set changed {}
foreach name $registers {
    if {[dict exists $new_registers $name]} {
        lappend changed $name
        continue
    }
    foreach {pin net} [data_nets $name] {
        if {[reaches_new $net]} {
            lappend changed $name
            break
        }
    }
}

set database_registers 0
foreach inst [$block getInsts] {
    if {[dict get [master_kind [[$inst getMaster] getName]] kind] eq "register"} {
        incr database_registers
    }
}
puts "eco: [llength $registers] registers in the new netlist, $database_registers in the database"
puts "eco: [dict size $new_registers] new registers, [llength $changed] changed in all"
puts "eco: new nets reached: [lsort -unique $new_nets]"
foreach name $changed {
    puts "eco: changed [expr {[dict exists $new_registers $name] ? {new} : {existing}}] register $name"
}
if {![llength $changed]} {
    error "eco: the new netlist changes no register of the database"
}

# ==================================================================
# Cones
# ==================================================================

# Gates of the cones in depth-first post order, so that every gate
# comes after the gates that drive it; the cones' leaves are register
# outputs and ports.
proc visit {net} {
    if {[dict exists $::visited $net]} return
    dict set ::visited $net 1
    if {![dict exists $::driver $net]} {
        error "eco: net $net in a cone has no driver"
    }
    lassign [dict get $::driver $net] cell pin
    if {$cell eq "" || [kind_of $cell] ne "gate"} {
        dict set ::leaves $net [list $cell $pin]
        return
    }
    foreach {input_pin input} [data_nets $cell] {
        visit $input
    }
    lappend ::cone $cell
}
set visited [dict create]
set leaves [dict create]
set cone {}
foreach name $changed {
    foreach {pin net} [data_nets $name] {
        visit $net
    }
}
set masters [dict create]
foreach cell $cone {
    dict incr masters [dict get $cell_master $cell]
}
puts "eco: [llength $cone] cone gates ($masters), [dict size $leaves] cone inputs"

# ==================================================================
# Spares
# ==================================================================

# A spare gate serves a cone gate of the same function in any drive or
# threshold flavour, since the pins are named alike.
proc function_of {master} {
    if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $master -> base]} {
        return $base
    }
    return $master
}

# An unused spare drives nothing and has every data input on a tie
# cell's net.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set kind [master_kind [[[$iterm getInst] getMaster] getName]]
            return [expr {[dict get $kind kind] eq "gate" && ![llength [dict get $kind inputs]]}]
        }
    }
    return 0
}

set spare_gates [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind [master_kind $master]
    if {[dict get $kind kind] eq "macro" || ![llength [dict get $kind outputs]] || ![llength [dict get $kind inputs]]} continue
    set unused 1
    foreach pin [dict get $kind outputs] {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            set unused 0
            break
        }
    }
    if {!$unused} continue
    foreach pin [dict get $kind inputs] {
        if {![tie_net [[$inst findITerm $pin] getNet]]} {
            set unused 0
            break
        }
    }
    if {!$unused} continue
    if {[dict get $kind kind] eq "register"} {
        lappend spare_flops $inst
    } else {
        dict lappend spare_gates [function_of $master] $inst
    }
}
puts "eco: unused spares: [llength $spare_flops] flops,\
    [join [lmap {master insts} $spare_gates {format "%s %d" $master [llength $insts]}] {, }]"

# Takes the unused spare nearest to a point from a list.
proc nearest {list_name point} {
    upvar $list_name candidates
    set best -1
    set best_distance 0
    set index 0
    foreach inst $candidates {
        set gap [distance [centre $inst] $point]
        if {$best < 0 || $gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    set inst [lindex $candidates $best]
    set candidates [lreplace $candidates $best $best]
    return $inst
}

# ==================================================================
# Edits
# ==================================================================

# Fill cells leave before the edits, and the global router follows
# every change from here on. remove_fillers is not used, because it
# takes the decap cells (also CORE SPACER) with the fill, and the
# router would then see other surroundings than at the first route.
set fill_masters $::env(FILL_CELLS)
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "eco: $fill_count fill cells removed"
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set created {}
set renamed {}
set used_spares {}

proc new_net {} {
    while {[$::block findNet "eco_net_$::net_count"] ne "NULL"} {
        incr ::net_count
    }
    set net [odb::dbNet_create $::block "eco_net_$::net_count"]
    incr ::net_count
    return $net
}
set net_count 0

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# Changed registers: existing ones keep their cells, new ones take
# spare flops, nearest to the changed registers first.
set anchor {0 0}
set count 0
foreach name $changed {
    if {![dict exists $new_registers $name]} {
        set anchor [lmap a $anchor b [centre [find_register $name]] {expr {$a + $b}}]
        incr count
    }
}
if {$count} {
    set anchor [lmap value $anchor {expr {$value / $count}}]
}

set register_inst [dict create]
foreach name $changed {
    if {![dict exists $new_registers $name]} {
        dict set register_inst $name [find_register $name]
        continue
    }
    if {[llength $spare_flops]} {
        set inst [nearest spare_flops $anchor]
        set spare_name [$inst getName]
        lappend used_spares $spare_name
        if {[$inst rename [escaped $name]]} {
            lappend renamed [list $spare_name $name]
        } else {
            lappend renamed [list $spare_name "kept, for $name"]
        }
        set netlist_pins [lmap {pin net} [dict get $cell_pins $name] {set pin}]
        foreach pin $netlist_pins {
            if {[$inst findITerm $pin] eq "NULL"} {
                error "eco: spare $spare_name has no pin $pin for $name"
            }
        }
    } else {
        # No spare flop left: a new one goes on the clock net of a
        # changed register that was there before, as the scan twin of
        # the synthesized flop.
        set references [dict values $register_inst]
        if {![llength $references]} {
            error "eco: no spare flop for $name and no clock net to put a new one on"
        }
        set master_name [dict get $cell_master $name]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
            set master_name SDFHx${drive}_ASAP7_75t_$vt
        }
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [escaped $name]]
        set reference [lindex $references 0]
        set clock_pin [lindex [dict get [master_kind [[$reference getMaster] getName]] clocks] 0]
        foreach clock [dict get [master_kind [$master getName]] clocks] {
            attach $inst $clock [[$reference findITerm $clock_pin] getNet]
        }
        $inst setLocation {*}$anchor
        $inst setPlacementStatus PLACED
        lappend created [$inst getName]
    }
    dict set register_inst $name $inst
}

# Database nets of the cones' inputs: the register's output net, or
# the port's net.
set net_map [dict create]
dict for {net source} $leaves {
    lassign $source cell pin
    if {$cell eq ""} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: port $pin has no net in the database"
        }
        dict set net_map $net [$bterm getNet]
        continue
    }
    if {[kind_of $cell] ni {register macro}} {
        error "eco: cone input $net comes from $cell, which holds no state"
    }
    if {[dict exists $register_inst $cell]} {
        set inst [dict get $register_inst $cell]
    } else {
        set inst [find_register $cell]
    }
    if {$inst eq "NULL"} {
        error "eco: register $cell has no cell in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        attach $inst $pin [new_net]
    }
    dict set net_map $net [$iterm getNet]
}

# Loads of each cone net inside the patch: gates and registers
set loads [dict create]
foreach cell [concat $cone $changed] {
    foreach {pin net} [data_nets $cell] {
        dict lappend loads $net [list $cell $pin]
    }
}

# Cone gates from the registers backwards, so that each gate's loads
# already stand where it goes: a spare of its master nearest to them,
# else a new cell at their centroid.
proc new_cell {master point} {
    while {[$::block findInst "eco_cell_$::cell_count"] ne "NULL"} {
        incr ::cell_count
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_cell_$::cell_count"]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend ::created [$inst getName]
    return $inst
}
set cell_count 0

# A spare farther than this from a gate's loads would cost more wire
# than a new cell beside them.
set spare_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_SPARE_REACH_UM)] ? $::env(ECO_SPARE_REACH_UM) : 20}]]

set gate_inst [dict create]
foreach cell [lreverse $cone] {
    set master [dict get $cell_master $cell]
    set output_pins [dict get [master_kind $master] outputs]
    set points {}
    foreach {pin net} [dict get $cell_pins $cell] {
        if {$pin ni $output_pins || ![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            set load_cell [lindex $load 0]
            if {[dict exists $gate_inst $load_cell]} {
                lappend points [centre [dict get $gate_inst $load_cell]]
            } else {
                lappend points [centre [dict get $register_inst $load_cell]]
            }
        }
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set function [function_of $master]
    set inst ""
    if {[dict exists $spare_gates $function] && [llength [dict get $spare_gates $function]]} {
        set candidates [dict get $spare_gates $function]
        set spare [nearest candidates $point]
        if {[distance [centre $spare] $point] <= $spare_reach} {
            set inst $spare
            dict set spare_gates $function $candidates
            $inst setDoNotTouch 0
            lappend used_spares [$inst getName]
        }
    }
    if {$inst eq ""} {
        set inst [new_cell $master $point]
    }
    dict set gate_inst $cell $inst
}

# Connections: each net that a cone gate drives is new in the
# database.
foreach cell $cone {
    set inst [dict get $gate_inst $cell]
    set output_pins [dict get [master_kind [dict get $cell_master $cell]] outputs]
    foreach {pin net} [dict get $cell_pins $cell] {
        if {$pin in $output_pins && ![dict exists $net_map $net]} {
            dict set net_map $net [new_net]
        }
    }
}
foreach cell $cone {
    set inst [dict get $gate_inst $cell]
    foreach {pin net} [dict get $cell_pins $cell] {
        if {![dict exists $net_map $net]} {
            if {$pin in [dict get [master_kind [dict get $cell_master $cell]] outputs]} continue
            error "eco: input $pin of $cell ($net) has no net in the database"
        }
        attach $inst $pin [dict get $net_map $net]
    }
}

set old_nets {}
foreach name $changed {
    set inst [dict get $register_inst $name]
    foreach {pin net} [data_nets $name] {
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} {
            lappend old_nets [$old getName]
        }
        attach $inst $pin [dict get $net_map $net]
    }
}

# ==================================================================
# Scan
# ==================================================================

# A spare flop stands with SE and SI on the tie net, so a spare that
# becomes a register would be off every chain and never leave
# capture. Each new register joins a chain just ahead of the nearest
# chained flop of the start database: it takes that flop's scan input
# and scan enable, and its QN becomes that flop's scan input. The
# chain grows by one flop and one inversion.
proc chained {inst} {
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {[dict get [master_kind [[$inst getMaster] getName]] kind] eq "register" && [chained $inst]} {
        lappend chain_flops $inst
    }
}
set scan_joined {}
foreach name $changed {
    if {![dict exists $new_registers $name]} continue
    set inst [dict get $register_inst $name]
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
        error "eco: new register $name ([[$inst getMaster] getName]) has no scan pins"
    }
    if {![llength $chain_flops]} {
        error "eco: no chained flop for $name to join"
    }
    set candidates $chain_flops
    set next [nearest candidates [centre $inst]]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net]
        attach $inst QN $output
    }
    attach $inst SI [[$next findITerm SI] getNet]
    attach $inst SE [[$next findITerm SE] getNet]
    attach $next SI $output
    lappend scan_joined "$name ahead of [$next getName]"
}
foreach line $scan_joined {
    puts "eco: scan: $line"
}

# ==================================================================
# Sweep
# ==================================================================

# Gates of the old cones that drive nothing any more stay where they
# are, unless ECO_SWEEP is 1: the frozen placement of the partition's
# ECO sign-off counts a removed cell as moved, and its exceptions
# would then have to name one synthesis run's gate numbers. With
# ECO_SWEEP = 1 they go, back to the registers and ports, and a net
# left without pins goes with them. Their inputs stay on nets that
# the signed-off database already loaded them with.

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept {}
set pending [expr {[info exists ::env(ECO_SWEEP)] && $::env(ECO_SWEEP) eq "1" ? $old_nets : {}}]
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [has_loads $net]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [master_kind [[$inst getMaster] getName]]
        if {[dict get $kind kind] ne "gate" || [$inst isDoNotTouch] || ![llength [dict get $kind inputs]]} continue
        set dead 1
        foreach pin [dict get $kind outputs] {
            set output [[$inst findITerm $pin] getNet]
            if {$output ne "NULL" && [has_loads $output]} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach pin [dict get $kind inputs] {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL"} {
                dict set touched [$input getName] 1
                lappend pending [$input getName]
            }
        }
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# ==================================================================
# Drive
# ==================================================================

# The patch's nets run between the old registers and the spare flops,
# much farther than synthesis sized their drivers for. On placement
# estimates, a net over 60% of its slew or capacitance limit at any
# corner is mended as the post-route repair does: a new driver is
# sized up within its family, and a driver that was there before (a
# register, or a spare flop) hands the patch's loads to a new buffer
# beside it, so that its own nets stay as they were. At 80%, routed
# slews at SS came out up to 5% over the limit on four pins (a spare
# flop's output across 90 um of the patch, run eco-2).
set load_share 0.6
set isolation_buffer BUFx2_ASAP7_75t_R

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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Worst ratio of slew or capacitance to its limit on a net, over the
# corners, from the checker's own report
proc load_ratio {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return 0
    }
    set sta_net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set worst 0
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -scenes $corner -verbose -net $sta_net
        set text [sta::redirect_string_end]
        foreach {match limit value} [regexp -all -inline {max (?:slew|capacitance)\s+([0-9.]+)\s+(?:slew|capacitance)\s+([0-9.]+)} $text] {
            if {$limit > 0 && $value / $limit > $worst} {
                set worst [expr {$value / $limit}]
            }
        }
    }
    return $worst
}

proc patch_nets {} {
    set nets [dict create]
    foreach name [concat $::created [dict keys $::register_cells]] {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [tie_net $net]} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

set register_cells [dict create]
dict for {name inst} $register_inst {
    if {[dict exists $new_registers $name]} {
        dict set register_cells [$inst getName] 1
    }
}
set new_cells [dict create]
set isolated [dict create]
set sized {}
for {set round 0} {$round < 10} {incr round} {
    foreach name $created {
        dict set new_cells $name 1
    }
    estimate_parasitics -placement
    set acted 0
    foreach net [patch_nets] {
        if {[dict exists $isolated [$net getName]] || [load_ratio $net] <= $load_share} continue
        set driver [driver_of $net]
        set inst [$driver getInst]
        if {[dict exists $new_cells [$inst getName]]} {
            set from [[$inst getMaster] getName]
            set family [family_of $from]
            set next [lindex $family [expr {[lsearch -exact $family $from] + 1}]]
            if {$next eq ""} continue
            $inst swapMaster [$db findMaster $next]
            lappend sized "[$inst getName] $from -> $next"
        } else {
            dict set isolated [$net getName] 1
            set buffer [new_cell $isolation_buffer [centre $inst]]
            set output [new_net]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && ([dict exists $new_cells [$load getName]] || [dict exists $register_cells [$load getName]])} {
                    attach $load [[$iterm getMTerm] getName] $output
                }
            }
            attach $buffer A $net
            attach $buffer Y $output
            lappend sized "[$buffer getName] $isolation_buffer takes the patch's loads of [$net getName]"
        }
        set acted 1
    }
    if {!$acted} break
}
foreach line $sized {
    puts "eco: $line"
}
foreach net [patch_nets] {
    set ratio [load_ratio $net]
    if {$ratio > 1} {
        puts [format "eco: %s stays at %.0f%% of its limit on the estimates" [$net getName] [expr {100 * $ratio}]]
    }
}

puts "eco: [llength $used_spares] spares used: [lsort $used_spares]"
foreach entry $renamed {
    puts "eco: spare flop [lindex $entry 0] renamed [lindex $entry 1]"
}
puts "eco: [llength $created] new cells: [lsort $created]"
puts "eco: [llength $swept] gates swept:"
foreach entry [lsort -index 0 $swept] {
    puts "eco:     [lindex $entry 0] [lindex $entry 1]"
}

# ==================================================================
# Legalize and route
# ==================================================================

# Only the new cells may move: every other cell is locked around
# detailed placement and gets its own status back after it.
global_connect
set statuses [dict create]
set new_cells [dict create]
foreach name $created {
    dict set new_cells $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} continue
    dict set statuses $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set places [dict create]
foreach name $created {
    dict set places $name [[$block findInst $name] getLocation]
}

detailed_placement

dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
    }
}
check_placement -verbose
foreach name $created {
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y
    lassign [$inst getLocation] new_x new_y
    puts [format "eco: %s placed at %.3f %.3f um, moved %.2f um by legalization" $name \
        [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] \
        [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# A trial can stop here, to judge the patch's cells and places without
# a detailed route.
if {[info exists ::env(ECO_STOP_AFTER_PLACE)] && $::env(ECO_STOP_AFTER_PLACE) eq "1"} {
    puts "eco: stopped after placement"
    exit
}

# Wires of other nets on the lower layers that pass over a new cell
# or a used spare can leave its pins without access, and the router
# then ends with shorts it cannot clear (42 markers in the first full
# run). Those nets lose their wires as well, clock nets aside, so that
# the signed-off tree keeps its wiring.
set clear_layers {M1 M2 M3}
set margin [ord::microns_to_dbu 0.1]
set bucket [ord::microns_to_dbu 5.0]
set boxes {}
set grid [dict create]
set patch_insts [lmap name $created {$block findInst $name}]
dict for {cell inst} $gate_inst {
    lappend patch_insts $inst
}
dict for {name inst} $register_inst {
    if {[dict exists $new_registers $name]} {
        lappend patch_insts $inst
    }
}
foreach inst [lsort -unique $patch_insts] {
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $corners x1 y1 x2 y2
    for {set gx [expr {$x1 / $bucket}]} {$gx <= $x2 / $bucket} {incr gx} {
        for {set gy [expr {$y1 / $bucket}]} {$gy <= $y2 / $bucket} {incr gy} {
            dict lappend grid "$gx,$gy" [llength $boxes]
        }
    }
    lappend boxes $corners
}

proc over_patch {x1 y1 x2 y2} {
    if {$x1 > $x2} {
        lassign [list $x2 $x1] x1 x2
    }
    if {$y1 > $y2} {
        lassign [list $y2 $y1] y1 y2
    }
    for {set gx [expr {$x1 / $::bucket}]} {$gx <= $x2 / $::bucket} {incr gx} {
        for {set gy [expr {$y1 / $::bucket}]} {$gy <= $y2 / $::bucket} {incr gy} {
            if {![dict exists $::grid "$gx,$gy"]} continue
            foreach index [dict get $::grid "$gx,$gy"] {
                lassign [lindex $::boxes $index] bx1 by1 bx2 by2
                if {$x1 <= $bx2 && $x2 >= $bx1 && $y1 <= $by2 && $y2 >= $by1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set decoder [odb::dbWireDecoder]
set cleared 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $touched [$net getName]]} continue
    $decoder begin $wire
    set layer ""
    set last {}
    set hit 0
    while {!$hit} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$layer in $clear_layers} {
                if {$last eq {}} {
                    set last $point
                }
                set hit [over_patch {*}$last {*}$point]
            }
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    if {$hit} {
        dict set touched [$net getName] 1
        incr cleared
    }
}
puts "eco: $cleared nets pass over the new cells and spares and are routed again"

# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $rerouted nets routed again"

global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Detailed routing takes the flow's own arguments. As in the
# post-route repair, it can stop with DRT-1231 (a pin with no access
# point) on a net that was not touched; that net loses its wires too
# and the router starts again, at most three times.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

set tries 0
while {[catch {tee -variable route_log [list detailed_route {*}$route_args]} err]} {
    incr tries
    if {$tries > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "eco: detailed routing failed: $err"
    }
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ==================================================================
# Results
# ==================================================================

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Final database, netlist, DEF and parasitics as the flow's final
# report writes them
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap

# ==================================================================
# Timing
# ==================================================================

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set endpoints {}
foreach name $changed {
    set inst [dict get $register_inst $name]
    foreach {pin net} [data_nets $name] {
        lappend endpoints [get_pins "[$inst getName]/$pin"]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $::env(CORNERS) {
    puts "eco: changed registers at the $corner corner"
    report_checks -path_delay min_max -scenes $corner -to $endpoints \
        -group_path_count [llength $endpoints] -format end
}
