# Detailed routing of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

read_db $build_dir/7_grt.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_top_layer $routing_adjustment

# Repair antennas on the guides, with diodes, and route the repairs globally
set antenna_nets [check_antennas]
puts "Nets breaking antenna rules on the guides: $antenna_nets"
if { $antenna_nets > 0 } {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# Route in detail
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count what the router left
set violations 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $stream
}
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]
set report $report_dir/route_summary.rpt
set stream [open $report w]
puts $stream "Routing violations: $violations"
puts $stream "Nets breaking antenna rules: $antenna_nets"
close $stream
puts [exec cat $report]

write_db $build_dir/8_route.odb

# Fail on what the router left, after writing the database for a look at it
if { $violations > 0 || $antenna_nets > 0 } {
  error "route: $violations routing violations and $antenna_nets antenna nets, see $report_dir"
}
