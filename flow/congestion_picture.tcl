# Congestion picture data

source flow/settings.tcl
set database [setting CONGESTION_DB $flow_dir/5_1_grt.odb]
set data_file [setting CONGESTION_DATA $flow_dir/congestion_picture.txt]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$database holds no global route (no gcell grid)" }
puts "Read $database"

# Write the die and the macros
set data [open $data_file w]
set die [$block getDieArea]
puts $data "dbu [$block getDbUnitsPerMicron]"
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $data "layers $signal_layers"
puts $data "database [file tail $database]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $data "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Write the gcell edges
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $data "x $grid_x [$die xMax]"
puts $data "y $grid_y [$die yMax]"

# Sum usage and capacity over the signal layers
# Each row line holds usage and capacity of every gcell, west to east.
regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest
set layers {}
for {set level $lowest} {$level <= $highest} {incr level} { lappend layers [$tech findLayer M$level] }
set layer_usage [dict create]
set layer_capacity [dict create]
for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set line "row $row"
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        set usage 0
        set capacity 0
        foreach layer $layers {
            set used [expr {int([$grid getUsage $layer $column $row])}]
            set tracks [expr {int([$grid getCapacity $layer $column $row])}]
            dict incr layer_usage [$layer getName] $used
            dict incr layer_capacity [$layer getName] $tracks
            incr usage $used
            incr capacity $tracks
        }
        append line " $usage $capacity"
    }
    puts $data $line
}

# Summarize each layer
foreach name [dict keys $layer_usage] {
    set usage [dict get $layer_usage $name]
    set capacity [dict get $layer_capacity $name]
    puts $data "layer $name $usage $capacity"
    puts [format "%s usage %d of %d tracks (%.1f%%)" $name $usage $capacity \
        [expr {$capacity ? 100.0 * $usage / $capacity : 0}]]
}
close $data
puts "Wrote $data_file ([llength $grid_x] x [llength $grid_y] gcells)"
