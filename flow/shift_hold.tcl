# Ray engine hold repair in the scan shift mode
#
# The flow repairs timing in the func mode, where scan_in is held by case analysis,
# so the paths from the scan_in pins to the first flop of each chain get no hold
# repair there. In the shift mode the pins are timed against both clocks' mean
# arrivals, and a chain whose first flop sits deep in the core_clk tree missed hold by
# 280 ps (run route-first). This session reads the shift constraints (flow/shift_hold.sdc)
# on the database that the clock-tree stage wrote, repairs hold on those paths with a
# margin for the routed parasitics still to come, legalizes and writes it back.

source flow/settings.tcl
set_thread_count $threads
set database [setting SHIFT_HOLD_DB $flow_dir/5_cts.odb]
read_db $database
set block [ord::get_db_block]
set mode_sdc flow/shift_hold.sdc
source flow/corners.tcl
estimate_parasitics -placement

# Report the scan_in paths before repair
proc scan_in_hold {scene} {
    set worst ""
    foreach port [get_ports {scan_in[*]}] {
        set paths [find_timing_paths -from $port -path_delay min -scene $scene]
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
set before [list [scan_in_hold slow] [scan_in_hold fast]]
progress [format "Before repair: scan_in hold %.1f ps (slow), %.1f ps (fast)" {*}$before]
if {[lindex $before 0] eq "" || [lindex $before 1] eq ""} {
    error "no timed path from the scan_in pins in the shift mode"
}

# Repair hold with a margin
# Routing lengthens the capturing flops' clock paths more than these short data paths,
# so 30 ps is kept back.
set cells_before [llength [$block getInsts]]
unset_dont_use {HB*_ASAP7*}
repair_timing -hold -hold_margin 30 -max_buffer_percent 1
set_dont_use {HB*_ASAP7*}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set added [expr {[llength [$block getInsts]] - $cells_before}]
set after [list [scan_in_hold slow] [scan_in_hold fast]]
progress [format "After repair: scan_in hold %.1f ps (slow), %.1f ps (fast), $added cells added" {*}$after]

write_db $database

set report [setting SHIFT_HOLD_REPORT $flow_dir/shift_hold.rpt]
set out [open $report w]
puts $out "Scan shift hold repair on $database (flow/shift_hold.sdc)"
puts $out [format "scan_in hold before  %8.1f ps slow %8.1f ps fast" {*}$before]
puts $out [format "scan_in hold after   %8.1f ps slow %8.1f ps fast" {*}$after]
puts $out "cells added          $added"
close $out
