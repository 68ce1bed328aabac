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
# The cells' limit is 320 ps. The tree stage checks only register clock pins, and
# a buffer that legalization left far from its loads drives one long net: in run
# release-1.3 a buffer east of the ray tables fed 13 leaf buffers in the west
# band, the farthest at 358 ps on sign-off's parasitics.
set limit [setting ECO_CLOCK_SLEW_LIMIT 300.0]
set moves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set worst 0.0
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
        if {$slew > $worst} { set worst $slew }
        lappend loads $load
    }
    if {$worst > $limit} { lappend moves [list $inst $worst $loads] }
}
if {[llength $moves] == 0} {
    progress [format "No tree buffer drives a load over %.0f ps: nothing to move" $limit]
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
foreach inst $moved {
    lassign [$inst getLocation] x y
    progress [format "Placed %s at (%.1f, %.1f) um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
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
