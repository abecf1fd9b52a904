# Parasitics of the routed nfu for the timing ECO

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

# Extract in a session of its own, since extraction drops the router's patches
# from the database that it reads
read_db $build_dir/8_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
