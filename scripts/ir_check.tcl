# Static drop check of nfu with the planned memory power

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set power_file [expr {[info exists ::env(POWER_FILE)] ? $::env(POWER_FILE) : "build/signoff/nfu/power/instances.tsv"}]
set ir_limit_pct 2.0
file mkdir $report_dir

puts "ir: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the sheet resistance of M7, since the platform leaves them at zero.
# Liberty stays out, so that the solver takes only the powers given below.
set top_signal_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $top_signal_ohms
}

# Charge each cell the workload power that sign-off measured, and each memory the
# 1.5 mW that the drop limit assumes, in place of its Liberty view's figure
if { ![file exists $power_file] } {
  error "ir: FAIL, $power_file is missing, run the sign-off power check first"
}
set stream [open $power_file]
gets $stream header
if { [lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w" } {
  error "ir: FAIL, $power_file has an unknown header: $header"
}
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set cell_watts 0.0
set charged 0
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] name cell internal switching leakage total
  if { ![dict exists $by_name $name] } {
    error "ir: FAIL, instance $name of the power file is not in the layout"
  }
  set inst [dict get $by_name $name]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $total
  set cell_watts [expr {$cell_watts + $total}]
  incr charged
}
close $stream
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
    incr macro_count
  }
}
puts [format "ir: %d instances at %.3f mW from the workload, %d memories at %.2f mW" $charged \
  [expr {$cell_watts * 1e3}] $macro_count $macro_power_mw]

# Feed each rail from its bumps, as in signoff/nfu_bumps.toml
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows [expr {max(1, round($die_height / $bump_pitch))}]
set report_file $report_dir/ir_check.rpt
set report [open $report_file w]
puts $report [format "Static drop at TT, %.2f V, workload cell power %.3f mW, %d memories at %.2f mW" \
  $supply_voltage [expr {$cell_watts * 1e3}] $macro_count $macro_power_mw]
set failures 0
foreach {net voltage shift} [list VDD $supply_voltage -0.25 VSS 0.0 0.25] {
  set_pdnsim_net_voltage -net $net -voltage $voltage

  # Make the bump pads the net's only pins, each the part of a top strap under a pad
  set supply [$block findNet $net]
  set straps {}
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq $supply_top_layer } {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set port [lindex [$supply getBTerms] 0]
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set top_layer [$tech findLayer $supply_top_layer]
  set pads 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {($column + 0.5) * $die_width / $columns + $shift * $bump_pitch}]
      set y [expr {($row + 0.5) * $die_height / $rows}]
      set pad [list [expr {round(($x - $bump_pad / 2) * $dbu)}] [expr {round(($y - $bump_pad / 2) * $dbu)}] \
        [expr {round(($x + $bump_pad / 2) * $dbu)}] [expr {round(($y + $bump_pad / 2) * $dbu)}]]
      set bpin [odb::dbBPin_create $port]
      set pieces 0
      foreach strap $straps {
        set x0 [expr {max([lindex $strap 0], [lindex $pad 0])}]
        set y0 [expr {max([lindex $strap 1], [lindex $pad 1])}]
        set x1 [expr {min([lindex $strap 2], [lindex $pad 2])}]
        set y1 [expr {min([lindex $strap 3], [lindex $pad 3])}]
        if { $x0 < $x1 && $y0 < $y1 } {
          odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
          incr pieces
        }
      }
      if { $pieces == 0 } {
        error "ir: FAIL, no $net strap under the pad at $x $y"
      }
      $bpin setPlacementStatus FIRM
      incr pads
    }
  }
  puts "ir: $net fed at $pads bump pads"

  # Solve and find the worst node
  analyze_power_grid -net $net -voltage_file $report_dir/ir_check_$net.voltage.csv
  set worst 0.0
  set nodes 0
  set stream [open $report_dir/ir_check_$net.voltage.csv]
  gets $stream
  while { [gets $stream line] >= 0 } {
    set drop [expr {abs($voltage - [lindex [split $line ,] end])}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $stream
  if { $nodes == 0 } {
    error "ir: FAIL, the solver wrote no node voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$percent <= $ir_limit_pct ? "PASS" : "FAIL"}]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  set line [format "%s  %s worst drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%" $verdict $net \
    [expr {$worst * 1e3}] $percent $supply_voltage $ir_limit_pct]
  puts $report $line
  puts "ir: $line"
}
close $report
if { $failures } {
  error "ir: FAIL, $failures rails over the limit, see $report_file"
}
puts "ir: PASS"
