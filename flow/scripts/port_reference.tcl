# ------------------------------------------------------------------
# port_reference.tcl    The flow's port delays against sign-off's
#                       reference register at each corner
# ------------------------------------------------------------------

# Flow only: the tile's constraints source this file when the flow
# names it in FLOW_PORT_REFERENCE; sign-off and flat timing never do.
#
# Port delays count from a reference register's clock arrival
# (at_mean_arrival: the register nearest the mean arrival at every
# corner loaded). Sign-off loads one corner a session, so it may take
# another register at each corner than the flow, which loads the slow
# and the fast corner together; registers whose mean arrivals agree
# within a picosecond differ by up to 2 ps in their early or late
# arrival alone (run tile-9's routed database at FF: 246.7 to
# 248.9 ps early within 1 ps of the mean).
#
# port_reference returns {early late} in the session's time unit, to
# be added to a port's minimum and maximum input delays (an output
# delay takes them the other way round, negated): at each loaded
# corner, early is the earliest early arrival and late the latest late
# arrival of the registers within 1 ps of that corner's mean, less the
# flow's own register's; the least early and the greatest late over
# the corners are returned. Each port check in the flow is then at
# least as hard as sign-off's, whichever of them sign-off takes. The
# constraints must be read after the parasitics, as at_mean_arrival
# needs too. Before the clock tree both are 0.

proc port_reference {clock {window 1e-12}} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return {0 0} }
    set chosen [array names ::clock_arrival::chosen "$name,*"]
    if {[llength $chosen] != 1} {
        error "port_reference: [llength $chosen] registers chosen for $name; read this after at_mean_arrival $name"
    }
    set flow_vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
    set flow_low [::clock_arrival::edges $flow_vertex rise min]
    set flow_high [::clock_arrival::edges $flow_vertex rise max]
    set early {}
    set late {}
    dict for {corner mean} $means {
        set key [list $name $corner rise]
        set lows {}
        set highs {}
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set low [::clock_arrival::edges $vertex rise min]
            set high [::clock_arrival::edges $vertex rise max]
            if {![dict exists $low $key] || ![dict exists $high $key]} continue
            set at_low [dict get $low $key]
            set at_high [dict get $high $key]
            if {abs(($at_low + $at_high) / 2 - $mean) > $window} continue
            lappend lows $at_low
            lappend highs $at_high
        }
        if {![llength $lows]} { error "port_reference: no register of $name within the window of its mean at $corner" }
        set corner_early [expr {[tcl::mathfunc::min {*}$lows] - [dict get $flow_low $key]}]
        set corner_late [expr {[tcl::mathfunc::max {*}$highs] - [dict get $flow_high $key]}]
        puts [format "port_reference: %s at %s, %d registers within %.1f ps of the mean: early %+.1f ps, late %+.1f ps against %s" \
            $name $corner [llength $lows] [expr {$window * 1e12}] [expr {$corner_early * 1e12}] \
            [expr {$corner_late * 1e12}] [lindex [split [lindex $chosen 0] ,] 1]]
        lappend early $corner_early
        lappend late $corner_late
    }
    return [list [sta::time_sta_ui [tcl::mathfunc::min {*}$early]] \
                 [sta::time_sta_ui [tcl::mathfunc::max {*}$late]]]
}
