# ------------------------------------------------------------------
# cts.tcl    Macro clocks on the tree, port budgets, repair
# ------------------------------------------------------------------

set block [ord::get_db_block]

# ==================================================================
# Macro clock pins
# ==================================================================

# Leaf nets of the tree grown from one net: nets that reach a sink
# other than a tree buffer. Dummy loads drive nothing and are skipped.
proc clock_tree_leaves {root {skip {}}} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set leaf 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
        if {$leaf && [lsearch -exact $skip [$net getName]] < 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each detached pin joins the leaf whose driver stands nearest to it,
# so the macro is clocked with the registers around it.
# Nets made here for a macro's own buffer are no leaves of the tree:
# run tile-3 hung the second and third register files' buffers on
# the first one's net, each a buffer later than the registers.
set own_buffer_nets {}
if {[info exists ::detached_clock_pins]} {
    foreach detached $::detached_clock_pins {
        lassign $detached inst_name mterm_name net_name
        set iterm [[$block findInst $inst_name] findITerm $mterm_name]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        set best_distance 0
        foreach leaf [clock_tree_leaves [$block findNet $net_name] $own_buffer_nets] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "cts: no leaf of $net_name for $inst_name/$mterm_name"
        }
        # A register file's clock pin loads 25 fF. Hung on a leaf far
        # off, it slowed that leaf's edges past the clock slew limit
        # (run tile-1), so a far pin gets a buffer of its own beside it.
        # That buffer is driven from the leaf buffer's input, so the pin
        # is clocked at the leaf's depth with the registers that launch
        # into it: driven from the leaf net, u_dump_ram2's wclk came one
        # buffer (86 ps at FF) after its write data's launch and missed
        # hold by 4.0 ps (run tile-5).
        if {[ord::dbu_to_microns $best_distance] > 10} {
            set leaf_driver [[$best getFirstOutput] getInst]
            set feed $best
            if {[regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
                set feed [[$leaf_driver findITerm A] getNet]
            }
            set base [regsub -all {[^A-Za-z0-9_]} "${inst_name}_${mterm_name}" _]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] "${base}_clock_buffer"]
            set net [odb::dbNet_create $block "${base}_clock"]
            $net setSigType CLOCK
            lappend own_buffer_nets [$net getName]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
            $buffer setPlacementStatus PLACED
            puts [format "cts: %s/%s on its own buffer from %s, beside leaf %s, driver %.1f um away" \
                $inst_name $mterm_name [$feed getName] [$best getName] [ord::dbu_to_microns $best_distance]]
        } else {
            $iterm connect $best
            puts [format "cts: %s/%s on %s, driver %.1f um away" $inst_name $mterm_name \
                [$best getName] [ord::dbu_to_microns $best_distance]]
        }
    }
}

# ==================================================================
# Far sinks of a leaf
# ==================================================================

# The tree builder's clusters can join a few registers to a leaf
# buffer far from them: in run tile-4 five corner-turn station flops
# sat 64 to 69 um from their leaf buffer, with 16 others within
# 27 um, and their clock edges reached 72 ps at TT against the 60 ps
# limit, from the wire alone. Flip-flops (not clock gates, blocks or
# macros) beyond CTS_LEAF_REACH um of their leaf buffer move to a
# buffer of the same kind beside them, driven from the leaf buffer's
# own input net, so they stay at the leaf's depth in the tree.
if {[info exists ::env(CTS_LEAF_REACH)] && $::env(CTS_LEAF_REACH) ne ""} {
    set reach [ord::microns_to_dbu $::env(CTS_LEAF_REACH)]
    set leaf_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
            lappend leaf_nets $net
        }
    }
    foreach net $leaf_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        if {![regexp {^BUF} [$master getName]]} continue
        lassign [$driver getAvgXY] found dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        # Far registers on different sides of the leaf would put one
        # buffer at their middle, far from each of them, so they are
        # grouped first: each group takes the remaining registers
        # within CTS_LEAF_REACH of its first one.
        set groups {}
        while {[llength $far]} {
            set seed [lindex $far 0]
            lassign [$seed getAvgXY] found sx sy
            set group {}
            set rest {}
            foreach iterm $far {
                lassign [$iterm getAvgXY] found x y
                if {abs($x - $sx) + abs($y - $sy) <= $reach} {
                    lappend group $iterm
                } else {
                    lappend rest $iterm
                }
            }
            lappend groups $group
            set far $rest
        }
        # The buffer's name differs from its net's: a parasitics file
        # names both in one map, and readers take NAME:N for a pin of an
        # instance NAME when there is one (run tile-5).
        set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set index 0
        foreach group $groups {
            set suffix [expr {$index ? "_$index" : ""}]
            incr index
            set buffer [odb::dbInst_create $block $master "${base}_far_buffer$suffix"]
            set far_net [odb::dbNet_create $block "${base}_far$suffix"]
            $far_net setSigType CLOCK
            [$buffer findITerm A] connect [[$driver_inst findITerm A] getNet]
            [$buffer findITerm Y] connect $far_net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                $iterm disconnect
                $iterm connect $far_net
            }
            set n [llength $group]
            $buffer setLocation [expr {int($sum_x / $n)}] [expr {int($sum_y / $n)}]
            $buffer setPlacementStatus PLACED
            puts [format "cts: %d registers of %s beyond %s um on their own %s" $n [$net getName] \
                $::env(CTS_LEAF_REACH) [$master getName]]
        }
    }
}

global_connect

# ==================================================================
# Port budgets and repair
# ==================================================================

# Port delays count from the registers' mean clock arrival, which
# exists only once the tree is built. The constraints are read again
# for that before the flow's own timing repair, after the parasitics
# of the nets changed above are estimated, since at_mean_arrival ranks
# the registers by arrival as the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Hold repair may take the platform's delay cells (HOLD_DELAY_CELLS),
# which the platform's list of unused cells bars along with the
# weak xp cells. At the fast corner HB4xp67 gives about 37 ps in
# 0.10 um2 against BUFx2's 15 ps in 0.07 um2, and BUFx2 hold
# buffers had taken 3.6% of the partition's core (run part-7).
# They are freed for this repair only; later stages read the list
# again.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -min
