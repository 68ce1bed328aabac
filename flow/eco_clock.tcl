# Ray engine clock buffer moves on the routed database

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/corners.tcl

# Read sign-off's parasitics
foreach corner {slow fast} {
    set spef [setting ECO_SPEF_[string toupper $corner] ""]
    if {$spef eq "" || ![file exists $spef]} { error "no sign-off SPEF for the $corner corner: '$spef'" }
    read_spef -corner $corner $spef
    progress "Read $spef at the $corner corner"
}

# Find the tree buffers whose loads see too much slew
# Two limits bind a tree buffer's net. Its loads must stay under the cells'
# 320 ps, which the tree stage checks only at register clock pins; a buffer that
# legalization left far from its loads drives one long net. Its register clock
# pins must stay under sign-off's 60 ps at the typical corner, which the tree and
# global-route stages judge on estimated wires, up to about 11 ps under the
# routed net. A buffer over either limit is moved to the middle of its loads.
# The slow corner reads about 3% over the typical one, so 56 ps here leaves
# about 5 ps below sign-off's limit.
set limit [setting ECO_CLOCK_SLEW_LIMIT 300.0]
set leaf_limit [setting ECO_CLOCK_PIN_SLEW_LIMIT 56.0]
set moves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set worst 0.0
    set clock_worst 0.0
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
        if {$slew > $worst} { set worst $slew }
        if {[[$iterm getMTerm] getName] in {CLK clk} && $slew > $clock_worst} { set clock_worst $slew }
        lappend loads $load
    }
    if {$worst > $limit} {
        lappend moves [list $inst $worst $loads]
    } elseif {$clock_worst > $leaf_limit} {
        lappend moves [list $inst $clock_worst $loads]
    }
}
if {[llength $moves] == 0} {
    progress [format "No tree buffer drives a load over %.0f ps or a clock pin over %.0f ps: nothing to move" \
        $limit $leaf_limit]
    exit
}

# Remove the plain fillers
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# Move each buffer to the middle of its loads
# The route opens before the first edit, so that the moved buffer's nets are
# marked for it.
global_route -start_incremental
set moved {}
foreach move $moves {
    lassign $move inst worst loads
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$inst getMaster]
    set x [expr {round($x / [llength $loads] - [$master getWidth] / 2.0)}]
    set y [expr {round($y / [llength $loads] - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    lappend moved $inst
    progress [format "Moved %s from (%.1f, %.1f) toward (%.1f, %.1f) um: %d loads, worst %.1f ps" \
        [$inst getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads] $worst]
}

# Clear decap beside each buffer's new place
# With the other cells locked, decap can fill every site near the loads, and
# the legalizer then puts the buffer far from them. Decap within 3 um and one
# row of that middle is removed, as for the scan_in delay cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach_x [expr {round(3.0 * $dbu)}]
set reach_y [expr {round(0.3 * $dbu)}]
set targets {}
set removed_decap 0
foreach inst $moved {
    lassign [$inst getLocation] x y
    lappend targets [list $inst $x $y]
    foreach other [$block getInsts] {
        if {![string match DECAP* [[$other getMaster] getName]]} continue
        lassign [$other getLocation] dx dy
        if {abs($dx - $x) <= $reach_x && abs($dy - $y) <= $reach_y} {
            odb::dbInst_destroy $other
            incr removed_decap
        }
    }
}
progress "Removed $removed_decap decap cells beside the buffers' new places"

# Legalize the moved buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach target $targets {
    lassign $target inst x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $x0, $y - $y0) / $dbu}]
    progress [format "Placed %s at (%.1f, %.1f) um, %.1f um from the middle of its loads" \
        [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
    if {$distance > 5.0} { error "[$inst getName] was legalized $distance um from the middle of its loads" }
}

# Drop the wires of the moved buffers' nets and route them globally
set nets {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $flow_dir/5_2_clock_congestion.rpt
dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} { error "net $name has no global route" }
}

# Write the nets and cells for the ECO route, then the database
set channel [open $flow_dir/5_2_clock_nets.txt w]
foreach name [lsort [dict keys $nets]] { puts $channel $name }
close $channel
set channel [open $flow_dir/5_2_clock_cells.txt w]
foreach inst $moved { puts $channel [$inst getName] }
close $channel
write_db $flow_dir/5_2_clock_edit.odb
progress "Wrote $flow_dir/5_2_clock_edit.odb with [dict size $nets] nets to route"
