# Bump feed points of nfu for the drop analysis

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl

read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Split the die into squares of about one bump pitch and give each rail one bump in
# every square, the two a half pitch apart, as the floorplan estimate does
set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows [expr {max(1, round($die_height / $bump_pitch))}]
set half_pad [expr {$bump_pad / 2.0}]

set output signoff/nfu_bumps.toml
set stream [open $output w]
puts $stream "# Bump feed points, written by flow/bump_sources.tcl from the power grid"
puts $stream "# One bump per rail in each of $columns x $rows squares, fed over the $supply_top_layer straps under a $bump_pad um pad"
puts $stream ""
puts $stream "\[power\]"

foreach {net shift} {VDD -0.25 VSS 0.25} {
  # Collect the net's straps on the top layer
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $supply_top_layer } {
        continue
      }
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }

  # Put four points on every strap under each pad, along the strap
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set bump_x [expr {($column + 0.5) * $die_width / $columns + $shift * $bump_pitch}]
      set bump_y [expr {($row + 0.5) * $die_height / $rows}]
      set under 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        foreach step {-0.75 -0.25 0.25 0.75} {
          if { $vertical } {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {$bump_y + $step * $half_pad}]
            set across $x
            set across_center $bump_x
          } else {
            set x [expr {$bump_x + $step * $half_pad}]
            set y [expr {($y0 + $y1) / 2.0}]
            set across $y
            set across_center $bump_y
          }
          if { abs($across - $across_center) > $half_pad || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
            continue
          }
          lappend points [format {["%s", %.3f, %.3f]} $supply_top_layer $x $y]
          incr under
        }
      }
      if { $under == 0 } {
        error "bumps: no $net strap under the pad at $bump_x $bump_y"
      }
    }
  }
  puts "bumps: $net has [expr {$columns * $rows}] bumps and [llength $points] feed points"
  puts $stream "sources.$net = \["
  puts $stream "  [join $points ",\n  "]"
  puts $stream "\]"
}
close $stream
puts "bumps: wrote $output"
