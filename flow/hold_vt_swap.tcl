# Ray engine hold repair by threshold-voltage swap on the routed database
#
# The last hold misses after detailed routing are a few picoseconds deep (run
# route-fifth: -4.9 ps on 53 endpoints at FF). Buffering them moves cells and
# needs a detailed route of its own, which swept the whole die for 54 minutes
# and then stopped on DRT-1231. A cell of the next slower Vt flavour (SLVT to
# LVT, LVT to RVT) has the same LEF outline and pins as the one it replaces:
# the two views differ only in the Vt implant layers. The swap therefore changes
# no placement and no wire, and the routed database stays routed.
#
# For each endpoint under the margin, the cells of its worst hold path are
# tried from the endpoint back to the launching register, and the first one that
# can swap is swapped, provided the setup slack on each of its pins stays at or
# above the floor. Rounds repeat until no endpoint is under the margin or no
# swap is left. Timing is read again from the extraction at the end, since the
# incremental worst-slack figure after replace_cell read -695.6 ps where the
# paths and a fresh session read +26.1 ps (experiment vt-swap of run
# route-sixth).

# The next slower flavour of a master, or "" where there is none
proc vt_slower_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} { return "" }
    set next ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
    if {[[ord::get_db] findMaster $next] eq "NULL"} { return "" }
    return $next
}

# The cells of a path from the launching register up to the endpoint's cell,
# endpoint side first; the clock network and the capturing cell are left out
proc vt_path_cells {path_end} {
    set names [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set i_end [lsearch -exact $names [get_full_name [$path_end pin]]]
    set i_launch -1
    for {set i 0} {$i < [llength $names]} {incr i} {
        set name [lindex $names $i]
        if {[string first / $name] < 0 || ![regexp {/QN?$} $name]} continue
        if {[get_property [get_pins $name] direction] eq "output"} { set i_launch $i }
    }
    if {$i_end < 0 || $i_launch < 0} { return {} }
    if {$i_launch < $i_end} {
        set slice [lreverse [lrange $names $i_launch [expr {$i_end - 1}]]]
    } else {
        set slice [lrange $names [expr {$i_end + 1}] $i_launch]
    }
    set cells {}
    foreach name $slice {
        set inst [file dirname $name]
        if {$inst ni $cells} { lappend cells $inst }
    }
    return $cells
}

# The worst setup slack on any pin of a cell (ps), 1e9 where none is timed
proc vt_cell_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swap cells on hold paths at one corner's scene; returns a list of
# {instance from to endpoint}
proc vt_swap_hold {hold_margin setup_floor max_rounds scene} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # Path ends go stale once a cell is replaced: note names first
        set work {}
        foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 5000 \
                              -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend work [list [get_full_name [$path_end pin]] [vt_path_cells $path_end]]
        }
        set round_swaps 0
        foreach item $work {
            lassign $item endpoint cells
            set slack [get_property [get_pins $endpoint] slack_min]
            if {$slack ne "" && $slack >= $hold_margin} continue
            foreach inst $cells {
                set master [get_property [get_cells $inst] ref_name]
                set target [vt_slower_master $master]
                if {$target eq ""} continue
                replace_cell $inst $target
                if {[vt_cell_setup_slack $inst] < $setup_floor} {
                    replace_cell $inst $master
                    continue
                }
                lappend swaps [list $inst $master $target $endpoint]
                incr round_swaps
                break
            }
        }
        progress "Vt swap round $round ($scene): [llength $work] endpoints under $hold_margin ps, $round_swaps swaps"
        if {[llength $work] == 0 || $round_swaps == 0} break
    }
    return $swaps
}

# The next faster flavour of a master, or "" where there is none
proc vt_faster_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} { return "" }
    set next ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
    if {[[ord::get_db] findMaster $next] eq "NULL"} { return "" }
    return $next
}

# The worst hold slack on any pin of a cell (ps), 1e9 where none is timed
proc vt_cell_hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Recover setup by swapping cells to a faster flavour
# Hold repair pads a register's output for its shortest load, and the pad then
# sits on that register's longest path too. Where the short path has hold to
# spare, the pad's delay cell takes the next faster flavour, provided the hold
# slack on each of its pins stays at or above the floor. Where a path has no
# such pad, or its pads cannot swap, the logic cells of the path are tried: the
# one whose swap gains the endpoint most takes the next faster flavour, with
# the same hold floor. Tree D clocks u_geometry.link_4[0] 90 ps after the
# u_geometry.out_rx_x registers that it feeds, and the HB cells alone left
# those five endpoints at +6.1 to +21.3 ps of setup (run route-tenth).
# Registers are left out: their Q to SI paths are timed in the shift mode only,
# which this session does not load. Returns a list of {instance from to
# endpoint}.
proc vt_swap_setup {setup_margin hold_floor max_rounds} {
    set swaps {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set work {}
        foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max $setup_margin] {
            lappend work [list [get_full_name [$path_end pin]] [vt_path_cells $path_end]]
        }
        set round_swaps 0
        foreach item $work {
            lassign $item endpoint cells
            set slack [get_property [get_pins $endpoint] slack_max]
            if {$slack ne "" && $slack >= $setup_margin} continue
            set swapped 0
            foreach inst $cells {
                set master [get_property [get_cells $inst] ref_name]
                if {![string match HB* $master]} continue
                set target [vt_faster_master $master]
                if {$target eq ""} continue
                replace_cell $inst $target
                if {[vt_cell_hold_slack $inst] < $hold_floor} {
                    replace_cell $inst $master
                    continue
                }
                lappend swaps [list $inst $master $target $endpoint]
                incr round_swaps
                set swapped 1
                break
            }
            if {$swapped} continue
            # The logic cell whose swap gains the endpoint most
            set best ""
            set best_slack $slack
            foreach inst $cells {
                set master [get_property [get_cells $inst] ref_name]
                if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
                if {[string match HB* $master]} continue
                set target [vt_faster_master $master]
                if {$target eq ""} continue
                replace_cell $inst $target
                set trial [get_property [get_pins $endpoint] slack_max]
                set hold [vt_cell_hold_slack $inst]
                replace_cell $inst $master
                if {$trial eq "" || $hold < $hold_floor} continue
                if {$trial > $best_slack + 0.1} {
                    set best [list $inst $master $target]
                    set best_slack $trial
                }
            }
            if {$best eq ""} continue
            lassign $best inst master target
            replace_cell $inst $target
            lappend swaps [list $inst $master $target $endpoint]
            incr round_swaps
        }
        progress "Setup swap round $round: [llength $work] endpoints under $setup_margin ps, $round_swaps swaps"
        if {[llength $work] == 0 || $round_swaps == 0} break
    }
    return $swaps
}
