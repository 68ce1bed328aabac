# SLVT share check

source flow/settings.tcl
set check_db [setting CHECK_DB $flow_dir/6_final.odb]
set limit [setting SLVT_LIMIT 35.0]

# Read the database
if {![file exists $check_db]} { error "database $check_db not found" }
puts "check_vt: reading $check_db"
read_db $check_db
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every cell with an SLVT twin to it, for the bad-input run
# SLVT_SWAP_ALL=1 makes a block that breaks the limit, in memory only. The
# dont_touch spare cells keep their masters.
if {[setting SLVT_SWAP_ALL 0]} {
    set swapped 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} { continue }
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[RL]$} $name {_ASAP7_75t_SL} twin_name]} { continue }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} { continue }
        $inst swapMaster $twin
        incr swapped
    }
    puts "check_vt: swapped $swapped cells to their SLVT twins (bad input)"
}

# Count the standard cells by Vt
# The share counts logic and tap cells. Fill and decap cells (CORE_SPACER) and
# macros are left out, which gives the higher share.
set standard 0
set slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER}} { continue }
    set name [$master getName]
    incr standard
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    } elseif {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} {
        lappend unknown $name
    }
}
if {$standard == 0} { error "$check_db holds no standard cells" }
if {[llength $unknown]} {
    puts "check_vt: FAIL, [llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
    exit 1
}

# Judge the share
set share [expr {100.0 * $slvt / $standard}]
set line [format "%d SLVT of %d standard cells, %.2f%% against a limit of %.1f%%" $slvt $standard $share $limit]
if {$share > $limit} {
    puts "check_vt: FAIL, $line"
    exit 1
}
puts "check_vt: PASS, $line"
