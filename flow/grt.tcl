# Global routing of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

read_db $build_dir/6_cts.odb
set block [ord::get_db_block]

# Set the layers and their adjustment
set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_top_layer $routing_adjustment

# Route, keeping a congested result so that the gcell list shows where.
# The router writes that list only when some gcell overflows.
set congested_cells $report_dir/grt_congested_cells.rpt
file delete -force $congested_cells
pin_access
tee -variable route_log [list global_route -congestion_report_file $congested_cells \
  -congestion_iterations 50 -allow_congestion -verbose]

# Read the usage table and the overflow count from the router's log
proc route_usage {route_log} {
  set overflow ""
  set table {}
  set in_table 0
  foreach line [split $route_log "\n"] {
    if { [string match "Layer *Resource*Demand*" $line] } {
      set in_table 1
      set table {}
    }
    if { $in_table } {
      lappend table $line
    }
    if { [regexp {^Total\s.*/\s*(\d+)\s*$} $line -> total] } {
      set overflow $total
      set in_table 0
    }
  }
  if { $overflow eq "" } {
    error "grt: the router printed no usage table"
  }
  return [list $overflow [join $table "\n"]]
}

lassign [route_usage $route_log] overflow table
puts "Global route overflow: $overflow"

# Check the antenna rules on the routing guides
set antenna_nets [check_antennas -report_file $report_dir/grt_antenna.rpt]

# Load the slow and fast corners and the constraints of the built tree
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
source $rc_script
set ::scan_en_free 1
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set report $report_dir/grt_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "Timing on the first routes:"
puts [exec cat $report]

# Repair what the routes' parasitics show, then route every net again.
# The incremental reroute took a tree of mixed buffer sizes to an edge usage of 65,535
# (GRT-0228), a count that had gone below zero, so the repaired design is routed afresh.
set_dont_use $dont_use_cells
set cells_before [llength [$block getInsts]]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement -verbose
tee -variable route_log [list global_route -congestion_report_file $congested_cells \
  -congestion_iterations 50 -allow_congestion -verbose]
estimate_parasitics -global_routing
puts "Repair on the routes added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Write the usage table and the overflow of the repaired routes
lassign [route_usage $route_log] overflow table
set congestion_report $report_dir/grt_congestion.rpt
set stream [open $congestion_report w]
puts $stream $table
puts $stream "\nGlobal route overflow: $overflow"
puts $stream "Nets breaking antenna rules on the first routes: $antenna_nets"
close $stream
puts "Global route overflow after repair: $overflow"

# Report timing on the routes, setup at the slow corner and hold at the fast one
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
puts [exec head -4 $report]

write_db $build_dir/7_grt.odb

# Fail on overflow, after writing the database for a look at it
if { $overflow > 0 } {
  error "grt: $overflow overflowing gcell edges, see $congestion_report"
}
