# Ray engine ECO on the routed database

source flow/settings.tcl
set_thread_count $threads
# The clock ECO's database, where it moved a buffer, else the routed one
set base [setting ECO_BASE 5_2_route]
read_db $flow_dir/$base.odb
set block [ord::get_db_block]
source flow/corners.tcl
source flow/port_buffers.tcl
source flow/port_clocks.tcl

# Read the flow's extracted parasitics, then sign-off's
# The flow's extraction and sign-off's read the routed database apart (run
# route-third: -17.3 ps against -31.2 ps of setup). The stage before this one
# runs sign-off's timing on 5_2_route.odb and names its SPEF of each corner in
# ECO_SPEF_SLOW and ECO_SPEF_FAST; the repair below works on those. Both
# summaries are printed, so that the gap is on record for every run.
read_spef -corner slow $flow_dir/$base.spef
read_spef -corner fast $flow_dir/$base.spef
progress [format "Routed, flow extraction: $timing_format" {*}[timing_summary]]
foreach corner {slow fast} {
    set spef [setting ECO_SPEF_[string toupper $corner] ""]
    if {$spef eq "" || ![file exists $spef]} { error "no sign-off SPEF for the $corner corner: '$spef'" }
    read_spef -corner $corner $spef
    progress "Read $spef at the $corner corner"
}
set timing_before [timing_summary]
progress [format "Routed, sign-off extraction: $timing_format" {*}$timing_before]

# Report clock pin slew on the extracted wires
# Estimated wires read lower than extracted ones; sign-off's limit is 60 ps at TT.
source flow/clock_slew.tcl
lassign [clock_pin_slew 60.0] clock_pins clock_over clock_worst
progress [format "Clock pins over 60 ps of slew (slow, extracted): %d of %d, worst %.1f ps" \
    $clock_over $clock_pins $clock_worst]

# Read the signal nets of the router's markers
# The detailed route can end with a few spacing markers between a signal net and
# the supply (4 on M3 beside VSS in run route-third). Those nets are routed again
# below.
set marked {}
set channel [open $flow_dir/${base}_drc.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} { error "marker net [string range $source 4 end] not found" }
        if {[$net getSigType] ni {POWER GROUND}} { dict set marked [$net getName] $net }
    }
}
close $channel
progress "Signal nets in the router's markers: [dict size $marked]"

# Worst setup at the slow and hold at the fast corner, read from the paths
# After replace_cell the incremental worst-slack figure can be stale (it read
# -695.6 ps where every path and a fresh session read +26.1 ps), so the ECO
# judges its swaps by the worst path of each kind.
proc path_summary {} {
    # A search leaves the path ends of the one before it stale: read each at once
    set setup [[lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack -group_path_count 1] 0] slack]
    set hold [[lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack -group_path_count 1] 0] slack]
    set hold_slow [[lindex [find_timing_paths -path_delay min -scene slow -sort_by_slack -group_path_count 1] 0] slack]
    return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {$hold_slow * 1e12}]]
}

# Pass the database on when every margin holds
# The margins are 6 ps of hold, so that sign-off keeps the 5 ps of hold that a
# top timing the block flat needs in every corner and mode, and 22 ps of setup
# at the slow corner, where the block keeps 20 ps.
set swap_margin [setting ECO_SWAP_HOLD_MARGIN 6.0]
set setup_target [setting ECO_SETUP_TARGET 22.0]
set misses [expr {[sta::worst_slack -max -scene slow] < $setup_target
    || [sta::worst_slack -min -scene fast] < $swap_margin || [sta::worst_slack -min -scene slow] < $swap_margin}]
if {![setting ECO_REPAIR 1] || (!$misses && [dict size $marked] == 0 && [llength [unbuffered_ports]] == 0)} {
    write_db $flow_dir/5_3_eco_edit.odb
    close [open $flow_dir/5_3_eco_nets.txt w]
    progress "Wrote $flow_dir/5_3_eco_edit.odb unchanged (misses $misses, ECO_REPAIR [setting ECO_REPAIR 1])"
    exit
}

# Repair hold by Vt swaps, which keep every cell and wire in place
source flow/hold_vt_swap.tcl
# A hold swap may not take setup below 20 ps, the block's setup margin.
set swap_floor [setting ECO_SWAP_SETUP_FLOOR 20.0]
# The fast corner first, where most misses are; then the slow corner, where
# sign-off's worst hold stood at +1.5 ps after the fast corner alone (run
# route-sixth); then the fast corner again for what the slow pass changed.
set swaps {}
foreach scene {fast slow fast} {
    lappend swaps {*}[vt_swap_hold $swap_margin $swap_floor 10 $scene]
}

# Recover setup on paths that hold cells lengthen
# Two clock branches that track differently across corners leave some paths
# short at FF and long at SS, and hold repair pads both with one delay cell: the
# worst setup path at global route carried two HB4xp67 of 99 and 105 ps whose
# hold paths had 42 and 54 ps to spare (run route-eighth).
set setup_swaps [vt_swap_setup $setup_target $swap_margin 20]
set channel [open $flow_dir/5_3_eco_swaps.rpt w]
puts $channel "# Vt swaps of the ECO stage (flow/hold_vt_swap.tcl): instance, old master, new master, endpoint"
puts $channel "# hold margin $swap_margin ps, setup floor $swap_floor ps, [llength $swaps] swaps for hold"
foreach swap $swaps { puts $channel [join $swap "  "] }
puts $channel "# setup target $setup_target ps, hold floor $swap_margin ps, [llength $setup_swaps] swaps for setup"
foreach swap $setup_swaps { puts $channel [join $swap "  "] }
close $channel
lappend swaps {*}$setup_swaps
lassign [path_summary] swap_setup swap_hold swap_hold_slow
progress [format "Swapped the Vt of %d cells: worst setup path %.1f ps (slow), worst hold path %.1f ps (fast), %.1f ps (slow)" \
    [llength $swaps] $swap_setup $swap_hold $swap_hold_slow]
if {$swap_setup >= 0 && $swap_hold >= $swap_margin && $swap_hold_slow >= $swap_margin
        && [dict size $marked] == 0 && [llength [unbuffered_ports]] == 0} {
    write_db $flow_dir/5_3_eco_edit.odb
    close [open $flow_dir/5_3_eco_nets.txt w]
    progress "Wrote $flow_dir/5_3_eco_edit.odb: Vt swaps only, no cell moved and no wire changed"
    exit
}

# Note each cell's master and place
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set states_before [cell_states]

# Remove the plain fillers
# remove_fillers would take the decap too, which stays where the grid needs it.
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

# Check the ports' buffers
# The global route stage buffers every port. A buffer added here would sit outside
# the incremental route below, since repair inside one stopped on port nets whose
# new buffers sit on the pins (GRT-0703), so a missing one stops the stage.
set left [unbuffered_ports]
progress "Ports without a buffer: [llength $left]"
if {[llength $left]} { error "ports without a buffer: [lmap bterm $left {$bterm getName}]" }

# Repair setup and hold inside one incremental global route
# The route opens before the first edit, so that every net the repair creates or
# reconnects is marked for it. Run route-second opened it after the edits and set
# each changed cell down again to mark its nets: 265 of the 560 changed nets, the
# ones the hold buffers made, were then left without a global route.
# The nets that the edits make carry no parasitics until the next extraction, so
# both repairs keep a margin.
# The port registers keep the clock buffers that the global-route stage gave them.
# Hanging them again here stopped the stage in run route-third, because the
# procedure numbers its buffers from port_clock_1, which that stage had used.
# The repair's own reading of a path that it buffered is not exact to a few
# picoseconds: a hold buffer splits a routed net whose extracted parasitics were
# read before the split. In run leaf-move the repair read 6.0 ps of hold at FF
# when it was done, a fresh session on the same edited database and parasitics
# read +1.1 ps on the worst buffered endpoint, and sign-off read +2.5 ps there
# once the ECO's nets were routed. The buffer repair therefore works to 10 ps,
# so that the routed block keeps the 5 ps of hold that a top timing it flat
# needs. The Vt swaps above change no net and keep their 6 ps.
set repair_hold_margin [setting ECO_REPAIR_HOLD_MARGIN 10.0]
global_route -start_incremental
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent 1
set_dont_use {HB*_ASAP7*}
progress [format "Repaired: $timing_format" {*}[timing_summary]]

# Legalize the changed cells alone
# Every other cell is locked, so only new and resized cells move.
set states_after [cell_states]
set changed {}
dict for {name state} $states_after {
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
        lappend changed $name
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Drop the wires of every net on a changed cell or a marker and route them globally
set nets $marked
foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $flow_dir/5_3_eco_congestion.rpt
set unguided 0
dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unguided }
}
progress "Changed [llength $changed] cells, dropped the wires of [dict size $nets] nets ([dict size $marked] for markers), $unguided left without a global route"
if {$unguided} { error "$unguided changed nets have no global route" }

# Write the changed nets for the ECO route
set channel [open $flow_dir/5_3_eco_nets.txt w]
foreach name [lsort [dict keys $nets]] { puts $channel $name }
close $channel
set channel [open $flow_dir/5_3_eco_cells.txt w]
foreach name [lsort $changed] { puts $channel $name }
close $channel

# Write the database
write_db $flow_dir/5_3_eco_edit.odb
progress "Wrote $flow_dir/5_3_eco_edit.odb with [dict size $nets] nets to route"
