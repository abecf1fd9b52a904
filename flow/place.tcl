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

# Add the spare cells, a group at each point of a grid over the core.
# A point on a memory or its halo moves to the nearest edge outside it.
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set keepouts {}
set clearance [expr {round(($macro_halo + 0.5) * $dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc off_keepouts { x y keepouts } {
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set inside 1
        set steps [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $steps] 0] step x y
      }
    }
    if { !$inside } {
      break
    }
  }
  return [list $x $y]
}

# Tie every gate input and the flop's data pin low, and leave the outputs open.
# The gates are kept from repair. The flop is left free, since the tree builder stops on
# a dont_touch register, and is clocked by clk so that a change can use it as it stands.
set clock_net [[$block findBTerm clk] getNet]
set tie_master [[ord::get_db] findMaster ${spare_tie}_ASAP7_75t_$primary_vt]
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]
    lassign [off_keepouts $x $y $keepouts] x y
    set tie [odb::dbInst_create $block $tie_master spare_tie_${column}_${row}]
    set tie_net [odb::dbNet_create $block spare_low_${column}_${row}]
    [$tie getFirstOutput] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    foreach {kind cell count} $spare_group {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$primary_vt]
      for {set index 0} {$index < $count} {incr index} {
        set spare [odb::dbInst_create $block $master spare_${kind}_${column}_${row}_$index]
        foreach iterm [$spare getITerms] {
          if { [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] } {
            continue
          }
          if { [[$iterm getMTerm] getName] eq "CLK" } {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        incr spare_count
      }
    }
  }
}

# Connect the supplies first, since global_connect skips a dont_touch cell
global_connect
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] } {
    $inst setDoNotTouch 1
  }
}
puts "Added $spare_count spare cells in [expr {$columns * $rows}] groups"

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
