# ------------------------------------------------------------------
# pins.tcl    Partition pin order on its north and south edges
# ------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Seven M5 tracks between neighbours leave the top room to reach
# every pin from the band.
set track 0.048
set pitch [expr {7 * $track}]

proc bus {name msb} {
    set bits {}
    for {set bit 0} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_row {names y x_start pitch} {
    set x $x_start
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# ==================================================================
# North edge
# ==================================================================

# West to east: test and configuration, the corner turn around the
# clock, the power sums and flags, then the dump stream above the
# banks on the east side.
set north [concat \
    [bus scan_in 3] test_mode scan_en \
    [bus cfg_threshold 31] \
    [bus ct_out 31] ctl_frame_start ctl_dump \
    clk rst_n \
    [bus ct_in 31] \
    [bus sk_sum 63] sk_sum_valid \
    [bus sk_flag 3] sk_flag_valid \
    dump_req dump_valid [bus dump_data 63] \
    [bus scan_out 3]]

set north_span [expr {([llength $north] - 1) * $pitch}]
set north_start [expr {round(($die_width - $north_span) / 2 / $track) * $track}]
place_row $north $die_height $north_start $pitch

# ==================================================================
# South edge
# ==================================================================

# The ADC lane enters at the south, centred on the logic west of
# the bank column, and climbs to the filter bank at the north.
set south [bus adc_data 15]
set south_pitch [expr {2 * $pitch}]
set logic_centre [expr {($die_width - 18.0) / 2}]
set south_start [expr {round(($logic_centre - 7.5 * $south_pitch) / $track) * $track}]
place_row $south 0.0 $south_start $south_pitch
