# Flow-only constraints for the scan shift hold repair
# Read by flow/shift_hold.tcl, never by sign-off, which reads
# constraints/ray_engine_shift.sdc as it stands.

source constraints/ray_engine_shift.sdc

# OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so
# with scan_en at 1 every register behind a gate would go untimed here. The case is
# lifted for the repair; sign-off times those registers with scan_en at 1.
unset_case_analysis [get_ports scan_en]
# scan_en stays high through the whole shift, so its own paths have no check in this mode.
set_false_path -from [get_ports scan_en]
# Register-to-register hold, SI hops included, is repaired in the func mode with the same
# hold requirement. Only the paths from the scan_in pins are left for this repair.
set_false_path -hold -from [all_registers]
