# Ray engine ECO route

source flow/settings.tcl
set_thread_count $threads
set stem [setting ECO_ROUTE_STEM 5_3_eco]
read_db $flow_dir/${stem}_edit.odb
set block [ord::get_db_block]
set start_time [clock seconds]
proc progress {message} {
    global start_time
    puts [format "\[%5.1f min\] %s" [expr {([clock seconds] - $start_time) / 60.0}] $message]
}

# Read the nets that the ECO changed
proc read_names {path} {
    if {![file exists $path]} { return {} }
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    return $names
}
if {![file exists $flow_dir/${stem}_nets.txt]} { error "no list of ECO nets in $flow_dir" }
set changed [read_names $flow_dir/${stem}_nets.txt]
set stripped [read_names $flow_dir/${stem}_extra_nets.txt]
progress "ECO nets to route: [llength $changed], nets stripped after DRT-1231: [llength $stripped]"
if {[llength $changed] == 0} {
    write_db $flow_dir/${stem}.odb
    progress "Wrote $flow_dir/${stem}.odb: no net changed, no route needed"
    exit
}

# Strip the nets whose pins the last attempt could not reach
# The router can stop with DRT-1231 on a pin that the ECO did not touch. That
# net then loses its wires too and is routed again with the others.
if {[llength $stripped]} {
    global_route -start_incremental
    foreach name $stripped {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "stripped net $name not found" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    foreach name $stripped {
        if {[llength [[$block findNet $name] getGuides]] == 0} { error "stripped net $name has no global route" }
    }
}

# Lift the clock nets' non-default rules for the route
# Read back from the database, the wires of the tree's double-spaced nets break
# their own rule at pin vias and next to the rails in the router's eyes. On
# route-ninth's routed database, 196 of the 230 nets named in the 452 markers
# after two passes carried such a rule, and the others were their neighbours
# (run eco-route). No ECO net carries one, so the rules are lifted while the
# router runs and set again before the database is written.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
progress "Lifted the non-default rules of [llength $rules] nets for the route"

# Route the changed nets
# The passes after the first work only where markers are left. The route stops
# after ECO_ROUTE_ITERATIONS of them, and fails on a marker that names an ECO
# net or cell or lies within 5 um of an ECO cell. Sign-off's DRC judges the rest.
set iterations [setting ECO_ROUTE_ITERATIONS 8]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[catch {detailed_route -output_drc $flow_dir/${stem}_drc.rpt -droute_end_iter $iterations -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set found ""
    foreach token [split $message " \t\n'\"()"] {
        if {![regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set found [[$iterm getNet] getName]
        break
    }
    if {$found eq "" || $found in $stripped} { error "DRT-1231 without a net to strip: $message" }
    set channel [open $flow_dir/${stem}_extra_nets.txt a]
    puts $channel $found
    close $channel
    progress "DRT-1231 on $token: net $found is stripped for the next attempt"
    exit 3
}

# Sort the markers into those of the ECO and the rest
set dbu [$block getDbUnitsPerMicron]
set channel [open $flow_dir/${stem}_cell_boxes.txt w]
foreach name [read_names $flow_dir/${stem}_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO cell $name not found" }
    set box [$inst getBBox]
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $name [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $channel
set channel [open $flow_dir/${stem}_all_nets.txt w]
foreach name [concat $changed $stripped] { puts $channel $name }
close $channel
if {[catch {exec [setting PYTHON python3] flow/eco_markers.py --report $flow_dir/${stem}_drc.rpt \
        --nets $flow_dir/${stem}_all_nets.txt --cells $flow_dir/${stem}_cell_boxes.txt} output]} {
    puts $output
    error "the ECO route left markers on its own nets or cells, or its report could not be read"
}
puts $output

# Set the non-default rules again
foreach entry $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

# Fill again and write the database
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $flow_dir/${stem}.odb
progress "Wrote $flow_dir/${stem}.odb"
