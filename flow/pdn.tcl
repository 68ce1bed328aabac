# Ray engine power grid

source flow/settings.tcl
set_thread_count $threads
read_db $flow_dir/2_floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Strap sizes
# Logic: 50,000 cells at 1.1 GHz, about 1.2 uW a cell, give 60 mW over the
# 26,000 um2 beside the macros, 3.3 uA/um2 at 0.7 V. A VDD rail (M1 and M2 in
# parallel, 70 and 46 ohm/um, so 28 ohm/um) serves 0.54 um of rows and carries
# 1.8 uA/um. Fed from both ends by M9 straps P apart it drops 1.8e-6 x 28 x P^2 / 8,
# so P = 5.4 um gives 0.2 mV. A crossing feeds 10 uA through 4 cuts on V2 to V8
# (one on V5), about 40 ohm, 0.4 mV.
# A macro takes 3 mW (4.3 mA) through its M5 straps into the M8 straps over it,
# 30 or more of each net on the smallest macro, each 0.14 mA over at most 2.7 um of
# 0.08 um M8 (4.3 ohm/um) to the next M9 strap, 1.6 mV.
# M9 (0.4 ohm/sq) at 0.4 um on a 5.4 um pitch is 1 ohm/um a strap. Fed over its
# whole length, as the block pins on M9 are, it adds nothing, so the block's own
# drop stays near 0.3% of the 2% budget and the rest is left to the top's feed.
# The pitch also puts both nets over every channel and over the 8.36 um tap banks.
set m9_width 0.4
set m9_pitch 5.4
set m8_width 0.08
set m8_pitch 1.08
set rail_pitch 0.54

# Build the core grid
# M8 straps are narrow and sit midway between two rails. A wider strap would cover
# rails of the other net and block every via stack to them.
# The offset names the strap's centre line: 0.135 um is half the 0.27 um between a
# rail and the next one of the other net. A strap centred 0.095 um from its rail
# stood 35 nm from the M8 pads of the rail's own via stacks (the deck wants 40 nm,
# M8.S.1) and its V8 cuts too near theirs (57 nm, V8.S.1-2); centred midway both
# are 75 nm clear of the pads on either side.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset 0.135
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
    -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}

# Set the cut pitches the deck needs
# Default via arrays above M6 break the via spacing rules (V6 and V8), so every
# connection through those layers uses a 0.114 um cut pitch.
# The stacks from the rails to M9 are one cut wide. Four cuts wide (the default for
# a 0.4 um strap), their M3 and M4 pads were 0.37 um long and took three M3 tracks
# under every M9 strap, every 0.54 um, and detailed routing ended with spacing
# markers between such a VSS pad and a signal wire beside it (4 on M3 in run
# route-third, 8 in route-first). The V5 cut of each stack was a single cut
# already, so the stack's resistance barely changes.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grid
# The SRAM supply pins are M4 bars across each macro. M5 straps cross them and
# reach the core M8 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.4 -spacing 1.08 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114

pdngen

# Check both supplies
foreach net {VDD VSS} {
    puts "Checking the $net grid"
    check_power_grid -net $net -error_file $flow_dir/3_pdn_$net.rpt
}

# Write the database
write_db $flow_dir/3_pdn.odb
