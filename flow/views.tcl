# Ray engine integration views

source flow/settings.tcl
set_thread_count $threads
set corner [string toupper [setting VIEW_CORNER ""]]
set database [setting VIEW_DB $flow_dir/6_final.odb]
set views_dir $flow_dir/views
set start_time [clock seconds]
proc progress {message} {
    global start_time
    puts [format "\[%4.1f min\] %s" [expr {([clock seconds] - $start_time) / 60.0}] $message]
}

if {$corner ni {"" SS FF}} { error "VIEW_CORNER is '$corner', expected SS or FF, or empty for the physical views" }
if {![file exists $database]} { error "database $database not found" }
file mkdir $views_dir
read_db $database
set block [ord::get_db_block]
progress "Read $database"

# Count the routed nets
# Extraction works on routed wires only. A database without them gets estimated
# parasitics for the Liberty views, and no SPEF.
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}

if {$corner eq ""} {
    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    progress "Wrote $views_dir/$top.lef"

    # Write the netlists
    # Taps, fill and decaps have no Liberty cell, so the logic netlist leaves them
    # out. The power netlist keeps them for LVS.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/$top.v
    write_verilog -include_pwr_gnd $views_dir/${top}_pg.v
    progress "Wrote $views_dir/$top.v and $views_dir/${top}_pg.v"

    # Extract the parasitics
    # The platform's rules hold a single process corner, so one SPEF serves both
    # timing corners.
    if {$routed_nets == 0} {
        error "$database has no routed wires, so there is nothing to extract; write the views from the routed database"
    }
    set rules $platform/rcx_patterns.rules
    if {![file exists $rules]} { error "extraction rules $rules not found" }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $views_dir/$top.spef
    progress "Extracted $routed_nets nets, wrote $views_dir/$top.spef"
    exit
}

# Read the corner's libraries
# Only this corner is loaded. The model takes the late clock-to-output over every
# loaded corner, so with the slow libraries present the fast view would carry the
# slow values and hide hold misses at the top level.
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
        && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}
foreach flavour [lsort $flavours] {
    foreach file [liberty_files $flavour $corner] {
        if {![file exists $file]} { error "library $file not found" }
        read_liberty $file
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}
progress "Read the $corner libraries of flavours [lsort $flavours] and [llength $macro_masters] macros"

# Read the constraints without driving cells
# The model counts the clock port's driving cell into every arc, so the
# set_driving_cell lines are dropped from a copy of the SDC.
if {![file exists $func_sdc]} { error "constraints $func_sdc not found" }
set input [open $func_sdc]
set lines [split [read $input] \n]
close $input
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string match {*\\} $line]} { error "$func_sdc continues a set_driving_cell line, which the copy can't drop" }
        incr dropped
        continue
    }
    lappend kept $line
}
set output [file tempfile model_sdc ${top}_model.sdc]
puts $output [join $kept \n]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
progress "Read $func_sdc without its $dropped set_driving_cell lines"

# Set the parasitics
set spef $views_dir/$top.spef
if {$routed_nets > 0} {
    if {![file exists $spef]} { error "$database is routed but $spef is missing; write the physical views first" }
    if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than $database; write the physical views again" }
    read_spef $spef
    progress "Read $spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "Warning: $database has no routed wires. The $corner view uses parasitics estimated from placement."
}

# Write the timing model
set library $views_dir/${top}_[string tolower $corner].lib
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top $library
progress "Wrote $library"
