# Time the four-engine test top at one corner from the hand-off views alone
#
# Session of tests/top/emulator_top.py, which writes the top's netlist. Reads
# the technology LEF, the block's abstract and its Liberty views (late for max,
# early for min), places the engines in a column with their west edges to the
# fabric and their east edges to the convolution array, places the top's pins,
# estimates the wires from placement and writes the worst setup and hold slack
# of every top port, one line a check:
#     PORT  setup|hold  SLACK_PS
# with the slack "none" where no path starts or ends at the port.

source flow/settings.tcl
set corner [string toupper [setting TOP_CORNER ""]]
set views [setting TOP_VIEWS views]
set netlist [setting TOP_NETLIST ""]
set out [setting TOP_OUT ""]
if {$corner ni {SS FF}} { error "TOP_CORNER is '$corner', expected SS or FF" }
set suffix [string tolower $corner]
set files [list $tech_lef $views/ray_engine.lef $views/ray_engine_$suffix.lib \
    $views/ray_engine_${suffix}_early.lib $views/ray_engine_${suffix}_arrival.sdc $netlist]
foreach file $files {
    if {$file eq "" || ![file exists $file]} { error "input '$file' not found" }
}

read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/ray_engine.lef
read_liberty -max $views/ray_engine_$suffix.lib
read_liberty -min $views/ray_engine_${suffix}_early.lib
foreach file [liberty_files R $corner] {
    if {[string match *INVBUF* $file]} { read_liberty $file }
}
read_verilog $netlist
link_design emulator_top

# Four engines in a column, 20 um apart, 20 um inside the die
set engines [lsort [lmap cell [get_cells u_engine*] { get_full_name $cell }]]
if {[llength $engines] != 4} { error "expected four engines, found [llength $engines]" }
set master [[ord::get_db] findMaster ray_engine]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap 20.0
set die_width [expr {$width + 2 * $gap}]
set die_height [expr {4 * $height + 5 * $gap}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]] -site $site
source $platform/openRoad/make_tracks.tcl
set index 0
foreach engine $engines {
    place_macro -macro_name $engine -location [list $gap [expr {$gap + $index * ($height + $gap)}]] -orientation R0
    incr index
}
place_pins -hor_layers M4 -ver_layers M5
puts "emulator_top: die $die_width x $die_height um, [llength $engines] engines placed"

# Constraints
source $views/ray_engine_${suffix}_arrival.sdc
source tests/top/emulator_top.sdc
puts "emulator_top: mean arrival core_clk $ray_engine_mean_arrival_ps(core_clk) ps, fabric_clk $ray_engine_mean_arrival_ps(fabric_clk) ps"

# Wires from placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst slack of every port
set file [open $out w]
set count 0
set ports {}
foreach port [lsort [lmap object [all_inputs] { get_full_name $object }]] { lappend ports [list $port input] }
foreach port [lsort [lmap object [all_outputs] { get_full_name $object }]] { lappend ports [list $port output] }
foreach item $ports {
    lassign $item port direction
    foreach check {setup hold} delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        set slack none
        if {[llength $paths]} { set slack [format %.3f [get_property [lindex $paths 0] slack]] }
        puts $file "$port $check $slack"
    }
    incr count
}
close $file
report_checks -path_delay max -group_path_count 2 -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
puts "emulator_top: $corner, $count ports written to $out"
