# Ray engine timing ECO on the routed database

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/corners.tcl

# Read the extracted parasitics
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
set timing_before [timing_summary]
progress [format "Routed: $timing_format" {*}$timing_before]

# Note each cell's master and place
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Repair the last misses
# Only cells that repair adds or changes move, so every other cell is locked
# while the new ones are legalized.
set misses [expr {[sta::worst_slack -max -scene slow] < 0 || [sta::worst_slack -min -scene fast] < 0}]
if {$misses} {
    set states_before [cell_states]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -repair_tns 100
    unset_dont_use {HB*_ASAP7*}
    repair_timing -hold -hold_margin 3 -max_buffer_percent 1
    set_dont_use {HB*_ASAP7*}
    set states_after [cell_states]
    set changed {}
    dict for {name state} $states_after {
        if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
            lappend changed $name
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    # Drop the wires of every net on a changed cell
    set nets {}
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
    global_route -end_incremental
    progress "Changed [llength $changed] cells, dropped the wires of [dict size $nets] nets"

    # Route the changed nets and fill again
    detailed_route \
        -output_drc $flow_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
    global_connect
    check_placement -verbose
} else {
    progress "No misses at the routed database"
}

# Write the database
write_db $flow_dir/5_3_eco.odb
progress "Wrote $flow_dir/5_3_eco.odb"
