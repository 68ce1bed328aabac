# Write a deliberately wrong FF view: both corners loaded in one session
#
# The bad input of the view timing check (make check-views). With the slow
# and the fast libraries loaded together, write_timing_model gives the fast
# view the slow clock-to-output delays. The check must fail on this view.
#     VIEW_OUT=FILE VIEW_SPEF=FILE openroad -exit tests/views/two_corner_view.tcl

source flow/settings.tcl
set_thread_count $threads
set out [setting VIEW_OUT ""]
set spef [setting VIEW_SPEF ""]
set database [setting VIEW_DB $flow_dir/6_final.odb]
foreach file [list $database $spef $func_sdc] {
    if {$file eq "" || ![file exists $file]} { error "input '$file' not found" }
}
if {$out eq ""} { error "VIEW_OUT names no output file" }
read_db $database

# Both corners in one session, as the views must not be written
define_corners slow fast
foreach flavour {L R SL} {
    foreach file [liberty_files $flavour SS] { read_liberty -corner slow $file }
    foreach file [liberty_files $flavour FF] { read_liberty -corner fast $file }
}
foreach master $macro_masters {
    read_liberty -corner slow $lib_dir/$master.lib
    read_liberty -corner fast $lib_dir/$master.lib
}

# The func constraints without set_driving_cell, as flow/views.tcl reads them
set input [open $func_sdc]
set kept [lsearch -all -inline -not -regexp [split [read $input] \n] {^\s*set_driving_cell\M}]
close $input
set output [file tempfile model_sdc two_corner.sdc]
puts $output [join $kept \n]
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

write_timing_model -scene fast -library_name ray_engine_ff -cell_name ray_engine $out
puts "two_corner_view: wrote $out with both corners loaded"
