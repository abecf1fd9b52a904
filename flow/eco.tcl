# Timing ECO of nfu on the routed database

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

read_db $build_dir/8_route.odb
set block [ord::get_db_block]

# Load the slow and fast corners and the constraints of the built tree
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_top_layer $routing_adjustment
set_dont_use $dont_use_cells

# Read the routed wires' parasitics, extracted in a session of their own
read_spef -corner slow $build_dir/8_route.spef
read_spef -corner fast $build_dir/8_route.spef

set report $report_dir/eco_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "Timing on the extracted routes before the ECO:"
puts [exec cat $report]

# Note each net's pins and their places, to find the nets that the ECO touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins $block]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair hold first, then setup, with a few picoseconds over the extracted figures.
# The routing guides are dropped first, so that changed nets are estimated from placement,
# since the resizer cannot rebuild trees from guides on nets that the detailed router
# laid differently (RSZ-0074). Global routing runs afresh below.
foreach net [$block getNets] {
  $net clearGuides
}
repair_timing -hold -hold_margin 4 -setup_margin 2
repair_timing -setup -setup_margin 2 -skip_gate_cloning

# Legalize, moving only new and resized cells so that the rest of the routing stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
       && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Take the wires off every net whose pins changed or moved, and route those nets again
set changed {}
dict for {name entries} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
puts "ECO reroutes [llength $changed] nets"
global_route -allow_congestion

# Keep the guides of the rerouted nets alone.
# With the guides of every net, the detailed router lays all nets again over their own wires.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    $net clearGuides
  }
}
set drc_report $report_dir/eco_drc.rpt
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
set antenna_nets [check_antennas -report_file $report_dir/eco_antenna.rpt]

write_db $build_dir/8_eco.odb

# Report timing on the extracted routes after the ECO, now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set stream [open $report a]
puts $stream "\nAfter the ECO: [llength $changed] nets rerouted, $violations routing violations, $antenna_nets antenna nets"
close $stream
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
puts [exec tail -n +1 $report | head -20]

if { $violations > 0 || $antenna_nets > 0 } {
  error "eco: $violations routing violations and $antenna_nets antenna nets, see $report_dir"
}
