# Ray engine sign-off figures

source flow/settings.tcl
set_thread_count $threads
set database [setting REPORT_DB $flow_dir/6_final.odb]
set report $flow_dir/signoff_figures.rpt
set clock_domains {core_clk fabric_clk}
set start_time [clock seconds]
proc progress {message} {
    global start_time
    puts [format "\[%4.1f min\] %s" [expr {([clock seconds] - $start_time) / 60.0}] $message]
}

# Remove the old report so that a failed run leaves none behind
file delete -force $report
if {![file exists $database]} { error "database $database not found" }
if {![file exists $func_sdc]} { error "constraints $func_sdc not found" }
read_db $database
set block [ord::get_db_block]
progress "Read $database"

# Sum the cell areas in um2
set micron [$block getDbUnitsPerMicron]
foreach part {logic taps macros fill slvt} {
    set count($part) 0
    set area($part) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    switch [$master getType] {
        BLOCK { set part macros }
        CORE_WELLTAP { set part taps }
        CORE_SPACER { set part fill }
        default { set part logic }
    }
    incr count($part)
    set area($part) [expr {$area($part) + $cell_area}]
    if {$part in {logic taps} && [string match *_SL [$master getName]]} {
        incr count(slvt)
        set area(slvt) [expr {$area(slvt) + $cell_area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
if {$core_area <= 0} { error "$database has no core area" }
if {$count(logic) == 0} { error "$database holds no standard cells" }
set standard_count [expr {$count(logic) + $count(taps)}]
set standard_area [expr {$area(logic) + $area(taps)}]
set used_area [expr {$standard_area + $area(macros)}]
progress [format "Counted %d standard cells and %d macros" $standard_count $count(macros)]

# Read the slow and fast libraries
# The macros have a single view, which is read at both corners.
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
        && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}
define_corners slow fast
foreach flavour [lsort $flavours] {
    foreach {corner tag} {slow SS fast FF} {
        foreach file [liberty_files $flavour $tag] {
            if {![file exists $file]} { error "library $file not found" }
            read_liberty -corner $corner $file
        }
    }
}
foreach master $macro_masters {
    read_liberty -corner slow $lib_dir/$master.lib
    read_liberty -corner fast $lib_dir/$master.lib
}
set ::clock_tree_built 1
read_sdc $func_sdc
foreach clock $clock_domains {
    if {[sta::find_clock $clock] eq "NULL"} { error "$func_sdc defines no clock $clock" }
}
set_propagated_clock [all_clocks]
progress "Read the libraries and $func_sdc"

# Set the parasitics
# A SPEF is read only for a routed database, because one written from the final
# database does not fit an earlier stage.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
set views_dir $flow_dir/views
set spef_files {}
foreach {corner tag} {slow ss fast ff} {
    foreach file [list [file rootname $database].spef $views_dir/${top}_$tag.spef $views_dir/$top.spef] {
        if {[file exists $file]} {
            dict set spef_files $corner $file
            break
        }
    }
}
if {$routed_nets > 0 && [dict size $spef_files] == 2} {
    dict for {corner file} $spef_files {
        if {[file mtime $file] < [file mtime $database]} { error "$file is older than $database" }
        read_spef -corner $corner $file
        lappend parasitics "$corner corner from $file"
    }
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    if {$routed_nets == 0} {
        set reason "the database has no routed wires"
    } else {
        set reason "no SPEF was found next to the database or in $views_dir"
    }
    set parasitics [list "estimated from placement with the platform's wire RC (clock wires at M5), because $reason"]
}
progress "Parasitics [join $parasitics {, }]"

# Measure the register clock arrivals in ps
# An arrival is taken midway between its early and late value, as the port budgets
# in the SDC are.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock $clock_domains {
    if {![dict exists $latencies $clock]} { error "$clock reaches no register clock pin" }
    set pins [dict get $latencies $clock]
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} { lappend times [sta::time_sta_ui [dict get $corners $corner]] }
        }
        if {![llength $times]} { error "$clock has no arrival at the $corner corner" }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set arrivals($clock,$corner) [list [llength $times] $low \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    }
}
progress "Measured the clock arrivals"

# Break the core_clk arrivals down by the kind of branch
# A register is on a port register buffer (port_clock_*), behind a clock gate, or
# on the free tree. Column registers are those that the place stage scripted, and
# are counted apart as well. The SRAM clock pins are meant to lead the mean.
proc branch_of {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst]; break }
        }
        if {$driver eq ""} { return free }
        if {[string match port_clock_* [$driver getName]]} { return port }
        if {[string match ICG* [[$driver getMaster] getName]]} { return gated }
        if {![string match BUF* [[$driver getMaster] getName]]} { return other }
        set net [[$driver findITerm A] getNet]
    }
    return other
}
set column_names {}
set sites_file [setting COLUMN_SITES $flow_dir/register_columns.sites]
if {![file exists $sites_file]} { error "column sites $sites_file not found" }
set channel [open $sites_file]
foreach line [split [read $channel] \n] {
    if {[llength $line] >= 1} { dict set column_names [lindex $line 0] 1 }
}
close $channel
set branch_times {}
dict for {pin corners} [dict get $latencies core_clk] {
    if {![dict exists $corners slow]} continue
    set name [sta::get_full_name $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} { error "no instance for $name" }
    set time [sta::time_sta_ui [dict get $corners slow]]
    set branch [branch_of [$inst findITerm [file tail $name]]]
    dict lappend branch_times $branch $time
    if {[dict exists $column_names [$inst getName]]} { dict lappend branch_times columns $time }
    dict lappend branch_times unit:[lindex [split [$inst getName] .] 0] $time
}
set macro_times {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set vertex [lindex [[sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        if {[dict exists $times core_clk slow]} { lappend macro_times [sta::time_sta_ui [dict get $times core_clk slow]] }
    }
}
if {[llength $macro_times]} { dict set branch_times "SRAM clock pins" $macro_times }
progress "Broke the core_clk arrivals down by branch"

# Capture the skew on timed paths
set path_skew ""
foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_skew -setup -scenes $corner -digits 1
    append path_skew "Corner $corner\n" [sta::redirect_string_end] \n
}

# Write the report
set lines {}
lappend lines "Ray engine sign-off figures" ""
lappend lines "Database    $database"
lappend lines "Constraints $func_sdc"
lappend lines "Parasitics  [join $parasitics "\n            "]" ""
lappend lines "Utilization"
lappend lines [format "%-30s %8s %12s" Part Cells "Area (um2)"]
lappend lines [format "%-30s %8d %12.1f" "Standard cells without taps" $count(logic) $area(logic)]
lappend lines [format "%-30s %8d %12.1f" "Taps" $count(taps) $area(taps)]
lappend lines [format "%-30s %8d %12.1f" "Macros" $count(macros) $area(macros)]
lappend lines [format "%-30s %8d %12.1f" "Total" [expr {$standard_count + $count(macros)}] $used_area]
lappend lines [format "%-30s %8s %12.1f" "Core" "" $core_area]
lappend lines [format "%-30s %8s %11.2f%%" "Utilization" "" [expr {100.0 * $used_area / $core_area}]]
lappend lines [format "%-30s %8d %12.1f" "Fill and decaps, not counted" $count(fill) $area(fill)] ""
lappend lines "SLVT share of standard cells (taps included)"
lappend lines [format "%-10s %10s %10s %8s" "" SLVT All Share]
lappend lines [format "%-10s %10d %10d %7.2f%%" Count $count(slvt) $standard_count [expr {100.0 * $count(slvt) / $standard_count}]]
lappend lines [format "%-10s %10.1f %10.1f %7.2f%%" "Area (um2)" $area(slvt) $standard_area [expr {100.0 * $area(slvt) / $standard_area}]] ""
lappend lines "Clock insertion delay at register clock pins (ps, propagated)"
lappend lines "Skew is the spread from the earliest to the latest register."
lappend lines [format "%-10s %-6s %9s %8s %8s %8s %8s" Clock Corner Registers Min Mean Max Skew]
foreach clock $clock_domains {
    foreach corner {slow fast} {
        lappend lines [format "%-10s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $corner {*}$arrivals($clock,$corner)]
    }
}
lappend lines "" "core_clk arrivals by branch at the slow corner (ps)"
lappend lines [format "%-24s %9s %8s %8s %8s %8s" Branch Pins Min Mean Max Spread]
foreach key [lsort [dict keys $branch_times]] {
    set times [dict get $branch_times $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend lines [format "%-24s %9d %8.1f %8.1f %8.1f %8.1f" $key [llength $times] $low \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}
lappend lines "" "Setup skew on timed paths" $path_skew
set output [open $report w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
progress "Wrote $report"
