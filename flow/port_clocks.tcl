# Ray engine clocks of the port registers

# Measure a clock arrival at a pin in ps, midway between early and late
proc arrival_at {pin_name clock corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Find the registers on each port's paths
# The search runs through logic from each functional input to the registers it
# reaches, and back from each output to the registers that drive it. Scan and
# clock ports are left out.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[string match scan_* $name] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list $net]
        set visited {}
        for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {[dict exists $visited [$net getName]]} continue
                dict set visited [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] == $input} continue
                    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
                        dict set registers [$inst getName] $inst
                        continue
                    }
                    if {[[$inst getMaster] isBlock]} continue
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} continue
                        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next $other_net }
                    }
                }
            }
            set frontier $next
        }
    }
    return [dict values $registers]
}

# Trace a clock net back through buffers to the net at the port
proc clock_root {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Hang the port registers near the mean clock arrival
# The tree reaches the port registers up to 90 ps after the mean register arrival,
# while the port budgets count from the mean. Each group of port registers on one
# leaf net gets a buffer of its own, fed from the tree net whose slow-corner
# arrival, plus the buffer and its wire, lands the group closest to the mean.
proc hang_port_registers {buffer_master tolerance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer_delay 45.0
    set wire_delay 0.35

    # Group the registers by clock and leaf net
    set groups {}
    foreach inst [port_registers] {
        set net [[$inst findITerm CLK] getNet]
        set root [clock_root $net]
        if {$root eq ""} continue
        dict lappend groups [list $root [$net getName]] $inst
    }

    # Collect the inner tree nets of each clock with their arrivals
    # A net that reaches registers or macros directly is left alone, so that no
    # other sink's arrival moves.
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set inner 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set inner 0 }
        }
        if {!$inner} continue
        set root [clock_root $net]
        if {$root eq ""} continue
        set arrival [arrival_at [$inst getName]/Y $root slow]
        if {$arrival eq ""} continue
        dict lappend taps $root [list $net {*}[$inst getLocation] $arrival]
    }

    set moved 0
    set lines {}
    dict for {key registers} $groups {
        lassign $key root leaf
        set mean [mean_clock_arrival $root slow]
        set total 0.0
        set x 0
        set y 0
        foreach inst $registers {
            set total [expr {$total + [arrival_at [$inst getName]/CLK $root slow]}]
            lassign [$inst getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set count [llength $registers]
        set arrival [expr {$total / $count}]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        if {abs($arrival - $mean) <= $tolerance} continue

        # Pick the tap
        set best ""
        foreach tap [dict get $taps $root] {
            lassign $tap net tap_x tap_y tap_arrival
            if {[$net getName] eq $leaf} continue
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
            if {$distance > 120.0} continue
            set expected [expr {$tap_arrival + $buffer_delay + $wire_delay * $distance}]
            set miss [expr {abs($expected - $mean)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $expected $distance] }
        }
        if {$best eq "" || [lindex $best 0] >= abs($arrival - $mean)} continue
        lassign $best miss tap expected distance

        # Give the group its own buffer
        set name port_clock_[incr moved]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $tap
        foreach inst $registers {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend lines [format "%-14s %-10s %3d registers from %-24s at %6.1f ps to %-24s (%5.1f um), expected %6.1f ps, mean %6.1f ps" \
            $name $root $count $leaf $arrival [$tap getName] $distance $expected $mean]
    }
    return $lines
}
