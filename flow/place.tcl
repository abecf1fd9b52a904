# Placement repair of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

read_db $build_dir/5_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the slow corner and the constraints
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
# Leave scan_en free, so that it is buffered and the scan paths get hold repair
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $rc_script
set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_top_layer $routing_adjustment
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_tns
report_wns

# Repair slew, capacitance, fanout and long wires
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100
detailed_placement
# No optimize_mirroring, which did not repeat from one database after the clock tree
check_placement -verbose
estimate_parasitics -placement

# Report timing and area
set report $report_dir/place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
puts [exec head -6 $report]

# Stop on an unconstrained endpoint, a register without a clock or a loop
set setup_report $report_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
if { [file size $setup_report] > 0 } {
  puts [exec head -20 $setup_report]
  error "place: check_setup found problems, see $setup_report"
}
write_db $build_dir/5_place.odb
