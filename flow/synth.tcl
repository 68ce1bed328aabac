# Ray engine synthesis
yosys -import

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting TOP ray_engine]
set out_dir [setting SYNTH_DIR build/synth]
file mkdir $out_dir

# Keep ABC scratch files on local disk
set ::env(TMPDIR) [setting TMPDIR /tmp]

# Libraries
# Synthesis maps to LVT only. SLVT is left to timing repair after placement, which
# swaps single cells on failing paths and is held to 35% of the cells there. Mapping
# to SLVT here would spread it over paths that meet timing anyway.
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform/lib/NLDM
set cell_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The clock gate wrapper names the RVT ICG, so its library is read for the ports only.
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list \
    $lib_dir/fakeram7_64x256.lib \
    $lib_dir/fakeram_256x128.lib \
    $lib_dir/fakeregfile_128x64.lib]

# Cells kept out of mapping
# DFFHQx4 is the only flop with a Q output and has no scan twin, so every flop
# must land on DFFHQN for the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# Read cells and macros as black boxes
foreach lib [concat $cell_libs [list $gate_lib] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set rtl_files [setting RTL_FILES ""]
if {$rtl_files eq ""} {
    set rtl_files [list rtl/re_pkg.sv]
    foreach file [lsort [glob rtl/*.sv]] {
        if {$file ne "rtl/re_pkg.sv"} { lappend rtl_files $file }
    }
}
log "Reading [llength $rtl_files] files, top $top"
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Name every register bit after the RTL signal bit it holds
# Registers are split into single-bit flops and named now, ahead of any optimization.
# Named at the end, a register that optimization had narrowed (the vectoring
# CORDICs' angle registers, whose low bits are constant in the first iterations) gave
# its remaining bits the indices of the narrowed cell, and a bit that also drives an
# array (angle[i + 1]) could take that array's name: 315 registers then had no RTL
# partner or a wrong one (run route-first).
yosys proc
simplemap {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$dffsr} {t:$aldff}
yosys rename -wire {t:$_*DFF*}

# Elaborate, keeping the datapath units as modules
# Each unit is mapped by ABC with its own delay target below, so it must stay a
# module until then. Everything else is flattened into the top now.
set units {re_range re_gain re_tap_map re_tap_accum re_cordic_rot re_leg re_cordic_vec}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 $unit\$*
}
# Booth encoding took a fifth to a quarter of the cells off the multiply stages, and
# they were no slower.
# No -hieropt: with it, the sign extension of re_leg's 34-bit inputs into the
# horizontal CORDIC's 37-bit ports (37'(in_x)) came out wrong in bits 34 to 36, and the
# netlist's angle path differed from the RTL (build/exp/eq.tcl proves re_leg alone
# equivalent to the RTL without it and unequal, in those six bits, with it).
synth -top $top -flatten -booth -run :fine

# Refuse latches
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*

# Map to gates without the generic ABC pass
# Adders keep the Brent-Kung carry tree of the stock techmap. Kogge-Stone made the
# CORDIC stages a third larger for speed that they do not need.
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print

# Name the remaining cells after the signals they drive
# Registers keep the names given above, since rename -wire leaves named cells alone.
yosys rename -wire
opt -purge

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
# ABC's map keeps the adder trees and recovers area only on paths shorter than the
# target. With one target for the whole design it either left the control logic
# larger than needed or turned the carry trees of the datapath into ripple chains,
# so each unit gets its own target. ABC's own delay estimate here reads far above
# OpenSTA's at SS, so the targets were set from the slack measured on the netlist.
# Below about 700 ps ABC maps the unit for its least delay.
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
set unit_targets [setting ABC_UNIT_TARGETS {
    re_range      1000
    re_gain       1000
    re_tap_map    650
    re_leg        650
    re_cordic_rot 750
    re_cordic_vec 1000
    re_tap_accum  1404
}]
foreach {unit target} $unit_targets {
    log "ABC target $target ps for $unit"
    abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file \
        -D $target $unit\$*
}

# Map the control logic in the top loosely
# A target of the period plus 500 ps kept about 200 ps at SS in the control logic.
set period [setting CLOCK_PERIOD 904.2]
set abc_target [setting ABC_TARGET [expr {round($period + 500)}]]
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file \
    -D $abc_target $top

# Flatten the mapped units
# Register names take the instance path as a prefix, as in flat synthesis.
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Check and write
tee -o $out_dir/check.txt check -assert -mapped
write_verilog -noexpr -nohex -nodec $out_dir/$top.v

# Report cells
tee -o $out_dir/cells_by_type.txt stat {*}$liberty_args -liberty $gate_lib
set total [llength [split [string trim [tee -q -s result.string select -list $top/c:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list $top/t:DFFHQN*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list $top/t:ICG*]] "\n"]]
set macros [llength [split [string trim [tee -q -s result.string select -list $top/t:fake*]] "\n"]]
set report [open $out_dir/cells_report.txt w]
puts $report "top        $top"
puts $report "cells      $total"
puts $report "registers  $flops"
puts $report "clock gates $gates"
puts $report "macros     $macros"
close $report
set count [open $out_dir/cells.txt w]
puts $count $total
close $count
log "Cells $total, registers $flops, clock gates $gates, macros $macros"
