# Time the ports of the ray engine, flat or through its Liberty view
#
# One session of tests/views/check_view_timing.py. VIEW_SIDE=flat reads the
# block's gate-level netlist with the cell libraries of one corner and the
# parasitics that sign-off extracted; VIEW_SIDE=model links tests/views/one_engine.v
# to the block's Liberty view of that corner. Both sides then get the same port
# constraints, and the session writes, for every port, the worst setup and hold
# slack of the paths that start or end there, one line a check:
#     PORT  setup|hold  SLACK_PS  CLOCK
# A check with no path is written with the slack "none".
#
# The constraints are the func mode's clocks, case analysis and loads, with
# every port delay 0 against the port's own clock, no uncertainty and no OCV
# derate, so that a slack difference is the error of an arc. The views hold
# nominal arcs: write_timing_model leaves the SDC's derates out, and the top
# applies its own. The reset ports keep their false hold paths; their
# set_max_delay -ignore_clock_latency is left out on the flat side, since the
# view times them as plain setup to the port's clock.

source flow/settings.tcl
set side [setting VIEW_SIDE ""]
set corner [string toupper [setting VIEW_CORNER ""]]
set out [setting VIEW_OUT ""]
if {$side ni {flat model}} { error "VIEW_SIDE is '$side', expected flat or model" }
if {$corner ni {SS FF}} { error "VIEW_CORNER is '$corner', expected SS or FF" }
if {$out eq ""} { error "VIEW_OUT names no output file" }

if {$side eq "flat"} {
    set netlist [setting VIEW_NETLIST ""]
    set spef [setting VIEW_SPEF ""]
    foreach file [list $netlist $spef $func_sdc] {
        if {$file eq "" || ![file exists $file]} { error "flat side: input '$file' not found" }
    }
    foreach flavour {L R SL} {
        foreach file [liberty_files $flavour $corner] {
            if {![file exists $file]} { error "library $file not found" }
            read_liberty $file
        }
    }
    foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
    }
    read_verilog $netlist
    link_design $top
    read_spef $spef
} else {
    set lib [setting VIEW_LIB ""]
    set early_lib [setting VIEW_EARLY_LIB ""]
    foreach file [list $lib $early_lib] {
        if {$file eq "" || ![file exists $file]} { error "model side: view '$file' not found" }
    }
    read_liberty -max $lib
    read_liberty -min $early_lib
    read_verilog tests/views/one_engine.v
    link_design one_engine
}

# Clocks and case analysis of the func mode
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_load 5 [all_outputs]

# Port delays of 0 against the port's own clock
set fabric_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast fabric_rst_n}]
set core_inputs [get_ports {m_axis_tready tick core_rst_n}]
set fabric_outputs [get_ports s_axis_tready]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] scan_out[*]}]
set_input_delay -clock fabric_clk 0 $fabric_inputs
set_input_delay -clock core_clk 0 $core_inputs
set_output_delay -clock fabric_clk 0 $fabric_outputs
set_output_delay -clock core_clk 0 $core_outputs

# The flat side's false hold paths from the reset ports, as in the func SDC
if {$side eq "flat"} {
    set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_resets.u_core_pin.stage1*/D]
    set_false_path -hold -from [get_ports fabric_rst_n] -to [get_pins u_resets.u_fabric_pin.stage1*/D]
}

# Write the worst slack of each port and check
set file [open $out w]
set ports 0
set names {}
foreach object [concat $fabric_inputs $core_inputs $fabric_outputs $core_outputs] {
    lappend names [get_full_name $object]
}
foreach port [lsort $names] {
    set direction [get_property [get_ports $port] direction]
    foreach check {setup hold} delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        set slack none
        set clock -
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set slack [format %.3f [get_property $path slack]]
            set clock [get_property [get_property $path endpoint_clock] full_name]
        }
        puts $file "$port $check $slack $clock"
    }
    incr ports
}
close $file
puts "view_timing: $side side at $corner, $ports ports written to $out"
