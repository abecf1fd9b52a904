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

# Read the routed wires' parasitics, extracted in a session of their own.
# Placement estimates come first, so that the nets that the repair changes are
# estimated from placement and not from routing guides, which the resizer cannot
# rebuild on a routed database (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $build_dir/8_route.spef
read_spef -corner fast $build_dir/8_route.spef

set report $report_dir/eco_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
puts "Timing on the extracted routes before the ECO:"
puts [exec cat $report]

# Note each net's pins and their shapes in place, to find the nets that the ECO touches.
# A threshold twin keeps its pin shapes and its wires, but an upsized cell does not.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set box [[$iterm getMTerm] getBBox]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins $block]
set cells_before [llength [$block getInsts]]
set masters_before [dict create]
set locations_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set locations_before [$inst getName] [$inst getLocation]
}

# Find instances by the names that timing reports print, without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc instance_of_pin {name} {
  set slash [string last / $name]
  if { $slash < 0 || ![dict exists $::instances [string range $name 0 [expr {$slash - 1}]]] } {
    return NULL
  }
  return [dict get $::instances [string range $name 0 [expr {$slash - 1}]]]
}

# Give the next stronger cell of the same function and threshold, or NULL
proc stronger_master {master} {
  if { ![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(S?L)$} [$master getName] -> function drive suffix vt] } {
    return NULL
  }
  set strength [string map {p .} $drive]
  set best NULL
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if { ![regexp "^${function}x(\[0-9p\]+)f?_ASAP7_75t_${vt}\$" $name -> other] || [string match *p* $other] } {
        continue
      }
      set other_strength [string map {p .} $other]
      if { $other_strength > $strength && ($best eq "NULL" || $other_strength < $best_strength) } {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}

# Bring each port register back within 5% of the period of the mean clock arrival at SS,
# which the port budgets count from. A register clocked that much earlier gets a buffer
# ahead of its clock pin, before hold repair sees its paths. This session read the pass-
# through's out_valid register 15 ps later than sign-off's own timing at SS did, so the
# margin is 15 ps.
set clk_period [get_property [get_clocks clk] period]
set skew_limit [expr {0.05 * $clk_period - 15.0}]
set mean_arrival [mean_clock_arrival clk slow]
set clk_inputs [get_ports {pt_in_* rnd_data* rnd_first rnd_valid s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready rst_n}]
set clk_outputs [get_ports {pt_out_* rnd_ready s_axis_tready m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set port_registers [concat \
  [get_fanout -from $clk_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $clk_outputs -flat -startpoints_only -only_cells]]
set delayed 0
foreach cell [lsort -unique $port_registers] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $clock_pin eq "" || [string match ICG* [get_property $cell ref_name]]
       || [get_property $clock_pin arrival_max_rise] eq "" } {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  if { $mean_arrival - $arrival > $skew_limit } {
    insert_buffer -buffer_cell $hold_buffer_master -load_pins $clock_pin \
      -buffer_name clock_skew_$delayed -net_name clock_skew_net_$delayed
    [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
    puts [format "Port register %s clocked %.1f ps before the mean of %.1f ps, delayed" \
      [get_full_name $cell] [expr {$mean_arrival - $arrival}] $mean_arrival]
    incr delayed
  }
}

# Repair hold with buffers where the extracted figures miss the block's hold margin, to
# that margin and the reroute allowance. Where every path meets the margin, no buffer is
# added, so that no net needs routing again.
set worst_hold [worst_slack -min]
if { $worst_hold < $hold_margin } {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin [expr {$hold_margin + $eco_reroute_allowance}] -setup_margin 2
  set_dont_use [get_lib_cells $hold_delay_cells]
} else {
  puts [format "Hold %.2f ps meets the margin of %.1f ps, no hold repair" $worst_hold $hold_margin]
}

# Repair setup by threshold swaps alone. An SLVT twin has the footprint and pins of its
# LVT cell, so the swap needs no new wires, and the resizer's own setup repair cannot
# run here, as it rebuilds changed nets from routes that it cannot read (RSZ-0074).
set swaps 0
set swap_margin [expr {$setup_margin + $eco_reroute_allowance}]
for {set round 0} {$round < 6} {incr round} {
  set swapped_now 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $swap_margin -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [instance_of_pin [get_full_name $pin]]
      if { $inst eq "NULL" } {
        continue
      }
      set master [[$inst getMaster] getName]
      set output [$inst getFirstOutput]
      if { ![regexp {^(.*_ASAP7_75t_)L$} $master -> base] || [string match ICG* $master]
           || ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK") } {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}SL]
      if { $twin ne "NULL" } {
        $inst swapMaster $twin
        incr swapped_now
      }
    }
  }
  puts "Setup swap round $round: $swapped_now cells to SLVT"
  incr swaps $swapped_now
  if { $swapped_now == 0 } {
    break
  }
}

# Repair slew by a stronger driver on each net whose pins exceed the limit at any corner.
# The resizer's own repair would buffer, which it cannot do on a routed database (RSZ-0074),
# and this comes after the hold repair, which stops on the swapped drivers' nets (EST-0104).
# Up to three rounds, since one step from BUFx10 to BUFx12 left a net of 98 loads 10 ps
# over the limit at FF.
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set upsized_now 0
  foreach scene {slow fast} {
    tee -variable slew_log -quiet [list report_check_types -max_slew -violators -scenes $scene]
    set drivers {}
    foreach line [split $slew_log "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
        set inst [instance_of_pin $pin]
        if { $inst eq "NULL" } {
          continue
        }
        set load [$inst findITerm [lindex [split $pin /] end]]
        set driver [[$load getNet] getFirstOutput]
        if { $driver ne "NULL" && [lsearch -exact $drivers [$driver getInst]] < 0 } {
          lappend drivers [$driver getInst]
        }
      }
    }
    foreach inst $drivers {
      set stronger [stronger_master [$inst getMaster]]
      if { $stronger ne "NULL" } {
        puts "Slew: [$inst getName] [[$inst getMaster] getName] to [$stronger getName]"
        $inst swapMaster $stronger
        incr upsized
        incr upsized_now
      }
    }
  }
  if { $upsized_now == 0 } {
    break
  }
}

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

# Take the wires off every net whose pins changed or moved
set changed {}
dict for {name entries} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries } {
    continue
  }
  lappend changed [$block findNet $name]
}

# Take the wires off every net that runs on M1 or M2, or has a V1 via, over a new, resized
# or moved cell as well. Such a net keeps no routing guide below, so the router cannot
# move it off the cell's pins and leaves the short (a moved clock buffer under four nets'
# vias left 194 violations and DRT-1231 on ed486a9's layout). A threshold swap keeps the
# cell's layout, so it does not count.
set placed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [$inst getLocation] ne [dict get $locations_before $name]
       || [regsub {_S?L$} [dict get $masters_before $name] {}] ne [regsub {_S?L$} [[$inst getMaster] getName] {}] } {
    set box [$inst getBBox]
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set boxes_by_row [dict create]
foreach box $placed_boxes {
  lassign $box x0 y0 x1 y1
  for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
    dict lappend boxes_by_row $row $box
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set covered 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed $net] >= 0 } {
    continue
  }
  set over 0
  $path_iterator begin [$net getWire]
  while { !$over && [$path_iterator getNextPath $path] } {
    while { !$over && [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" } {
          continue
        }
      } elseif { [[$shape getTechLayer] getName] ni {M1 M2} } {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set row [expr {$y0 / $row_height}]} {!$over && $row <= $y1 / $row_height} {incr row} {
        if { ![dict exists $boxes_by_row $row] } {
          continue
        }
        foreach box [dict get $boxes_by_row $row] {
          lassign $box bx0 by0 bx1 by1
          if { $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
            set over 1
            break
          }
        }
      }
    }
  }
  if { $over } {
    lappend changed $net
    incr covered
  }
}

# Route those nets again
foreach net $changed {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO reroutes [llength $changed] nets, $covered of them for wires over the cells that it placed"

# Route the changed nets, when there are any: threshold swaps alone change no wire.
# The router stops with DRT-1231 where an untouched net's wire ends on a pin whose access
# points all lie outside the router's window, which on ed486a9's layout and the next met
# SE and SI pins of scan flops that the ECO had not touched. Such a pin's net is then
# routed again as well, and the route is repeated.
set drc_report $report_dir/eco_drc.rpt
file delete -force $drc_report
set route_attempts 0
while { [llength $changed] } {
  incr route_attempts
  global_route -allow_congestion

  # Keep the guides of the rerouted nets alone.
  # With the guides of every net, the detailed router lays all nets again over their own wires.
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      $net clearGuides
    }
  }
  if { ![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]}] } {
    break
  }
  if { $route_attempts >= 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin] } {
    error "eco: detailed route failed in attempt $route_attempts, see the log"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  puts "ECO: no access point for $pin in attempt $route_attempts, routing [$net getName] again as well"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [lsearch -exact $changed $net] < 0 } {
    lappend changed $net
  }
}
if { ![llength $changed] } {
  puts "ECO changed no pin, so the routing stands"
}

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
puts $stream "\nAfter the ECO: $delayed port registers delayed, $upsized drivers upsized for slew, $swaps threshold swaps, [llength $changed] nets rerouted ($covered for wires over placed cells), $violations routing violations, $antenna_nets antenna nets, $route_attempts route attempts"
close $stream
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
set stream [open $report]
puts [join [lrange [split [read $stream] "\n"] 0 10] "\n"]
close $stream

if { $violations > 0 || $antenna_nets > 0 } {
  error "eco: $violations routing violations and $antenna_nets antenna nets, see $report_dir"
}
