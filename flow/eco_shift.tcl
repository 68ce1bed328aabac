# Ray engine ECO of the scan input paths in the shift mode

source flow/settings.tcl
set_thread_count $threads
set database $flow_dir/5_3_eco_edit.odb
read_db $database
set block [ord::get_db_block]
set mode_sdc flow/shift_hold.sdc
source flow/corners.tcl
source flow/hold_vt_swap.tcl

# Read sign-off's parasitics of the routed database
# The Vt swaps of the ECO change no wire, so these still fit.
foreach corner {slow fast} {
    set spef [setting ECO_SPEF_[string toupper $corner] ""]
    if {$spef eq "" || ![file exists $spef]} { error "no sign-off SPEF for the $corner corner: '$spef'" }
    read_spef -corner $corner $spef
}
progress "Read $database and sign-off's parasitics in the shift mode"

# Worst hold of the scan_in paths, in ps
# flow/shift_hold.sdc leaves only the paths from the ports with a hold check, and
# every scan_in path passes its chain's scan_in buffer.
proc scan_in_hold {} {
    set worst 1e9
    foreach inst [get_cells scan_in_buffer_*] {
        set worst [expr {min($worst, [vt_cell_hold_slack [get_full_name $inst]])}]
    }
    return $worst
}

# Speed up the drivers of slow scan pins
# The scan order puts a chain's latest clock group first, which can lie far from
# its scan_in pin, and the shift-mode hold repair then drives that wire from a
# delay cell. Run route-eighth's sign-off read 437 ps of slew at SS on
# u_endpoints.g_link[2].staged_record[177]/SI, driven by the HB4xp67 hold12551,
# against the library's 320 ps. The next faster Vt keeps the cell's outline, and
# the limit here keeps 5 ps of that.
set limit [setting ECO_SCAN_SLEW_LIMIT 315.0]
set speedups {}
foreach round {1 2} {
    set slow {}
    foreach pin [get_pins -quiet -hierarchical */SI] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} { lappend slow [get_full_name $pin] }
    }
    if {![llength $slow]} break
    foreach name $slow {
        set net [get_nets -of_objects [get_pins $name]]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {![llength $driver]} continue
        set inst [get_full_name [get_cells -of_objects $driver]]
        set master [get_property [get_cells $inst] ref_name]
        set target [vt_faster_master $master]
        if {$target eq ""} continue
        replace_cell $inst $target
        lappend speedups [list $inst $master $target $name]
    }
    progress "Slew round $round: [llength $slow] SI pins over $limit ps, [llength $speedups] drivers swapped"
}

# Repair the scan_in hold by Vt swaps
# Each scan_in port reaches its chain's first flop through single buffers and
# delay cells. The cells nearest the flop take the next slower Vt first, one at
# a time, until the path's hold reaches the margin.
proc scan_in_cells {port} {
    set cells {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL"} break
        lappend cells [$inst getName]
        set net [$output getNet]
    }
    return [lreverse $cells]
}
# Take the scan_in paths to 10 ps of hold
# These paths start at the top level, whose own clock tree adds skew between the
# scan source and the chain's first flop, so they keep 5 ps over the block's
# hold aim of 5 ps.
set hold_margin [setting ECO_SCAN_IN_HOLD_MARGIN 10.0]
set swaps {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port]} continue
    set cells [scan_in_cells $port]
    set buffer [lsearch -inline $cells scan_in_buffer_*]
    if {$buffer eq ""} { error "no scan_in buffer on the path from $port" }
    foreach inst $cells {
        if {[vt_cell_hold_slack $buffer] >= $hold_margin} break
        set master [get_property [get_cells $inst] ref_name]
        while {[set target [vt_slower_master $master]] ne ""} {
            replace_cell $inst $target
            lappend swaps [list $inst $master $target $port]
            set master $target
            if {[vt_cell_hold_slack $buffer] >= $hold_margin} break
        }
    }
}
progress [format "Swapped %d cells for scan_in hold: worst %.1f ps" [llength $swaps] [scan_in_hold]]

# Delay the scan_in paths that the swaps leave short
# A delay cell goes beside the chain's first SI pin and drives it alone. Its two
# nets carry no parasitics until they are routed, so each path is taken to the
# margin with 2 ps to spare.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set target [expr {$hold_margin + 2.0}]
set delays {}
set short {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port]} continue
    set cells [scan_in_cells $port]
    set buffer [lsearch -inline $cells scan_in_buffer_*]
    if {[vt_cell_hold_slack $buffer] >= $hold_margin} continue
    lappend short $port
}
if {[llength $short]} {
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    global_route -start_incremental
    set dbu [$block getDbUnitsPerMicron]
    foreach port $short {
        set cells [scan_in_cells $port]
        set buffer [lsearch -inline $cells scan_in_buffer_*]
        set last [$block findInst [lindex $cells 0]]
        set loads {}
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "$port: the path's last net has [llength $loads] loads" }
        set load [lindex $loads 0]
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        lassign [[$load getInst] getLocation] x y
        set before [vt_cell_hold_slack $buffer]
        for {set stage 0} {$stage < 3 && [vt_cell_hold_slack $buffer] < $target} {incr stage} {
            # insert_buffer appends a number to the names it is given
            set created [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin_name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name eco_scan_hold_[llength $delays]_ -net_name eco_scan_hold_net_[llength $delays]_]
            set name [get_full_name $created]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "insert_buffer made no cell for $pin_name" }
            foreach master [lrange $delay_cells 1 end] {
                if {[vt_cell_hold_slack $buffer] >= $target} break
                replace_cell $name $master
            }
            lappend delays [list $name [[$inst getMaster] getName] $port $pin_name]
            set pin_name $name/A
        }
        progress [format "%s: hold %.1f ps before, %.1f ps after the delay cells (no wire parasitics)" \
            $port $before [vt_cell_hold_slack $buffer]]
    }

    # Clear decap beside each delay cell
    # The fillers are gone, but decap can fill every site near a pin, and the
    # legalizer then put a delay cell 24 um from its load (run eco-buffer).
    # Decap within 3 um and one row of each delay cell is removed.
    set new_cells [lmap delay $delays {lindex $delay 0}]
    set reach_x [expr {round(3.0 * $dbu)}]
    set reach_y [expr {round(0.3 * $dbu)}]
    set removed_decap 0
    foreach name $new_cells {
        lassign [[$block findInst $name] getLocation] x y
        foreach inst [$block getInsts] {
            if {![string match DECAP* [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] dx dy
            if {abs($dx - $x) <= $reach_x && abs($dy - $y) <= $reach_y} {
                odb::dbInst_destroy $inst
                incr removed_decap
            }
        }
    }
    progress "Removed $removed_decap decap cells beside the delay cells"

    # Legalize the delay cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Check that each delay cell landed beside its load
    foreach delay $delays {
        lassign $delay name master port pin_name
        set load [$block findInst [file dirname $pin_name]]
        lassign [[$block findInst $name] getLocation] x0 y0
        lassign [$load getLocation] x1 y1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0) / $dbu}]
        progress [format "%s (%s) sits %.1f um from %s" $name $master $distance $pin_name]
        if {$distance > 10.0} { error "$name was legalized $distance um from its load" }
    }

    # Drop the wires of their nets and route them globally
    set nets {}
    foreach name $new_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/5_3_eco_shift_congestion.rpt
    dict for {name net} $nets {
        if {[llength [$net getGuides]] == 0} { error "ECO net $name has no global route" }
    }
    set channel [open $flow_dir/5_3_eco_nets.txt a]
    foreach name [lsort [dict keys $nets]] { puts $channel $name }
    close $channel
    set channel [open $flow_dir/5_3_eco_cells.txt a]
    foreach name $new_cells { puts $channel $name }
    close $channel
    progress "Placed [llength $new_cells] delay cells on [llength $short] scan_in paths, [dict size $nets] nets to route"
}

# Report what is left
set over 0
set worst_slew 0.0
foreach pin [get_pins -quiet -hierarchical */SI] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > $limit} { incr over }
    set worst_slew [expr {max($worst_slew, $slew)}]
}
set channel [open $flow_dir/5_3_eco_shift.rpt w]
puts $channel "# Vt swaps of the shift-mode ECO (flow/eco_shift.tcl): instance, old master, new master, pin"
puts $channel "# SI slew limit $limit ps: [llength $speedups] swaps, $over pins over it after, worst [format %.1f $worst_slew] ps"
foreach swap $speedups { puts $channel [join $swap "  "] }
puts $channel "# scan_in hold margin $hold_margin ps: [llength $swaps] swaps, worst [format %.1f [scan_in_hold]] ps after"
foreach swap $swaps { puts $channel [join $swap "  "] }
puts $channel "# delay cells on scan_in paths still under $hold_margin ps: [llength $delays] (instance, master, port, pin)"
foreach delay $delays { puts $channel [join $delay "  "] }
close $channel
progress [format "SI pins over $limit ps after the swaps: %d, worst %.1f ps" $over $worst_slew]
if {$over} { error "$over SI pins keep over $limit ps of slew, which a Vt swap cannot mend" }

# Write the database
write_db $database
progress "Wrote $database"
