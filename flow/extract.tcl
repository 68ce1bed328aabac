# Ray engine parasitics of the routed database

source flow/settings.tcl
set_thread_count $threads
set base [setting ECO_BASE 5_2_route]
read_db $flow_dir/$base.odb

# Extract parasitics
# The rules have one corner. The database is not written afterwards, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$base.spef
