# Ray engine timing report

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting TOP ray_engine]
set mode [setting MODE func]
set sdc [setting SDC constraints/ray_engine_$mode.sdc]
set report [setting REPORT build/timing/$top.$mode.txt]
file mkdir [file dirname $report]

if {[info commands set_thread_count] ne ""} { set_thread_count 4 }

# Corners
# Setup is judged at SS and hold at FF and SS. The SRAM views are typical only
# and stand in at both corners.
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform/lib/NLDM
define_corners ss ff
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt [setting VTS {LVT RVT SLVT}] {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
            read_liberty -corner $corner [lindex [lsort $found] 0]
        }
    }
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Design
set database [setting ODB ""]
if {$database ne ""} {
    read_db $database
} else {
    read_verilog [setting NETLIST build/synth/$top.v]
    link_design $top
}

# Parasitics
set spef [setting SPEF ""]
if {$spef ne ""} {
    read_spef $spef
} elseif {$database ne "" && [info commands estimate_parasitics] ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Constraints
puts "Reading $sdc for mode $mode"
read_sdc $sdc

# Summary
set channel [open $report w]
puts $channel "$top, mode $mode, [file tail $sdc]"
puts $channel [format "setup slack ss  %9.1f" [worst_slack -corner ss -max]]
puts $channel [format "setup TNS ss    %9.1f" [total_negative_slack -corner ss -max]]
puts $channel [format "hold slack ff   %9.1f" [worst_slack -corner ff -min]]
puts $channel [format "hold slack ss   %9.1f" [worst_slack -corner ss -min]]
puts $channel [format "hold TNS ff     %9.1f" [total_negative_slack -corner ff -min]]
close $channel
puts "Wrote the summary"

# Report the worst paths of each group
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
puts "Wrote the worst paths"

# Report unconstrained endpoints and other gaps
check_setup -verbose >> $report
puts "Wrote $report"
