# Register columns

set column_dbu [$block getDbUnitsPerMicron]
set column_report_file $flow_dir/register_columns.rpt
set column_sites_file $flow_dir/register_columns.sites
set column_failures {}

proc to_dbu {microns} { return [expr {round($microns * $::column_dbu)}] }
proc to_microns {dbu} { return [expr {$dbu / double($::column_dbu)}] }

# Find the macros and the core
proc macro_box {pattern} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "register columns: no macro matches $pattern"
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo_dbu [to_dbu $macro_halo]
set channel_dbu [to_dbu $pin_channel]
set cluster_box [macro_box *u_cs*]
set ray_0_box [macro_box *u_ray0*]
set ray_1_box [macro_box *u_ray1*]
set pattern_tx_box [macro_box *u_pat_tx*]
set pattern_rx_box [macro_box *u_pat_rx*]
set tap_even_a_box [macro_box *u_tap_even_a*]
set tap_even_b_box [macro_box *u_tap_even_b*]
set tap_odd_b_box [macro_box *u_tap_odd_b*]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Index the rows by height
# Rows are already cut at the macro keep-outs, so a site inside a row segment
# is clear of every macro.
set row_segments {}
set site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]

# Record the cells already placed
# Tap cells are the only placed standard cells at this point, but anything
# fixed before this script is kept clear as well.
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height_dbu} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

proc site_free {y x1 x2} {
    if {![dict exists $::occupied $y]} { return 1 }
    foreach span [dict get $::occupied $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

proc segment_at {y x1 x2} {
    if {![dict exists $::row_segments $y]} { return "" }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment low high orient
        if {$x1 >= $low && $x2 <= $high} { return $segment }
    }
    return ""
}

# Place one register on the nearest free site of a row
# The search steps out one site at a time on both sides, up to 20 sites
# (1.08 um), so a tap cell in the way shifts only that register.
set placed_sites {}
proc place_register {inst x y} {
    set width [[$inst getMaster] getWidth]
    set origin_x [lindex $::core_box 0]
    set x [expr {$origin_x + round(double($x - $origin_x) / $::site_width) * $::site_width}]
    set reason "no row at y [format %.3f [to_microns $y]]"
    for {set step 0} {$step <= 40} {incr step} {
        set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $::site_width}]
        set left [expr {$x + $offset}]
        set segment [segment_at $y $left [expr {$left + $width}]]
        if {$segment eq ""} {
            if {$step == 0} { set reason "off row or in a macro keep-out" }
            continue
        }
        if {![site_free $y $left [expr {$left + $width}]]} {
            set reason "sites taken by tap cells or other registers"
            continue
        }
        $inst setOrient [lindex $segment 2]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend ::occupied $y [list $left [expr {$left + $width}]]
        lappend ::placed_sites [list [$inst getName] $left $y [lindex $segment 2]]
        return 1
    }
    lappend ::column_failures [list [$inst getName] \
        [format "%s near (%.3f, %.3f)" $reason [to_microns $x] [to_microns $y]]]
    return 0
}

# Split a register name into its local path, bit and word
# Odb keeps the escaped brackets of the netlist (stage_x\[5\]$_DFF_P_).
proc register_fields {name prefix} {
    set local [string range $name [string length $prefix] end]
    regsub {\$.*$} $local {} local
    set local [string map {\\[ [ \\] ]} $local]
    return $local
}

# Assign a pipeline register to a stage
# Returns {stage order signal bit}, or nothing for a register that stays with
# the placer (valid chains). The order puts data first, interleaved by bit, then
# the angle, then values carried along.
proc carried_order {signal} {
    if {[string match *side $signal]} { return 2 }
    if {[regexp {(^|_)(initial|link|power)$} $signal]} { return 1 }
    return 0
}

# Match a register to a stage
# A bare stage name takes the registers named after it (sum, sum_side).
proc name_matches {pattern base} {
    if {[string first * $pattern] >= 0} { return [string match $pattern $base] }
    return [expr {$base eq $pattern || [string match ${pattern}_* $base]}]
}

proc cordic_slot {local iterations tail} {
    set bit ""
    if {[regexp {(^|\.)valid(\[|$)} $local]} { return "" }
    if {[regexp {^g_iteration\[(\d+)\]\.stage_(\w+)(?:\[(\d+)\])?$} $local -> index signal bit]} {
        set stage [expr {$index + 1}]
    } elseif {[regexp {^entry_(\w+)(?:\[(\d+)\])?$} $local -> signal bit]} {
        set stage 0
    } elseif {[regexp {^angle\[(\d+)\]$} $local -> flat]} {
        # Yosys names a few angle bits by the flattened angle array, whose
        # element 0 holds the top 16 bits.
        set signal angle
        set stage [expr {$iterations - $flat / 16}]
        set bit [expr {$flat % 16}]
    } else {
        if {![regexp {^(\w+)(?:\[(\d+)\])?$} $local -> base bit]} { return "" }
        set signal ""
        set offset 1
        foreach patterns $tail {
            foreach pattern $patterns {
                if {[name_matches $pattern $base]} {
                    set signal $base
                    set stage [expr {$iterations + $offset}]
                    break
                }
            }
            if {$signal ne ""} { break }
            incr offset
        }
        if {$signal eq ""} { return "" }
    }
    if {$bit eq ""} { set bit 0 }
    set order [expr {$signal eq "angle" ? 1 : 2 * ([carried_order $signal] > 0)}]
    return [list $stage $order $signal $bit]
}

proc unit_slot {local stages} {
    if {[regexp {(^|_)valid(\[|$)} $local]} { return "" }
    set bank 0
    regexp {^g_bank\[(\d+)\]\.(.*)$} $local -> bank local
    if {![regexp {^(\w+)(?:\[(\d+)\])?(?:\[(\d+)\])?$} $local -> base word bit]} { return "" }
    if {$bit eq ""} { set bit [expr {$word eq "" ? 0 : $word}] ; set word 0 }
    set stage 0
    foreach patterns $stages {
        foreach pattern $patterns {
            if {[name_matches $pattern $base]} {
                return [list $stage [carried_order $base] $base [expr {$word * 64 + $bit}] $bank]
            }
        }
        incr stage
    }
    return ""
}

# Collect the flops of each unit
# Clock gates are sequential cells too, and stay with the placer.
proc collect {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string first $prefix [$inst getName]] == 0 && [$master isSequential]
            && [$master findMTerm GCLK] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc iteration_count {registers prefix} {
    set count 0
    foreach inst $registers {
        if {[regexp {^g_iteration\[(\d+)\]} [register_fields [$inst getName] $prefix] -> index]} {
            set count [expr {max($count, $index + 1)}]
        }
    }
    return $count
}

# Sort the registers of one stage into column order
# Data registers interleave by bit (x and y of a bit in adjacent rows), and
# each carried signal follows in bit order. Bank 0 goes below bank 1.
proc column_order {slots} {
    set keyed {}
    foreach {inst slot} $slots {
        lassign $slot stage order signal bit bank
        if {$bank eq ""} { set bank 0 }
        if {$order == 0} {
            set key [format "%d %d %06d %s" $bank $order $bit $signal]
        } else {
            set key [format "%d %d %s %06d" $bank $order $signal $bit]
        }
        lappend keyed [list $key $inst]
    }
    set column {}
    foreach item [lsort -index 0 $keyed] { lappend column [lindex $item 1] }
    return $column
}

# Group registers into stage columns
# Returns {stage_count columns left_out}, where columns is a list of
# instance lists in stage order.
proc build_stages {prefix kind definition} {
    set registers [collect $prefix]
    if {[llength $registers] == 0} {
        error "register columns: no registers match $prefix"
    }
    set by_stage {}
    set left_out 0
    if {$kind eq "cordic"} {
        set iterations [iteration_count $registers $prefix]
        set stage_count [expr {$iterations + 1 + [llength $definition]}]
    } else {
        set stage_count [llength $definition]
    }
    foreach inst $registers {
        set local [register_fields [$inst getName] $prefix]
        if {$kind eq "cordic"} {
            set slot [cordic_slot $local $iterations $definition]
        } else {
            set slot [unit_slot $local $definition]
        }
        if {$slot eq ""} { incr left_out ; continue }
        dict lappend by_stage [lindex $slot 0] $inst $slot
    }
    set columns {}
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        if {[dict exists $by_stage $stage]} {
            lappend columns [column_order [dict get $by_stage $stage]]
        } elseif {$kind eq "cordic"} {
            lappend columns {}
        }
    }
    if {[llength [concat {*}$columns]] == 0} {
        error "register columns: no pipeline registers found under $prefix"
    }
    return [list $stage_count $columns $left_out]
}

# Lay out one column from its south row
# A stage taller than its rows continues in a second column just east.
proc layout_column {column x first_row row_count} {
    set placed 0
    set row $first_row
    set column_width 0
    foreach inst $column {
        set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}]
    }
    foreach inst $column {
        if {$row >= $first_row + $row_count} {
            set row $first_row
            set x [expr {$x + $column_width}]
        }
        incr placed [place_register $inst $x [lindex $::row_ys $row]]
        incr row
    }
    return $placed
}

proc row_index {y} {
    set index 0
    foreach row_y $::row_ys {
        if {$row_y >= $y} { return $index }
        incr index
    }
    return $index
}

proc tallest {columns} {
    set rows 0
    foreach column $columns { set rows [expr {max($rows, [llength $column])}] }
    return $rows
}

# Record a group's extent for the report
set group_lines {}
proc record_group {label columns placed pitch} {
    set x1 {} ; set y1 {} ; set x2 {} ; set y2 {}
    foreach inst [concat {*}$columns] {
        if {![$inst isFixed]} { continue }
        set box [$inst getBBox]
        lappend x1 [$box xMin] ; lappend y1 [$box yMin]
        lappend x2 [$box xMax] ; lappend y2 [$box yMax]
    }
    if {$x1 eq ""} {
        lappend ::group_lines [format "%-28s %6d %6d %s" $label $placed [llength $columns] "nothing placed"]
        return
    }
    lappend ::group_lines [format "%-28s %6d %6d %7.2f %8.3f %8.3f %8.3f %8.3f" $label $placed \
        [llength $columns] [to_microns $pitch] \
        [to_microns [tcl::mathfunc::min {*}$x1]] [to_microns [tcl::mathfunc::max {*}$x2]] \
        [to_microns [tcl::mathfunc::min {*}$y1]] [to_microns [tcl::mathfunc::max {*}$y2]]]
}

# Collect the vectoring passes
set passes {
    u_leg_tx.u_horizontal. "TX pass 1"
    u_leg_tx.u_vertical.   "TX pass 2"
    u_leg_rx.u_vertical.   "RX pass 2"
    u_leg_rx.u_horizontal. "RX pass 1"
}
set pass_stages {}
set left_out_lines {}
set band_need 0
foreach {prefix label} $passes {
    lassign [build_stages $prefix cordic {}] count columns left_out
    dict set pass_stages $prefix $columns
    lappend left_out_lines [list $prefix $left_out]
    set band_need [expr {$band_need + [tallest $columns]}]
}

# Size the bands by their tallest stage
# Bands share the core height in proportion to the rows their tallest stage
# needs, so that every stage fits one column.
set band_left [expr {max([lindex $cluster_box 2], [lindex $ray_0_box 2], [lindex $ray_1_box 2]) \
    + $channel_dbu}]
set band_right [expr {[lindex $pattern_tx_box 0] - $halo_dbu}]
set core_rows [llength $row_ys]
set band_top_row $core_rows
foreach {prefix label} $passes {
    set columns [dict get $pass_stages $prefix]
    set band_rows [expr {int(floor($core_rows * [tallest $columns] / double($band_need)))}]
    set band_bottom_row [expr {$band_top_row - $band_rows}]
    set spare [expr {$band_rows - [tallest $columns]}]
    set first_row [expr {$band_bottom_row + $spare / 2}]

    set column_width [[[lindex [concat {*}$columns] 0] getMaster] getWidth]
    set pitch [expr {($band_right - $band_left - $column_width) / ([llength $columns] - 1)}]
    set pitch [expr {($pitch / $site_width) * $site_width}]
    puts [format "Placing %s (%s): %d stages at %.2f um pitch, rows %d to %d" $label \
        [string trimright $prefix .] [llength $columns] [to_microns $pitch] $first_row \
        [expr {$band_top_row - 1}]]
    set placed 0
    set stage 0
    foreach column $columns {
        set x [expr {$band_left + $stage * $pitch}]
        incr placed [layout_column $column $x $first_row [expr {$band_top_row - $first_row}]]
        incr stage
    }
    record_group "$label ([string trimright $prefix .])" $columns $placed $pitch
    set band_top_row $band_bottom_row
}

# Collect the east pipelines
# Stage tables hold the register names of both netlist versions. A stage
# with no registers is dropped. The product registers of u_range that the
# older netlist keeps in an assemble stage are named alike in both, so they
# are placed with the product column.
set range_definition {sum scale range {product phase_* delay_low_* delay_high_*} row assemble
    partial delay output}
set gain_definition {{product ii_* iq_* qi_* qq_*} combined
    {power *_partial i_high_* i_low_* q_high_* q_low_*} {sum *_scaled} output}
set rotation_tail {{product_* *_partial} {sum_* *_scaled} {output_*}}
set accumulate_definition {{add_* forward_*} write_* previous_*}

lassign [build_stages u_range. unit $range_definition] count range_columns left_out
lappend left_out_lines [list u_range. $left_out]
lassign [build_stages u_gain. unit $gain_definition] count gain_columns left_out
lappend left_out_lines [list u_gain. $left_out]
lassign [build_stages u_rotation. cordic $rotation_tail] count rotation_columns left_out
lappend left_out_lines [list u_rotation. $left_out]
lassign [build_stages u_tap_accum. unit $accumulate_definition] count accumulate_columns left_out
lappend left_out_lines [list u_tap_accum. $left_out]

# Lay out a run of columns along a lane
# Columns go west to east, or east to west with a negative direction, evenly
# spread over the lane and bottom-aligned at its first row.
proc layout_lane {label columns left right first_row last_row direction} {
    set width 0
    foreach inst [concat {*}$columns] { set width [expr {max($width, [[$inst getMaster] getWidth])}] }
    set count [llength $columns]
    set pitch [expr {$count > 1 ? ($right - $left - $width) / ($count - 1) : 0}]
    set pitch [expr {($pitch / $::site_width) * $::site_width}]
    set rows [expr {$last_row - $first_row + 1}]
    puts [format "Placing %s: %d stages at %.2f um pitch, rows %d to %d" $label $count \
        [to_microns $pitch] $first_row $last_row]
    set placed 0
    set stage 0
    foreach column $columns {
        if {$direction > 0} {
            set x [expr {$left + $stage * $pitch}]
        } else {
            set x [expr {$right - $width - $stage * $pitch}]
        }
        incr placed [layout_column $column $x $first_row $rows]
        incr stage
    }
    record_group $label $columns $placed $pitch
}

# Place range and gain in the north lane
# The lane starts a pin channel east of u_pat_tx, whose pins face east, and
# runs above u_pat_rx to the keep-out of the north tap banks.
set north_left [expr {[lindex $pattern_tx_box 2] + $channel_dbu}]
set east_right [expr {[lindex $tap_even_a_box 0] - $halo_dbu}]
set north_first [row_index [expr {[lindex $pattern_rx_box 3] + $halo_dbu}]]
set north_last [expr {$core_rows - 1}]
set north_columns [concat $range_columns $gain_columns]
set north_pitch [expr {($east_right - $north_left) / [llength $north_columns]}]
set range_right [expr {$north_left + [llength $range_columns] * $north_pitch}]
layout_lane "Range (u_range)" $range_columns $north_left $range_right $north_first $north_last 1
layout_lane "Gain (u_gain)" $gain_columns $range_right $east_right $north_first $north_last 1

# Place the rotation in the two south lanes
# The first half runs east to west from below the gain columns, the second
# half back to the east, so consecutive stages stay one pitch apart.
set south_left [expr {[lindex $pattern_rx_box 2] + $halo_dbu}]
set south_first [row_index [lindex $core_box 1]]
set south_last [expr {$north_first - 1}]
set south_middle [expr {($south_first + $south_last + 1) / 2}]
set half [expr {([llength $rotation_columns] + 1) / 2}]
layout_lane "Rotation (u_rotation) 1" [lrange $rotation_columns 0 [expr {$half - 1}]] \
    $south_left $east_right $south_middle $south_last -1
layout_lane "Rotation (u_rotation) 2" [lrange $rotation_columns $half end] \
    $south_left $east_right $south_first [expr {$south_middle - 1}] 1

# Place the accumulate between the tap bank pairs
# The columns are centred on the gap, close to the pins of both sets.
set gap_left [lindex $tap_even_b_box 0]
set gap_right [lindex $tap_odd_b_box 2]
set gap_first [row_index [expr {[lindex $tap_even_b_box 3] + $halo_dbu}]]
set gap_last [expr {[row_index [expr {[lindex $tap_even_a_box 1] - $halo_dbu}]] - 1}]
set gap_middle [expr {($gap_first + $gap_last) / 2}]
set accumulate_rows [tallest $accumulate_columns]
set accumulate_width [expr {[llength $accumulate_columns] * [to_dbu 4.4]}]
layout_lane "Tap accumulate (u_tap_accum)" $accumulate_columns \
    $gap_left [expr {$gap_left + $accumulate_width}] \
    [expr {$gap_middle - $accumulate_rows / 2}] $gap_last 1

# Check every placed register against the core and the macros
set misplaced {}
foreach site $placed_sites {
    set inst [$block findInst [lindex $site 0]]
    set box [$inst getBBox]
    lassign $core_box cx1 cy1 cx2 cy2
    if {[$box xMin] < $cx1 || [$box yMin] < $cy1 || [$box xMax] > $cx2 || [$box yMax] > $cy2} {
        lappend misplaced [list [$inst getName] "outside the core"]
        continue
    }
    foreach macro $macro_boxes {
        lassign $macro name mx1 my1 mx2 my2
        if {[$box xMin] < $mx2 + $halo_dbu && [$box xMax] > $mx1 - $halo_dbu
            && [$box yMin] < $my2 + $halo_dbu && [$box yMax] > $my1 - $halo_dbu} {
            lappend misplaced [list [$inst getName] "on $name or its keep-out"]
        }
    }
}

# Write the sites
set sites [open $column_sites_file w]
foreach site $placed_sites { puts $sites $site }
close $sites

# Write the report
set report [open $column_report_file w]
foreach channel [list stdout $report] {
    puts $channel "Register columns, [llength $placed_sites] registers fixed"
    puts $channel ""
    puts $channel [format "%-28s %6s %6s %7s %8s %8s %8s %8s" Group Placed Stages Pitch \
        "x min" "x max" "y min" "y max"]
    foreach line $group_lines { puts $channel $line }
    puts $channel ""
    puts $channel "Registers left to the placer (valid chains and names that match no stage)"
    foreach item $left_out_lines { puts $channel [format "  %-28s %6d" {*}$item] }
    puts $channel ""
    puts $channel "Registers not placed: [llength $column_failures]"
    foreach failure $column_failures { puts $channel "  [lindex $failure 0]: [lindex $failure 1]" }
    puts $channel "Registers outside the core or on a macro: [llength $misplaced]"
    foreach item $misplaced { puts $channel "  [lindex $item 0]: [lindex $item 1]" }
}
close $report
puts "Wrote $column_report_file and $column_sites_file"
