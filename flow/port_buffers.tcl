# Ray engine port buffers

# List the ports that lack a buffer of their own
# An input must drive one buffer alone, and an output must be driven by a buffer
# that drives nothing else. ASAP7's buffers and delay cells are BUF* and HB*.
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set cells {}
        set driver ""
        foreach iterm [$net getITerms] {
            lappend cells [$iterm getInst]
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set buffered 0
        if {[llength $cells] == 1 && [llength [$net getBTerms]] == 1} {
            set buffered [regexp {^(BUF|HB)} [[[lindex $cells 0] getMaster] getName]]
        }
        if {!$buffered} { lappend ports $bterm }
    }
    return $ports
}

# Buffer the ports
# buffer_ports passes over clocks, inputs under case analysis and inputs that
# already drive a buffer among other loads, so those get insert_buffer. A clock
# port gets a strong buffer ahead of its tree.
proc buffer_every_port {buffer clock_buffer} {
    set block [ord::get_db_block]
    buffer_ports -inputs -outputs -buffer_cell $buffer
    set count 0
    foreach bterm [unbuffered_ports] {
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
        set master [expr {[$net getSigType] eq "CLOCK" ? $clock_buffer : $buffer}]
        insert_buffer -buffer_cell $master -net [$net getName] -location $location \
            -buffer_name port_buffer_[incr count]
    }
    return $count
}
