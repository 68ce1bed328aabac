# Ray engine timing corners

# Find the Vt flavours in the block
set flavours {SL}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
        && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}

# Read the slow and fast libraries
# The macros have a single view, which is read at both corners.
define_corners slow fast
foreach flavour [lsort $flavours] {
    foreach file [liberty_files $flavour SS] { read_liberty -corner slow $file }
    foreach file [liberty_files $flavour FF] { read_liberty -corner fast $file }
}
foreach master $macro_masters {
    read_liberty -corner slow $lib_dir/$master.lib
    read_liberty -corner fast $lib_dir/$master.lib
}

# Read the constraints on the built tree
# A session of one other mode names its file in mode_sdc.
set ::clock_tree_built 1
if {[info exists mode_sdc]} { read_sdc $mode_sdc } else { read_sdc $func_sdc }
set_propagated_clock [all_clocks]

# Set wire parasitics and layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Summarize setup at the slow and hold at the fast corner
proc timing_summary {} {
    return [list \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}
set timing_format "setup WNS %.1f TNS %.1f (slow), hold WNS %.1f TNS %.1f (fast)"

# Print progress with the minutes since the start
set start_time [clock seconds]
proc progress {message} {
    global start_time
    puts [format "\[%5.1f min\] %s" [expr {([clock seconds] - $start_time) / 60.0}] $message]
}
