# Route of the revision's changed nets

source [file dirname [info script]]/../flow/layout_platform.tcl
source [file dirname [info script]]/../flow/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

# Read the scratch layout, in which every net but those to route is special
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/2_scratch.def
set block [ord::get_db_block]
set to_route {}
set stream [open $build_dir/2_route_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "route: net $name is not in the scratch layout"
  }
  lappend to_route $net
}
close $stream
set released {}
if { [file exists $build_dir/2_released_nets.txt] } {
  set stream [open $build_dir/2_released_nets.txt]
  set released [split [string trim [read $stream]] "\n"]
  close $stream
}
puts "route: [llength $to_route] nets to route, [llength $released] of them held wires released"

# Route on M2 to M4 alone, the layers that the changed nets' old wires used
set route_bottom_layer M2
set route_top_layer M4
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_bottom_layer-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer $routing_adjustment

# Route, and note each held net that the router leaves a violation against. The held
# wire was laid while the spares' pins were free, and can take the only access to one of
# them. Such nets are routed again in the next attempt, which the make target runs.
global_route -verbose
set drc_report $report_dir/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set violations 0
set blocking {}
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net isSpecial] && [lsearch -exact $blocking $name] < 0 } {
        lappend blocking $name
      }
    }
  }
  close $stream
}

# A held net is routed again only where its wires lie within the route's layers, since its
# route would otherwise change a mask above them
set route_layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getName] eq $route_bottom_layer } {
    set in_range 1
  }
  if { $in_range } {
    lappend route_layers [$layer getName]
  }
  if { [$layer getName] eq $route_top_layer } {
    break
  }
}
foreach name $blocking {
  foreach special_wire [[$block findNet $name] getSWires] {
    foreach box [$special_wire getWires] {
      set layer [expr {[$box isVia] ? [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer] : [$box getTechLayer]}]
      if { [$layer getName] ni $route_layers } {
        error "route: the held wire of $name blocks a routed net, and runs on [$layer getName], outside $route_bottom_layer to $route_top_layer"
      }
    }
  }
}
if { [llength $blocking] } {
  set stream [open $build_dir/2_released_nets.txt a]
  foreach name $blocking {
    puts "route: the held wire of $name blocks a routed net, route it in the next attempt"
    puts $stream $name
  }
  close $stream
  error "route: $violations violations, [llength $blocking] against held nets, route again"
}

set unrouted {}
set layers [dict create]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $to_route {
  if { [$net getWire] eq "NULL" } {
    lappend unrouted [$net getName]
    continue
  }
  $path_iterator begin [$net getWire]
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        dict incr layers [$via getName]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set antenna_nets [check_antennas -report_file $report_dir/route_antenna.rpt]
set report $report_dir/route_summary.rpt
set stream [open $report w]
puts $stream "Nets routed: [llength $to_route]"
puts $stream "Routing layers: $route_bottom_layer to $route_top_layer"
puts $stream "Shapes of the routed nets by layer: [lsort -stride 2 -index 0 $layers]"
puts $stream "Routing violations: $violations"
puts $stream "Held nets routed again, their wires blocking a routed net: [llength $released] $released"
puts $stream "Nets left unrouted: [llength $unrouted] [lrange $unrouted 0 9]"
puts $stream "Nets breaking antenna rules: $antenna_nets"
puts $stream "Routed nets:"
foreach net $to_route {
  puts $stream "  [$net getName]"
}
close $stream
puts [exec cat $report]

# Write the routed scratch layout, from which the merge takes the routed nets
write_db $build_dir/2_route.odb
write_def $build_dir/2_route.def

# Fail on what the router left, after writing the database for a look at it
if { $violations > 0 || [llength $unrouted] > 0 || $antenna_nets > 0 } {
  error "route: $violations routing violations, [llength $unrouted] unrouted nets and $antenna_nets antenna nets, see $report_dir"
}
