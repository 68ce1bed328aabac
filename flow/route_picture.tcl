# Routed picture data

source flow/settings.tcl
set_thread_count $threads
set database [setting PICTURE_DB $flow_dir/6_final.odb]
set spef [setting PICTURE_SPEF $flow_dir/6_final.spef]
set data_file [setting PICTURE_DATA $flow_dir/route_picture.txt]
read_db $database
set block [ord::get_db_block]
source flow/corners.tcl
progress "Read $database"

# Write the die
set data [open $data_file w]
set die [$block getDieArea]
puts $data "dbu [$block getDbUnitsPerMicron]"
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Find the unit of each cell
# Synthesis names most gates by number (_104512_), so only registers and a few
# gates carry their unit. A numbered gate is given the unit of the nearest
# named cell, counted in nets crossed, and the picture draws it lighter. Nets
# of more than 32 pins (resets, enables) and cells added by the flow are not
# crossed, and a numbered gate on a net named after a unit starts with that unit.
proc unit_of {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} { return $unit }
    return ""
}
array set inst_nets {}
array set net_insts {}
array set net_units {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} { continue }
    set net_id [$net getId]
    set members {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set id [$inst getId]
        lappend members $id
        lappend inst_nets($id) $net_id
    }
    set net_insts($net_id) $members
    set net_unit [unit_of [$net getName]]
    if {$net_unit ne ""} { set net_units($net_id) $net_unit }
}

array set numbered {}
array set inferred {}
set frontier {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set id [$inst getId]
    set unit [unit_of $name]
    if {$unit ne ""} {
        set inferred($id) $unit
        lappend frontier $id
    } elseif {[regexp {^_\d+_$} $name]} {
        set numbered($id) 1
    }
}
foreach net_id [array names net_units] {
    foreach id $net_insts($net_id) {
        if {[info exists numbered($id)] && ![info exists inferred($id)]} {
            set inferred($id) $net_units($net_id)
            lappend frontier $id
        }
    }
}
while {[llength $frontier]} {
    set next {}
    foreach id $frontier {
        if {![info exists inst_nets($id)]} { continue }
        foreach net_id $inst_nets($id) {
            foreach member $net_insts($net_id) {
                if {[info exists numbered($member)] && ![info exists inferred($member)]} {
                    set inferred($member) $inferred($id)
                    lappend next $member
                }
            }
        }
    }
    set frontier $next
}
array unset inst_nets
array unset net_insts

# Write the macros and standard cells
# Fillers, decaps and tap cells are left out, so open space stays white. The
# last field is the unit found through the nets, or a dash.
set cell_count 0
set assigned_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $data "macro [$inst getName] [$master getName] $corners"
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
              && ![string match DECAP* [$master getName]]} {
        set id [$inst getId]
        set unit -
        if {[info exists numbered($id)] && [info exists inferred($id)]} {
            set unit $inferred($id)
            incr assigned_count
        }
        puts $data "cell [$inst getName] $corners $unit"
        incr cell_count
    }
}
array unset numbered
array unset inferred
progress "Wrote $cell_count cells, $assigned_count numbered gates given a unit through their nets"

# Write the M8 and M9 straps
set strap_count 0
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} { continue }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M8 M9}} { continue }
            puts $data "strap $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            incr strap_count
        }
    }
}
progress "Wrote $strap_count straps"

# Set the parasitics
# Only the slow corner is needed, and its SPEF is reduced on reading. On this
# block both corners at full detail took 4.4 GB, the reduced slow corner
# 3.3 GB, with the same worst slack. PICTURE_SPEF=none, or a missing file,
# falls back to placement estimates.
if {[file exists $spef]} {
    read_spef -reduce -corner slow $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
progress "Parasitics $parasitics"

# Trace the worst setup path
# The path's pins run back through the clock tree to the clock port, so the
# list starts at the data startpoint (a port or the launching register's
# output). Each instance is listed once, at the centre of its box, and a port
# at the centre of its pin shape.
set path_end [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 \
    -sort_by_slack] 0]
puts $data "parasitics $parasitics"
if {$path_end eq ""} {
    close $data
    progress "No constrained setup path, wrote $data_file without one"
    return
}
set path [$path_end path]
set slack [sta::format_time [$path_end slack] 1]
puts $data "slack $slack"
set start_name [get_full_name [[$path start_path] pin]]
set started 0
set previous ""
set first ""
foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {$name eq $start_name} { set started 1 }
    if {!$started} { continue }
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm $name] getBBox]
    } else {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        set box [$inst getBBox]
    }
    if {$name eq $previous} { continue }
    if {$first eq ""} { set first $name }
    set previous $name
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $data "path $name $x $y"
}
close $data
progress "Worst setup path at the slow corner, slack $slack ps, from $first to [get_full_name [$path_end pin]]"
progress "Wrote $data_file"
