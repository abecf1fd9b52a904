# Clock tree of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads
file mkdir $report_dir

read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# Load the slow and fast corners and the constraints
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
# Leave scan_en free, so that it is buffered and the scan paths get hold repair
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $rc_script
# Estimate clock wires on M5 at 19 ohm/um, where the tree runs, not at the platform's 51
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer
set_global_routing_layer_adjustment $signal_min_layer-$signal_top_layer $routing_adjustment
set_dont_use $dont_use_cells
set cells_before [llength [$block getInsts]]

# Take the memory clock pins off the clock nets.
# The tree builder would put them on a macro tree of their own, clocked well apart from
# the registers that feed them, so they are hung on the register tree once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL" } {
      continue
    }
    dict lappend memory_clock_pins $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Disconnected the clock pins of [dict size $memory_clock_pins] memories"

# Build the trees
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
set clock_buffers [lmap size {4 6f 8 12} { string cat BUFx$size _ASAP7_75t_ $primary_vt }]
# A strong root, and with M5 wires insertion near 300 ps on a block this size.
# Leaf buffers are chosen at 30% of their capacitance limit rather than the default 1%,
# which takes BUFx4 for most leaves. The tree above the clock gates runs in idle, and as
# BUFx12 alone it drew about 1.8 mW of the block's 2.9 mW there.
# Leaves of at most 20 sinks within 30 um, so that each leaf net stays short and its clock pin slew low
# No non-default rule, since repair after the tree can stop on it with ODB-0445
# No dummy loads, since the builder finds no layout for its inverter (CTS-0118)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_buffer \
  -sink_buffer_max_cap_derate 0.3 \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Give each memory a leaf buffer of its own, fed from the branch above the nearest register leaf.
# On a register leaf itself, the memory's pin load and wire clocked it 80 ps after the registers,
# and fed from higher up, the memories' wires slowed the whole branch.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set memory_index 0
dict for {inst pins} $memory_clock_pins {
  lassign [lindex $pins 0] first_pin root_name

  # Collect the leaves of the register tree, the nets with registers on them
  set pending [list [$block findNet $root_name]]
  set leaves {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set master [[$load getInst] getMaster]
      if { [string match BUF* [$master getName]] } {
        set output [[$load getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      } elseif { [$master isSequential] && ![string match ICG* [$master getName]] } {
        set has_register 1
      }
    }
    if { $has_register } {
      lappend leaves $net
    }
  }

  # Pick the leaf whose buffer is nearest the memory's clock pin
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set leaf_buffer ""
  set best_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if { $leaf_buffer eq "" || $distance < $best_distance } {
      set leaf_buffer [$driver getInst]
      set best_distance $distance
    }
  }
  if { $leaf_buffer eq "" } {
    error "cts: no register leaf of $root_name found for [$inst getName]"
  }
  set branch [[$leaf_buffer findITerm A] getNet]

  # Add the buffer just off the pin edge and move the pins onto its net
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$memory_index]
  $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_memory_$memory_index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf_net
  foreach entry $pins {
    [lindex $entry 0] connect $leaf_net
  }
  puts "Clocked [$inst getName] from [$branch getName] through [$buffer getName]"
  incr memory_index
}
global_connect

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Move each clock leaf buffer that legalization left far from its registers back among
# them. Some branch points of the gated trees fell on memories and their halos, and the
# legalizer put their buffers up to 50 um away, which took the clock pin slew at TT over
# 60 ps. This was once done in the ECO, on the routed database, where a moved BUFx12
# landed under the routed wires of nets that kept them, and the router could not clear
# the shorts (DRT-1231 and 194 violations on ed486a9's layout). Here the legalization
# below places the moved buffers ahead of routing.
set clock_buffer_reach 15.0
set moved [dict create]
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] || [$inst getFirstOutput] eq "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      set sinks {}
      break
    }
    lappend sinks [lrange [$iterm getAvgXY] 1 2]
  }
  if { ![llength $sinks] } {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / double([llength $sinks]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
  lassign [[$inst getFirstOutput] getAvgXY] found driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  if { $distance > $clock_buffer_reach } {
    $inst setLocation $x $y
    dict set moved [$inst getName] $distance
    puts [format "Clock buffer %s moved %.1f um to its %d loads" [$inst getName] $distance [llength $sinks]]
  }
}

# Give each register that hangs far from its clock driver a leaf buffer of its own,
# halfway along. The tree builder hung the pass-through's lone out_valid register on a
# branch net 81 um away, and its clock pin slew at TT reached 65.9 ps against 60 ps.
# Every other register clock pin of that build stayed within the limit.
set clock_pin_reach 50.0
set clock_leaf_master BUFx4_ASAP7_75t_$primary_vt
set far_pins {}
foreach clock_pin [get_pins */CLK] {
  set clock_iterm [sta::sta_to_db_pin $clock_pin]
  if { [$clock_iterm getNet] eq "NULL" } {
    continue
  }
  set clock_net [$clock_iterm getNet]
  set driver [$clock_net getFirstOutput]
  if { [$clock_net getSigType] ne "CLOCK" || $driver eq "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
  if { $distance > $clock_pin_reach } {
    lappend far_pins [list $clock_pin $clock_iterm $distance [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]]
  }
}
set reach_buffers 0
foreach far $far_pins {
  lassign $far clock_pin clock_iterm distance x y
  set inst [$clock_iterm getInst]
  insert_buffer -buffer_cell $clock_leaf_master -load_pins $clock_pin \
    -buffer_name clock_reach_$reach_buffers -net_name clock_reach_net_$reach_buffers
  set new_net [$clock_iterm getNet]
  $new_net setSigType CLOCK
  set buffer [[$new_net getFirstOutput] getInst]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Register %s %.1f um from its clock driver, buffered halfway" [$inst getName] $distance]
  incr reach_buffers
}

detailed_placement
estimate_parasitics -placement


# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cells_tree [llength [$block getInsts]]
puts "Clock tree added [expr {$cells_tree - $cells_before}] cells"

# Report the tree
set report $report_dir/cts_clock.rpt
report_clock_latency -scenes slow -digits 1 > $report
report_clock_latency -scenes fast -digits 1 >> $report
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -format end -group_path_count 1 > $report_dir/cts_pre_repair.rpt
report_checks -path_delay min -scenes fast -format end -group_path_count 1 >> $report_dir/cts_pre_repair.rpt
report_wns >> $report_dir/cts_pre_repair.rpt
report_tns >> $report_dir/cts_pre_repair.rpt
report_worst_slack -min >> $report_dir/cts_pre_repair.rpt

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
set cells_setup [llength [$block getInsts]]

# Repair hold with both corners loaded.
# Leave 10 ps over the fast corner, for the extracted wires and the flat timing at the top.
# Most misses left after the chain order are input ports, whose minimum delay is 0 ps from
# the mean clock arrival, and memory inputs, with 50 ps of hold in the kit's view. The kit's
# delay cells give such paths 20 to 40 ps in one cell, so hold repair may use them.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells $hold_delay_cells]
estimate_parasitics -placement

# Mend the hold misses that repair leaves (RSZ-0064) with a buffer ahead of each endpoint.
# Only endpoints with setup slack to spare get one, so that no setup path is lengthened.
set mend_index 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  if { ![llength $endpoints] } {
    break
  }
  set mended 0
  foreach pin $endpoints {
    if { [get_property [get_pins $pin] slack_max] < 40 } {
      continue
    }
    insert_buffer -buffer_cell $hold_buffer_master -load_pins [get_pins $pin] \
      -buffer_name hold_mend_$mend_index -net_name hold_mend_net_$mend_index
    incr mend_index
    incr mended
  }
  puts "Hold mend round $round: [llength $endpoints] endpoints below zero, $mended buffered"
  estimate_parasitics -placement
}
unset -nocomplain path

detailed_placement
# No optimize_mirroring: from one database it mirrored 16,957 cells in one run and 16,956
# in another, so builds of one commit did not repeat
check_placement -verbose
estimate_parasitics -placement
set cells_after [llength [$block getInsts]]

# Report timing after repair
set report $report_dir/cts_timing.rpt
set stream [open $report w]
puts $stream "Cells: placed $cells_before, tree [expr {$cells_tree - $cells_before}], setup repair [expr {$cells_setup - $cells_tree}], hold repair [expr {$cells_after - $cells_setup}]"
close $stream
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
puts [exec head -9 $report]
report_clock_skew -setup -scenes slow -digits 1 >> $report_dir/cts_clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_clock.rpt

write_db $build_dir/6_cts.odb
