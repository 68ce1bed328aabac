# Ray engine scan chains

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the Vt flavours in the block
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]
        && $flavour ni $flavours} {
        lappend flavours $flavour
    }
}

# Read the slow and fast libraries
define_corners slow fast
foreach flavour [lsort $flavours] {
    foreach file [liberty_files $flavour SS] { read_liberty -corner slow $file }
    foreach file [liberty_files $flavour FF] { read_liberty -corner fast $file }
}
foreach master $macro_masters {
    read_liberty -corner slow $lib_dir/$master.lib
    read_liberty -corner fast $lib_dir/$master.lib
}
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Trace a clock net back to its port
# Buffers and clock gates are passed through, so every flop is put in the domain of
# the port that clocks it.
proc clock_port {net} {
    global clock_port_of
    set start [$net getName]
    if {[info exists clock_port_of($start)]} { return $clock_port_of($start) }
    set port ""
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {$port eq ""} { error "no clock port for net $start" }
    set clock_port_of($start) $port
    return $port
}

# Collect the scan flops
set flops {}
set domain_count {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    dict incr domain_count $domain
    lappend flops [list $inst $x $y $domain]
}
set flop_total [llength $flops]
puts "Scan flops: $flop_total ([join [lmap {d n} $domain_count {string cat "$d $n"}] {, }])"

# Order the scan ports from west to east
set chain_count 8
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }
    lappend port_order [list $chain [[$bterm getBBox] xMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $port_order] {lindex $entry 0}]

# Cut the core into strips of equal flop count
# Strip k, counted from the west, goes to the chain whose scan_in pin is k-th from
# the west, so the strips and their pins keep the same order.
set flops [lsort -integer -index 1 $flops]
set base [expr {$flop_total / $chain_count}]
set extra [expr {$flop_total % $chain_count}]
set strips {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$base + ($k < $extra ? 1 : 0)}]
    lappend strips [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
}

# Snake through a set of flops in bands of rows
# The band runs north when up is set and south otherwise, and each band turns back
# on the one before, so that the hops stay short.
set band_height [expr {4 * [$block micronsToDbu 0.27]}]
proc snake {members up} {
    global band_height
    set bands {}
    foreach flop $members {
        dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$up} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set band [lsort -integer -index 1 [dict get $bands $key]]
        if {!$east} { set band [lreverse $band] }
        lappend order {*}$band
        set east [expr {!$east}]
    }
    return $order
}

# Order each strip
# The chain climbs the strip's west half and comes back down its east half, so both
# ends lie at the south edge near the scan pins. Flops of the fabric clock go first,
# which leaves one domain crossing at most in a chain.
proc is_first_stage {inst} {
    set name [$inst getName]
    return [expr {[string match *stage1* $name]
        && ([string match u_resets.* $name] || [string match u_fifo.u_*_sync.* $name])}]
}
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $port_order $k]
    set strip [lindex $strips $k]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] \
                      [snake [lrange $strip $half end] 0]]
    set fabric [lsearch -all -inline -index 3 $order fabric_clk]
    set core [lsearch -all -inline -index 3 -not $order fabric_clk]
    set order [concat $fabric $core]

    # Keep a synchronizer's first stage off the chain end and off the lockup latch
    # The flop before the latch and the chain's last flop feed a latch or a port
    # beside their functional load, which a first stage must not: in run
    # route-second u_fifo.u_read_sync.stage1[3] fed scan_lockup_0_0 and sign-off's
    # crossing check failed on it. Such a flop trades places with the nearest
    # earlier flop of its domain that is no first stage.
    set ends [list [expr {[llength $order] - 1}]]
    if {[llength $fabric] && [llength $core]} { lappend ends [expr {[llength $fabric] - 1}] }
    foreach end $ends {
        if {![is_first_stage [lindex $order $end 0]]} continue
        set swapped 0
        for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
            set candidate [lindex $order $i]
            if {[lindex $candidate 3] eq [lindex $order $end 3]
                && ![is_first_stage [lindex $candidate 0]]} {
                set order [lreplace $order $i $i [lindex $order $end]]
                set order [lreplace $order $end $end $candidate]
                set swapped 1
                break
            }
        }
        if {!$swapped} { error "chain $chain: no flop to trade with [[lindex $order $end 0] getName]" }
    }
    dict set chains $chain $order
}

# Free the scan inputs from the tie net
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} { error "no scan_tie_low net: is this database already stitched?" }
$tie_net setDoNotTouch 0
set tie_insts {}
foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lappend tie_insts [$iterm getInst]
    } else {
        $iterm disconnect
    }
}

# Place a new cell at a point, for the legalizer to settle
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Find a cell's Vt flavour
proc flavour_of {inst} {
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

# Stitch each chain
# SDFH has QN only, so every stage inverts the shifted data. The lockup latch is open
# while the launching clock is low, so the capturing flop of the other domain sees
# the bit held for half a cycle.
set latches {}
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set flavour [flavour_of [lindex $order 0 0]]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavour]

    # Buffer the scan input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set previous_net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous_net
    set pin [$in_port getBBox]
    place_at $in_buffer [$pin xMin] [[$block getCoreArea] yMin]

    set previous ""
    set crossings 0
    set position 0
    foreach entry $order {
        incr position
        lassign $entry inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$crossings]
            # The output net takes the latch's name with _q, since Verilog keeps nets and
            # instances in one namespace and a netlist with both under one name would not
            # read back.
            set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${crossings}_q]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            place_at $latch [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]
            lappend latches [list $chain [$latch getName] [lindex $previous 3] $domain \
                [$launch getName] [$inst getName]]
            set previous_net $latch_net
            incr crossings
        }
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block scan_chain_${chain}_$position]
            $output connect $previous_net
        }
        set previous $entry
    }

    # End every chain on a core_clk flop
    # The func constraints give scan_out a budget on core_clk alone.
    if {[lindex $previous 3] ne "core_clk"} {
        error "chain $chain ends on [lindex $previous 0], clocked by [lindex $previous 3], not core_clk"
    }

    # Drive the scan output from the last flop
    # The port shared a tie net with constant loads in the netlist. The net keeps its
    # loads under a new name, and the port gets a buffer of its own.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_out [$out_port getNet]
    if {[string match scan_out* [$tie_out getName]]} { $tie_out rename logic_zero }
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm Y] connect $out_net
    set pin [$out_port getBBox]
    place_at $out_buffer [$pin xMin] [[$block getCoreArea] yMin]
}

# Remove the tie cell and its net
foreach inst $tie_insts { odb::dbInst_destroy $inst }
odb::dbNet_destroy $tie_net

# Legalize the new cells and repair the chain and enable nets
# The func constraints hold scan_en at 0, and repair leaves a constant net alone,
# so the case is lifted while repair buffers the enable's 17,000 loads.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

# Check the stitching
set errors 0
foreach chain [lsort -integer [dict keys $chains]] {
    foreach entry [dict get $chains $chain] {
        set si [[lindex $entry 0] findITerm SI]
        if {[$si getNet] eq "NULL"} { incr errors; puts "Unconnected SI on [[lindex $entry 0] getName]" }
    }
}
set stitched [tcl::mathop::+ {*}[lmap {chain order} $chains {llength $order}]]
if {$stitched != $flop_total} { incr errors; puts "Stitched $stitched of $flop_total flops" }
if {$errors} { error "scan stitching left $errors errors" }

# Write the database
write_db $flow_dir/4_1_scan.odb

# Report the chains
set report [open $flow_dir/scan_chains.rpt w]
puts $report "Scan chains: $chain_count, $flop_total SDFH flops, [llength $latches] lockup latches"
puts $report ""
puts $report "Every flop passes QN to the next SI, and the lockup latches and buffers do not invert."
puts $report "A bit shifted in at scan_in reaches flop k (counted from 1) inverted k - 1 times, and"
puts $report "leaves scan_out after as many shifts as the chain has flops, inverted once a flop."
puts $report "The full order is in scan_chains.order (chain, position, domain, instance)."
puts $report ""
puts $report [format "%-6s %-6s %-10s %-10s %-7s %-22s %s" Chain Flops Crossings Inversions Parity Domains "First and last flop"]
foreach chain [lsort -integer [dict keys $chains]] {
    set order [dict get $chains $chain]
    set length [llength $order]
    set crossings [llength [lsearch -all -index 0 $latches $chain]]
    set domains [join [lsort -unique [lmap entry $order {lindex $entry 3}]] ,]
    puts $report [format "%-6d %-6d %-10d %-10d %-7s %-22s %s" $chain $length $crossings $length \
        [expr {$length % 2 ? "odd" : "even"}] $domains [[lindex $order 0 0] getName]]
    puts $report [format "%-66s %s" "" [[lindex $order end 0] getName]]
}
puts $report ""
puts $report "Lockup latches"
puts $report [format "%-6s %-18s %-11s %-11s %s" Chain Latch From To "Launching flop -> capturing flop"]
foreach latch $latches {
    lassign $latch chain name from to launch capture
    puts $report [format "%-6d %-18s %-11s %-11s %s -> %s" $chain $name $from $to $launch $capture]
}
close $report

# Write the chain order for shift simulation
set order_file [open $flow_dir/scan_chains.order w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach entry [dict get $chains $chain] {
        puts $order_file "$chain [incr position] [lindex $entry 3] [[lindex $entry 0] getName]"
    }
}
close $order_file
puts "Wrote $flow_dir/4_1_scan.odb and $flow_dir/scan_chains.rpt"
