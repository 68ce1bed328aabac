# Ray engine floorplan check

source flow/settings.tcl
set database [setting CHECK_DB $flow_dir/4_place.odb]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set failures 0
proc check {item passed detail} {
    global failures
    if {$passed} {
        puts [format "  pass  %-34s %s" $item $detail]
    } else {
        puts [format "  FAIL  %-34s %s" $item $detail]
        incr failures
    }
}

# Sort the instances
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set repair_area 0.0
set tap_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set scan_enable [$block findNet scan_en]
set enable_nets {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name in $macro_masters} {
        dict set macros [$inst getName] $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    } else {
        # Cells added by repair_design carry the resizer's name prefixes.
        if {[regexp {^(place|wire|split|max_cap|max_length|load_slew|rebuffer|input|output|hold)\d+$} [$inst getName]]} {
            set repair_area [expr {$repair_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        lappend cells $inst
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[string match SDFH* $name]} {
            incr scan_flops
            dict incr enable_nets [[$inst findITerm SE] getNet]
        }
    }
}

# Check the outline and utilization
puts "Outline"
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
check "core aspect 1.5:1" [expr {abs($aspect - $core_aspect) <= 0.03}] \
    [format "%.3f x %.3f um, %.3f" $width $height $aspect]
set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set detail [format "%.2f%% (cells %.0f, taps %.0f, macros %.0f um2)" \
    $utilization $cell_area $tap_area $macro_area]
if {$core_width eq "" || $core_height eq ""} {
    check "utilization 56% +-1" [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] $detail
} else {
    puts "        core size fixed by settings, utilization $detail"
    check "core size from settings" \
        [expr {abs($width - $core_width) < 0.01 && abs($height - $core_height) < 0.01}] \
        "$core_width x $core_height um"
}
puts [format "        with repair buffers (%.0f um2): %.2f%%" $repair_area \
    [expr {100.0 * ($cell_area + $repair_area + $tap_area + $macro_area) / $core_area}]]

# Check the macros
# Each macro is listed with the side that carries its pins and the core edges it
# must be flush with.
puts "Macros"
set plan {
    u_cs.u_macro         {east north}
    u_ray0.u_macro       {west south}
    u_ray1.u_macro       {east south}
    u_pat_tx.u_macro     {east north}
    u_pat_rx.u_macro     {west south}
    u_tap_even_a.u_macro {west north}
    u_tap_odd_a.u_macro  {west north east}
    u_tap_even_b.u_macro {west south}
    u_tap_odd_b.u_macro  {west south east}
}
check "nine macros" [expr {[dict size $macros] == 9}] "[dict size $macros] found"
set blockages [$block getBlockages]
set halo [$block micronsToDbu $macro_halo]
dict for {name edges} $plan {
    if {![dict exists $macros $name]} {
        check "$name present" 0 "missing"
        continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set where [format "(%.3f, %.3f) %s" [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    check "$name inside core" $inside $where

    set flush 1
    foreach edge [lrange $edges 1 end] {
        switch $edge {
            north { set gap [expr {[$core yMax] - [$box yMax]}] }
            south { set gap [expr {[$box yMin] - [$core yMin]}] }
            east { set gap [expr {[$core xMax] - [$box xMax]}] }
        }
        if {$gap != 0} { set flush 0 }
    }
    check "$name flush [lrange $edges 1 end]" $flush $where

    # Find the side that carries the signal pins
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
        lappend pin_x [[$iterm getBBox] xMin]
    }
    set pin_x [lsort -integer $pin_x]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_side [expr {[lindex $pin_x end] < $middle ? "west" : "east"}]
    set wanted_side [lindex $edges 0]
    check "$name pins face $wanted_side" [expr {$pin_side eq $wanted_side}] "pins on the $pin_side edge"

    # Check the room in front of the pins
    set pin_edge [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
    set room [expr {$pin_side eq "west" ? $pin_edge - [$core xMin] : [$core xMax] - $pin_edge}]
    dict for {other other_inst} $macros {
        if {$other eq $name} { continue }
        set other_box [$other_inst getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} { continue }
        if {$pin_side eq "west" && [$other_box xMax] <= $pin_edge} {
            set room [expr {min($room, $pin_edge - [$other_box xMax])}]
        } elseif {$pin_side eq "east" && [$other_box xMin] >= $pin_edge} {
            set room [expr {min($room, [$other_box xMin] - $pin_edge)}]
        }
    }
    check "$name pin channel >= $pin_channel um" [expr {[microns $room] >= $pin_channel}] \
        [format "%.2f um" [microns $room]]

    # Check the keep-out
    set covered 0
    foreach blockage $blockages {
        set keepout [$blockage getBBox]
        if {[$keepout xMin] <= max([$box xMin] - $halo, [$core xMin])
            && [$keepout yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$keepout xMax] >= min([$box xMax] + $halo, [$core xMax])
            && [$keepout yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    check "$name keep-out $macro_halo um" $covered "placement blockage over macro and halo"
}

# Check that no cell sits in a keep-out
set intruders 0
foreach inst $cells {
    set cell_box [$inst getBBox]
    dict for {name macro} $macros {
        set box [$macro getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
            && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
check "no cell in a keep-out" [expr {$intruders == 0}] "$intruders cells"

# Check the pins
puts "Pins"
set misplaced {}
set counts {west 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    switch -glob -- $name {
        s_axis_* - fabric_* { set edge west }
        m_axis_* - tick - core_* { set edge east }
        scan_* { set edge south }
        default { set edge none }
    }
    set pin_box [$bterm getBBox]
    switch $edge {
        west { set on_edge [expr {[$pin_box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$pin_box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$pin_box yMin] == [$die yMin]}] }
        default { set on_edge 0 }
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} || !$on_edge} {
        lappend misplaced $name
    } else {
        dict incr counts $edge
    }
}
check "pins on their edges" [expr {[llength $misplaced] == 0}] \
    "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]; off: [lrange $misplaced 0 9]"

# Check the scan flops
puts "Scan"
check "every flop a scan flop" [expr {$flops == $scan_flops && $flops > 0}] "$scan_flops of $flops"

# Trace each SE net back through repair buffers to the port
set unconnected_enable 0
dict for {net count} $enable_nets {
    set depth 0
    while {$net ne "NULL" && $net ne $scan_enable && $depth < 32} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    if {$net ne $scan_enable} { incr unconnected_enable $count }
}
check "SE on scan_en" [expr {$unconnected_enable == 0}] \
    "[expr {$scan_flops - $unconnected_enable}] of $scan_flops through [dict size $enable_nets] nets"

# Check the routing layers
puts "Routing"
set tech [[ord::get_db] getTech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set top_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check "signal layers up to M7" [expr {$top_signal eq "M7" && [string match *-M7 $signal_layers]}] \
    "block $top_signal, settings $signal_layers"
check "clock layers up to M7" [expr {$top_clock eq "M7" && [string match *-M7 $clock_layers]}] \
    "block $top_clock, settings $clock_layers"

# Check the tap distance
# Every placed cell must have a tap within 30 um in its own row.
puts "Taps"
dict for {row xs} $taps { dict set taps $row [lsort -integer $xs] }
set far 0
set limit [$block micronsToDbu 30]
foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $taps [$box yMin]]} { incr far; continue }
    set xs [dict get $taps [$box yMin]]
    set index [lsearch -sorted -integer -bisect $xs [$box xMin]]
    set nearest [expr {1 << 40}]
    foreach candidate [list [lindex $xs $index] [lindex $xs [expr {$index + 1}]]] {
        if {$candidate ne ""} {
            set nearest [expr {min($nearest, abs($candidate - [$box xMin]))}]
        }
    }
    if {$nearest > $limit} { incr far }
}
check "tap within 30 um in every row" [expr {$far == 0}] "$far of [llength $cells] cells beyond"

if {$failures > 0} {
    puts "Floorplan check failed: $failures items"
    exit 1
}
puts "Floorplan check passed"
