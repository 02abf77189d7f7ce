# ------------------------------------------------------------------
# place.tcl    Tile scan chains through the partitions
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

set block [ord::get_db_block]

# ==================================================================
# Clock domains
# ==================================================================

set clock_of {}
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set port [scan_clock_port $inst]
    dict set clock_of $inst $port
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch -- $port {
        clk     { lappend clk_flops $inst }
        hclk    { lappend hclk_flops $inst }
        default { error "scan: [$inst getName] is clocked by no port" }
    }
}
puts "scan flops: [llength $clk_flops] on clk, [llength $hclk_flops] on hclk"

# ==================================================================
# Chains 0 to 15: a partition chain, then top flops on clk
# ==================================================================

# The RTL joins scan_in[i] and scan_out[i] to one chain of one
# partition. The top's clk flops follow it in column order, west to
# east, so each chain takes the share above its own partition.
set segments {}
for {set chain 0} {$chain < 16} {incr chain} {
    foreach pin [scan_buffered_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]] {
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] ne "xcor_part"} continue
        regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> part_chain
        set part_out [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
        set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
        lappend segments [list $x $part_chain $chain $part_out]
    }
}
if {[llength $segments] != 16} {
    error "scan: [llength $segments] of 16 chains reach a partition"
}

set clk_units [scan_column_order [scan_units $clk_flops $clock_of] 5.4]
set shares [scan_split $clk_units 16]
set share 0
foreach segment [lsort -real -index 0 [lsort -integer -index 1 $segments]] {
    lassign $segment x part_chain chain part_out
    set flops [concat {*}[lindex $shares $share]]
    scan_stitch_chain $block $part_out [scan_output_sink $block "scan_out\[$chain\]"] $flops
    puts "scan chain $chain: partition chain $part_chain and [llength $flops] top flops"
    incr share
}

# ==================================================================
# Chain 16: every hclk flop
# ==================================================================

set hclk_units [scan_column_order [scan_units $hclk_flops $clock_of] 5.4]
set flops [concat {*}$hclk_units]
scan_stitch_chain $block [scan_input_net $block "scan_in\[16\]"] [scan_output_sink $block "scan_out\[16\]"] $flops
puts "scan chain 16: [llength $flops] hclk flops"

# ==================================================================
# Frame start: a driver for each partition
# ==================================================================

# The RTL gives each partition its own ctl_frame_start register, and
# synthesis merges the four into one flop. Driven by that flop over
# the whole tile, the pins of u_part2 and u_part3 saw slow edges, and
# their share inside the partition read 369.5 and 382.4 ps against
# the 364 ps budget in flat timing (run flat-2). The partition's own
# runs assume a BUFx4 at the pin, so each pin gets one beside it.
# The buffer is made in the database, since the resizer's
# insert_buffer stops here on the placer's parasitics (EST-0104); the
# legalizer takes it from the pin to the nearest free site. A buffer
# marked dont_touch stopped repair_design on the trunk (RSZ-3006).
set frame_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set iterm [[$block findInst $part] findITerm ctl_frame_start]
    set trunk [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $frame_master ${part}_ctl_frame_start_driver]
    set net [odb::dbNet_create $block ${part}_ctl_frame_start]
    [$buffer findITerm A] connect $trunk
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    # The short net to the pin is kept, so that no later repair takes
    # the buffer out; the trunk before it stays free for repair.
    $net setDoNotTouch 1
    puts [format "frame start: %s from %s at %.1f %.1f" [$buffer getName] [$trunk getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ==================================================================
# Far partition inputs: a driver beside each pin
# ==================================================================

# Every other partition input whose driver lies more than
# FAR_INPUT_REACH um from its pin gets a BUFx4 of its own beside the
# pin, made as the frame-start drivers above are. In run tile-9 the
# inputs cfg_threshold and sk_flag_valid of u_part3 were driven over
# about 195 um of wire from u_int_timing and u_sk_decision; their edges
# at the pins were slow, and their share inside the partition read
# 366.3 and 380.7 ps against the 364 ps budget in flat timing (run
# flat-11). The partition's own runs assume a BUFx4 at each input.
# Clock pins, supplies, tie cells and nets that already end on such a
# driver (dont_touch) are left as they are.
set far_reach [expr {[info exists ::env(FAR_INPUT_REACH)] ? $::env(FAR_INPUT_REACH) : 50}]
set far_count 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $part]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
        set trunk [$iterm getNet]
        if {$trunk eq "NULL" || [$trunk getSigType] ne "SIGNAL" || [$trunk isDoNotTouch]} continue
        set driver [$trunk getFirstOutput]
        if {$driver ne "NULL"} {
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
            lassign [$driver getAvgXY] found dx dy
        } else {
            set bterms [$trunk getBTerms]
            if {![llength $bterms]} continue
            set box [[lindex $bterms 0] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lassign [$iterm getAvgXY] found x y
        set reach [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$reach <= $far_reach} continue
        set pin_name [$mterm getName]
        set label [string map {[ _ ] _} "${part}_${pin_name}"]
        set buffer [odb::dbInst_create $block $frame_master ${label}_driver]
        set net [odb::dbNet_create $block $label]
        [$buffer findITerm A] connect $trunk
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr far_count
    }
}
puts "far inputs: $far_count partition pins over $far_reach um from their driver get a BUFx4 beside them"

# ==================================================================
# Supplies
# ==================================================================

# The timing-driven placer's buffers join the supply nets here, so
# the placed database is whole.
global_connect
