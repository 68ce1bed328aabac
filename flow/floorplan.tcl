# Ray engine floorplan

source flow/settings.tcl
set_thread_count $threads
file mkdir $flow_dir

# Find the Vt flavours in the netlist
set netlist_file [open $netlist]
set netlist_text [read $netlist_file]
close $netlist_file
set flavours {}
foreach {match flavour} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $netlist_text] {
    if {$flavour ni $flavours} { lappend flavours $flavour }
}
unset netlist_text
set flavours [lsort $flavours]
puts "Vt flavours in the netlist: $flavours"

# Read technology, cells and macros
read_lef $tech_lef
# SLVT cells are read as well, so that timing repair can swap to them later
foreach flavour [lsort -unique [concat $flavours SL]] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach flavour $flavours {
    foreach file [liberty_files $flavour SS] { read_liberty $file }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# Read and link the netlist
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for the scan flop of the same drive
# SE goes to scan_en and SI to one tie-low cell until the chains are stitched.
# The tie net is kept from repair because stitching replaces it.
set scan_enable [$block findNet scan_en]
set flop_flavour [lindex $flavours 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_(SL|L|R)$} $name -> flop_flavour]} { break }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flop_flavour]
set scan_tie [odb::dbInst_create $block $tie_master scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$old_master getName] -> drive suffix]} { continue }
    set scan_master [$db findMaster SDFH${drive}_$suffix]
    if {$scan_master eq "NULL"} { error "no scan flop for [$old_master getName]" }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend connections $pin $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_tie_net
    incr swapped
}
$scan_tie_net setDoNotTouch 1
puts "Swapped $swapped flops for SDFH scan flops"

# Collect the macros by master
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] in $macro_masters} {
        dict set macros [$inst getName] $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[dict size $macros] != 9} { error "expected 9 macros, found [dict size $macros]" }
proc find_macro {pattern master} {
    global macros
    set found {}
    dict for {name inst} $macros {
        if {[string match $pattern $name] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macro $pattern ($master): found [llength $found]" }
    return [lindex $found 0]
}

# Size the core
# Taps are estimated at a row end pair, one tap per 50 um and a pair more per macro,
# which is within a few tenths of a point of what tapcell inserts.
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
if {$core_width ne "" && $core_height ne ""} {
    puts "Core size fixed by settings"
} else {
    set area [expr {($cell_area + $macro_area) / $core_utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set core_height [expr {sqrt($area / $core_aspect)}]
        set core_width [expr {$core_height * $core_aspect}]
        set rows [expr {$core_height / $row_height}]
        set taps [expr {$rows * (4 + $core_width / 50.0) + 0.3 * $rows}]
        set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
    }
    # Round the height to 2.16 um (rows and M4 tracks) so that macros flush with
    # either edge keep their pins on track, and the width to 0.216 um.
    set core_height [expr {round($core_height / 2.16) * 2.16}]
    set core_width [expr {round($area / $core_height / 0.216) * 0.216}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "Cells %.1f um2 (scan flops), macros %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um" $core_width $core_height]

# Initialize the floorplan
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the macros
# Every macro has its signal pins on the M4 edge at x = 0 of its LEF, so R0 faces
# them west and MY east. Macros sit flush with the north or south core edge so that
# no short row strip is left between a macro and the edge.
proc place_macro_at {inst x y orient} {
    global block
    $inst setOrient $orient
    $inst setLocation [$block micronsToDbu $x] [$block micronsToDbu $y]
    $inst setPlacementStatus FIRM
}

set cluster_state [find_macro *u_cs* fakeram7_64x256]
set ray_table_0 [find_macro *u_ray0* fakeram_256x128]
set ray_table_1 [find_macro *u_ray1* fakeram_256x128]
set pattern_tx [find_macro *u_pat_tx* fakeram_256x128]
set pattern_rx [find_macro *u_pat_rx* fakeram_256x128]
set tap_even_a [find_macro *u_tap_even_a* fakeregfile_128x64]
set tap_odd_a [find_macro *u_tap_odd_a* fakeregfile_128x64]
set tap_even_b [find_macro *u_tap_even_b* fakeregfile_128x64]
set tap_odd_b [find_macro *u_tap_odd_b* fakeregfile_128x64]
proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / 1000.0}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / 1000.0}] }

# Place the cluster state and ray tables east of the input logic
set table_left [expr {$core_left + $west_band}]
place_macro_at $cluster_state $table_left [expr {$core_top - [height_of $cluster_state]}] MY
place_macro_at $ray_table_0 $table_left $core_bottom R0
place_macro_at $ray_table_1 [expr {$table_left + [width_of $ray_table_0]}] $core_bottom MY

# Place the pattern tables after the vectoring bands, pins facing each other
set ray_right [expr {$table_left + [width_of $ray_table_0] + [width_of $ray_table_1]}]
set cluster_right [expr {$table_left + [width_of $cluster_state]}]
set cordic_left [expr {max($ray_right, $cluster_right) + $pin_channel}]
set pattern_tx_left [expr {$cordic_left + $cordic_length}]
place_macro_at $pattern_tx $pattern_tx_left [expr {$core_top - [height_of $pattern_tx]}] MY
set pattern_rx_left [expr {$pattern_tx_left + [width_of $pattern_tx] + $pin_channel}]
place_macro_at $pattern_rx $pattern_rx_left $core_bottom R0

# Place the tap banks in the east corners
# Both banks of a pair face west, so the odd bank's pins look across a channel
# at the even bank's back.
set odd_left [expr {$core_right - [width_of $tap_odd_a]}]
set even_left [expr {$odd_left - $tap_pair_gap - [width_of $tap_even_a]}]
place_macro_at $tap_odd_a $odd_left [expr {$core_top - [height_of $tap_odd_a]}] R0
place_macro_at $tap_even_a $even_left [expr {$core_top - [height_of $tap_even_a]}] R0
place_macro_at $tap_odd_b $odd_left $core_bottom R0
place_macro_at $tap_even_b $even_left $core_bottom R0
set pattern_rx_right [expr {$pattern_rx_left + [width_of $pattern_rx]}]
if {$even_left - $pattern_rx_right < $pin_channel} {
    error [format "core too narrow: %.1f um between u_pat_rx and the tap banks" \
        [expr {$even_left - $pattern_rx_right}]]
}

# Place the west pins
set core_middle [expr {($core_bottom + $core_top) / 2}]
set west_pins {}
set east_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    switch -glob -- $name {
        s_axis_* - fabric_* { lappend west_pins $name }
        m_axis_* - tick - core_* { lappend east_pins $name }
        scan_* { lappend south_pins $name }
        default { error "no edge for pin $name" }
    }
}
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$core_bottom + 5}]-[expr {$core_top - 5}]

# Place the east pins between the tap bank pairs
set regfile_height 33.6
set east_low [expr {$core_bottom + $regfile_height + 2 * $macro_halo}]
set east_high [expr {$core_top - $regfile_height - 2 * $macro_halo}]
set_io_pin_constraint -pin_names $east_pins -region right:$east_low-$east_high

# Place the scan pins under the CORDIC bands
set ray_pair_right [expr {$core_left + $west_band + 2 * 16.72}]
set south_low [expr {$ray_pair_right + $pin_channel}]
set south_high [expr {$south_low + $cordic_length}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_low-$south_high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Add keep-outs around the macros
dict for {name inst} $macros {
    set box [$inst getBBox]
    set halo [$block micronsToDbu $macro_halo]
    set x1 [expr {max([$box xMin] - $halo, [$block micronsToDbu $core_left])}]
    set y1 [expr {max([$box yMin] - $halo, [$block micronsToDbu $core_bottom])}]
    set x2 [expr {min([$box xMax] + $halo, [$block micronsToDbu $core_right])}]
    set y2 [expr {min([$box yMax] + $halo, [$block micronsToDbu $core_top])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}

# Insert tap cells by the platform rules
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_$flop_flavour
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# Report the floorplan
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        incr taps
        set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set report [open $flow_dir/2_floorplan.rpt w]
foreach channel [list stdout $report] {
    puts $channel [format "Die          %.3f x %.3f um" $die_width $die_height]
    puts $channel [format "Core         %.3f x %.3f um at (%.3f, %.3f), aspect %.3f" \
        $core_width $core_height $core_left $core_bottom [expr {$core_width / $core_height}]]
    puts $channel [format "Cells        %.1f um2 (%d scan flops)" $cell_area $swapped]
    puts $channel [format "Taps         %.1f um2 (%d cells)" $tap_area $taps]
    puts $channel [format "Macros       %.1f um2" $macro_area]
    puts $channel [format "Utilization  %.2f%%" $utilization]
    puts $channel ""
    puts $channel [format "%-26s %-20s %9s %9s %6s" Macro Master x y Orient]
    foreach name [lsort [dict keys $macros]] {
        set inst [dict get $macros $name]
        set box [$inst getBBox]
        puts $channel [format "%-26s %-20s %9.3f %9.3f %6s" $name [[$inst getMaster] getName] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [$inst getOrient]]
    }
}
close $report

# Write the database
write_db $flow_dir/2_floorplan.odb
