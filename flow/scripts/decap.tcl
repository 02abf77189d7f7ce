# ------------------------------------------------------------------
# decap.tcl    Decoupling cells ahead of detailed routing
# ------------------------------------------------------------------

# Decap goes in before detailed routing, because cells added after it
# can break spacing to the wires. Fill cells take the rest after it.
set block [ord::get_db_block]

# Detailed routing runs on ROUTE_THREADS threads (flow/common.mk), the
# stages before it on the flow's four. The router's result depends on
# its thread count only through this one pinned figure.
if {[info exists ::env(ROUTE_THREADS)]} {
    set_thread_count $::env(ROUTE_THREADS)
}

# ==================================================================
# Free row area
# ==================================================================

set row_width 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_width [expr {$row_width + [$row getSiteCount] * [ord::dbu_to_microns [$site getWidth]]}]
}
set used_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set used_width [expr {$used_width + [ord::dbu_to_microns [$master getWidth]]}]
}
set free_width [expr {$row_width - $used_width}]

# ==================================================================
# Insertion
# ==================================================================

# Each cell's capacitance is given as its width in um, so the target
# is the length of row to fill: DECAP_SHARE of the free rows, placed
# where the static drop is worst.
set cells {}
foreach name $::env(DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend cells $name [ord::dbu_to_microns [$master getWidth]]
}
set target [expr {$::env(DECAP_SHARE) * $free_width}]

set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTAGE)
analyze_power_grid -net VDD
insert_decap -target_cap $target -cells $cells -net VDD
global_connect
check_placement

set decaps 0
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decaps
    }
}
puts [format "decap: %d cells for %.0f of %.0f um of free row" $decaps $target $free_width]
