# Register column check

source flow/settings.tcl
set check_db [setting CHECK_DB $flow_dir/4_place.odb]
set sites_file [setting CHECK_SITES $flow_dir/register_columns.sites]
set limit [setting CHECK_LIMIT 1.0]

# Read the database and the recorded sites
puts "Checking $check_db against $sites_file"
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sites_channel [open $sites_file]
set sites [split [string trim [read $sites_channel]] \n]
close $sites_channel
if {[llength $sites] == 0} { error "no recorded sites in $sites_file" }

# Measure each register against its site
set missing {}
set moved {}
set loose 0
set worst -1.0
set worst_name ""
foreach site $sites {
    lassign $site name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {![$inst isFixed]} { incr loose }
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / double($dbu)}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $limit} { lappend moved [list $name $distance] }
}

# Report and fail
puts [format "Registers checked     %d" [llength $sites]]
puts [format "Largest displacement  %.3f um (%s)" $worst $worst_name]
puts [format "Over %.2f um          %d" $limit [llength $moved]]
puts [format "Missing               %d" [llength $missing]]
puts [format "No longer fixed       %d" $loose]
foreach item [lrange [lsort -real -decreasing -index 1 $moved] 0 19] {
    puts [format "  moved %.3f um  %s" [lindex $item 1] [lindex $item 0]]
}
foreach name [lrange $missing 0 19] { puts "  missing  $name" }
if {[llength $moved] > 0 || [llength $missing] > 0} {
    error "register columns: [llength $moved] moved over $limit um, [llength $missing] missing"
}
puts "Register columns hold"
