# Clock pin slew
#
# clock_pin_slew LIMIT counts the register, clock-gate and macro clock pins whose
# worst slew over the loaded corners exceeds LIMIT ps, and returns
# {pins over worst}. It fails when it finds no clock pin, so that a count of zero
# always means that pins were read.
proc clock_pin_slew {limit} {
    set pins [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]]
    if {[llength $pins] == 0} { error "clock_pin_slew: no clock pin found" }
    set over 0
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} { error "clock_pin_slew: no slew at [get_full_name $pin]" }
        if {$slew > $limit} { incr over }
        if {$slew > $worst} { set worst $slew }
    }
    return [list [llength $pins] $over $worst]
}
