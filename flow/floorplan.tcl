# Floorplan of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

read_db $build_dir/2_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "Cells %.1f um2, macros %.1f um2, core target %.1f um2" \
  $cell_area $macro_area $core_target]

# Size a 3:2 die whose core meets the target
set a $die_aspect_ratio
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set row_pairs [expr {round(($die_height - 2 * $m) / (2 * $row_height))}]
set core_height [expr {2 * $row_height * $row_pairs}]

# Raise the core so that its top edge lies on the M4 track pitch, as the memories
# flush with it keep their pins on track only then.
set bottom_rows [expr {round($m / $row_height)}]
while { ($bottom_rows + 2 * $row_pairs) % 8 != 0 } {
  incr bottom_rows
}
set bottom_margin [expr {$bottom_rows * $row_height}]
set die_height [expr {$bottom_margin + $core_height + $m}]
set core_width [expr {$site_width * round(($a * $die_height - 2 * $m) / $site_width)}]
set die_width [expr {$core_width + 2 * $m}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $bottom_margin [expr {$m + $core_width}] [expr {$bottom_margin + $core_height}]]
source $tracks_script
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the memories by master and hierarchy, with bus brackets and escapes dropped
proc find_macros { master pattern } {
  set found {}
  foreach inst $::macros {
    set name [string map {\\ "" [ "" ] ""} [$inst getName]]
    if { [[$inst getMaster] getName] eq $master && [string match $pattern $name] } {
      lappend found $inst
    }
  }
  return [lsort -command { apply {{x y} { string compare [$x getName] [$y getName] }} } $found]
}
set tables {}
foreach lane {0 1 2 3} {
  lappend tables {*}[find_macros fakeram7_128x64 "*sampler*lane${lane}*"]
}
set twiddle [find_macros fakeram7_128x64 "*twiddle*"]
# The butterfly lane count is a parameter, so take the lanes that the netlist has
set buffers {}
foreach lane {0 1} {
  set pair [find_macros fakeregfile_128x64 "*ntt*lane${lane}*"]
  if { [llength $pair] > 0 } {
    lappend buffers $pair
  }
}
set lanes [llength $buffers]
set pairs_complete [expr {$lanes >= 1}]
foreach pair $buffers {
  if { [llength $pair] != 2 } {
    set pairs_complete 0
  }
}
if { [llength $tables] != 4 || [llength $twiddle] != 1 || !$pairs_complete \
       || [llength [concat {*}$buffers]] != [llength [find_macros fakeregfile_128x64 *]] } {
  error "Memories not found as planned: [llength $tables] tables, [llength $twiddle] twiddle,\
    [llength [concat {*}$buffers]] row buffers"
}
puts "Butterfly lanes: $lanes"

# Place one memory at core coordinates, its M4 pins on the M4 tracks
proc put_macro { inst x y orient } {
  set dbu [$::block getDbUnitsPerMicron]
  set core [$::block getCoreArea]
  set x [expr {[$core xMin] / double($dbu) + $x}]
  set pitch [expr {[[$::tech findLayer M4] getPitch] / double($dbu)}]
  set y [expr {$pitch * round(([$core yMin] / double($dbu) + $y) / $pitch)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set ram_width [expr {[[[lindex $tables 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($dbu)}]
set regfile_width [expr {[[[lindex $buffers 0 0] getMaster] getWidth] / double($dbu)}]
set regfile_height [expr {[[[lindex $buffers 0 0] getMaster] getHeight] / double($dbu)}]

# Size the sampler channel for its lanes at the placement density
set sampler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && [string match *sampler* [$inst getName]] } {
    set sampler_area [expr {$sampler_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
lassign $sampler_channel_range channel_min channel_max
set stack_height [expr {2 * $ram_height + $macro_gap}]
set sampler_channel [expr {min($channel_max, max($channel_min, \
  $sampler_area / ($stack_height * $placement_density_floor)))}]
puts [format "Sampler lanes %.1f um2, channel %.2f um wide" $sampler_area $sampler_channel]

# Stack the sampler tables in two columns in the north-west corner, pins on the channel
set upper_y [expr {$core_height - $ram_height}]
set lower_y [expr {$upper_y - $ram_height - $macro_gap}]
set east_column_x [expr {$ram_width + $sampler_channel}]
put_macro [lindex $tables 0] 0 $upper_y MY
put_macro [lindex $tables 1] 0 $lower_y MY
put_macro [lindex $tables 2] $east_column_x $upper_y R0
put_macro [lindex $tables 3] $east_column_x $lower_y R0

# Put each NTT lane between its row buffers, pin edges facing the lane. The lanes sit side
# by side, each lane_width wide, centred in the NTT region under the twiddle memory, so that
# both buffers of a pair lie within reach of the lane's logic.
set ntt_x [expr {$east_column_x + $ram_width + $lift_width}]
set ntt_centre [expr {($ntt_x + $core_width) / 2.0}]
set lanes_west [expr {$ntt_centre - $lanes * $lane_width / 2.0}]
if { $lanes_west < $ntt_x || $lanes_west + $lanes * $lane_width > $core_width - $macro_edge_clearance } {
  error "floorplan: $lanes lanes of $lane_width um do not fit between $ntt_x um and the east edge"
}
set buffer_y [expr {$core_height - $ram_height - $twiddle_gap - $regfile_height}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west_x [expr {$lanes_west + $lane * $lane_width}]
  set east_x [expr {$west_x + $lane_width - $regfile_width}]
  put_macro [lindex $buffers $lane 0] $west_x $buffer_y MY
  put_macro [lindex $buffers $lane 1] $east_x $buffer_y R0
}

# Put the twiddle memory north of the lanes, flush with the core top, pins west
set twiddle_x [expr {($ntt_x + $core_width - $ram_width) / 2.0}]
put_macro $twiddle $twiddle_x $upper_y R0

# Report each memory
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-20s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}]]
}

# Cut rows around the memories and insert taps
set tap_master TAPCELL_ASAP7_75t_$primary_vt
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve room for hold buffers along each pin edge
set hold_buffer [[ord::get_db] findMaster $hold_buffer_master]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" \
           && ![string match -nocase *clk* [$mterm getName]] } {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set edge [expr {[$box getDY] / double($dbu)}]
  set depth [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area \
                     / ($edge * $hold_buffer_density)}]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if { [$inst getOrient] eq "MY" } {
    set region [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $depth}] $y1]
  } else {
    set region [list [expr {$x0 - $macro_halo - $depth}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  create_blockage -region $region -soft
  puts [format "Hold buffer room %-40s %3d inputs, %.2f um deep" [$inst getName] $inputs $depth]
}

# Find the pass-through stages from the ports
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
set stage1 [get_fanout -from [get_ports {pt_in_data* pt_in_valid}] -flat -endpoints_only -only_cells]
set stage2 [get_fanin -to [get_ports {pt_out_data* pt_out_valid}] -flat -startpoints_only -only_cells]
puts "Pass-through stages: [llength $stage1] and [llength $stage2] registers"

# Place the pins of one edge in order, alternating layers and skipping straps
proc place_pin_row { names side layers start stop } {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach layer_name $layers {
    set layer [$::tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if { $side eq "west" || $side eq "east" } {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set keepout [strap_bands $layer_name]
    set free {}
    set last -1e12
    foreach track $tracks {
      set pos [expr {$track / double($dbu)}]
      if { $pos < $start || $pos > $stop } {
        continue
      }
      if { $track - $last < $::pin_pitch_tracks * $pitch } {
        continue
      }
      set blocked 0
      foreach {low high} $keepout {
        if { $pos > $low - 2 * $pitch / double($dbu) && $pos < $high + 2 * $pitch / double($dbu) } {
          set blocked 1
        }
      }
      if { !$blocked } {
        lappend free $pos
        set last $track
      }
    }
    lappend slots $free
  }
  set count [llength $layers]
  set placed {}
  set index 0
  foreach name $names {
    set layer_index [expr {$index % $count}]
    set slot [lindex $slots $layer_index [expr {$index / $count}]]
    if { $slot eq "" } {
      error "No room for pin $name on the $side edge between $start and $stop um"
    }
    set layer [lindex $layers $layer_index]
    set length $::pin_length
    set width [expr {[[$::tech findLayer $layer] getWidth] / double($dbu)}]
    switch $side {
      west { set location [list 0 $slot]; set size [list $length $width] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $slot]; set size [list $length $width] }
      south { set location [list $slot 0]; set size [list $width $length] }
      north { set location [list $slot [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend placed $name $layer $slot
    lappend ::pin_order [list $side $name $layer $slot]
    incr index
  }
  return $placed
}

# Return the low and high edges of one layer's straps across the die
proc strap_bands { layer_name } {
  set bands {}
  foreach {layer width spacing pitch offset} $::supply_straps {
    if { $layer ne $layer_name } {
      continue
    }
    set core [$::block getCoreArea]
    set dbu [$::block getDbUnitsPerMicron]
    if { [[$::tech findLayer $layer] getDirection] eq "HORIZONTAL" } {
      set origin [expr {[$core yMin] / double($dbu)}]
      set extent [expr {[$core dy] / double($dbu)}]
    } else {
      set origin [expr {[$core xMin] / double($dbu)}]
      set extent [expr {[$core dx] / double($dbu)}]
    }
    for {set pos [expr {$origin + $offset}]} {$pos < $origin + $extent} {set pos [expr {$pos + $pitch}]} {
      lappend bands $pos [expr {$pos + 2 * $width + $spacing}]
    }
  }
  return $bands
}

# Collect the port names of each group, bus by bus in bit order
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if { ![regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
        set base $name
        set bit 0
      }
      lappend group [list $name $base $bit]
    }
    foreach entry [lsort -index 1 [lsort -integer -index 2 $group]] {
      if { [lindex $entry 0] ni $names } {
        lappend names [lindex $entry 0]
      }
    }
  }
  return $names
}

# Place the pass-through on both edges at equal heights and the random stream above it
set pin_order {}
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set band_pins [port_names {pt_in_data* pt_in_valid}]
set band_slots [place_pin_row $band_pins west $pin_layers_horizontal \
  [expr {$core_bottom + 0.5}] [expr {$core_bottom + $band_height - 0.5}]]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach {name layer y} $band_slots {
  set out [string map {pt_in_ pt_out_} $name]
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $out -layer $layer -location [list $die_right $y] \
    -pin_size [list $pin_length $width] -force_to_die_boundary -placed_status
  lappend pin_order [list east $out $layer $y]
}
place_pin_row [port_names {rnd_data* rnd_first rnd_valid rnd_ready}] west $pin_layers_horizontal \
  [expr {$core_bottom + $band_height + 1.0}] [expr {$core_bottom + $core_height}]

# Place the streams on the north edge, input centre-west and output north-east
place_pin_row [port_names {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}] \
  north $pin_layers_vertical [expr {$core_left + 0.30 * $core_width}] \
  [expr {$core_left + 0.55 * $core_width}]
place_pin_row [port_names {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}] \
  north $pin_layers_vertical [expr {$core_left + 0.65 * $core_width}] \
  [expr {$core_left + $core_width - 2.0}]

# Place the register port, clocks, resets and scan on the south edge
place_pin_row [port_names {clk rst_n cfg_clk cfg_rst_n cfg_* scan_*}] south $pin_layers_vertical \
  [expr {$core_left + 0.35 * $core_width}] [expr {$core_left + 0.75 * $core_width}]

# Write the pins in the order that they were placed, for the hand-off pin list
set stream [open $build_dir/3_pin_order.csv w]
puts $stream "order,pin,edge,layer,position_um"
set order 0
foreach entry $pin_order {
  lassign $entry side name layer position
  puts $stream [format "%d,%s,%s,%s,%.3f" $order $name $side $layer $position]
  incr order
}
close $stream
puts "Placed [llength $pin_order] signal pins"

# Place one stage's registers in the band rows within reach of one edge, each
# near the height of its pin, and fix them there for the placer
proc place_stage { cells side } {
  set block $::block
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band_top [expr {[$core yMin] + round($::band_height * $dbu)}]
  set reach [expr {round($::stage_reach * $dbu)}]
  set gap [expr {round(10 * $::site_width * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [$core yMin] && [$box yMax] <= $band_top } {
      lappend rows $row
    }
  }

  # Note the fixed cells of the strip, taps and end caps
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] } {
      set box [$inst getBBox]
      if { [$box yMax] <= $band_top && ([$box xMin] < [$core xMin] + $reach \
                                          || [$box xMax] > [$core xMax] - $reach) } {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }

  # Order the registers by the height of the port they serve
  set order {}
  foreach cell $cells {
    if { $side eq "west" } {
      set ports [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] \
                   -flat -startpoints_only]
    } else {
      set ports [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] \
                   -flat -endpoints_only]
    }
    set target [expr {([$core yMin] + $band_top) / 2}]
    foreach port $ports {
      set bterm [$block findBTerm [get_full_name $port]]
      if { $bterm ne "NULL" } {
        set target [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
      }
    }
    lappend order [list $cell $target]
  }

  # Fill the row nearest each target from the edge inwards, around fixed cells
  set cursor [dict create]
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry cell target
    set inst [sta::sta_to_db_inst $cell]
    set width [[$inst getMaster] getWidth]
    set candidates [lsort -integer -index 1 [lmap row $rows {
      list $row [expr {abs([[$row getBBox] yMin] - $target)}]
    }]]
    set done 0
    foreach candidate $candidates {
      set row [lindex $candidate 0]
      set box [$row getBBox]
      if { $side eq "west" } {
        set x [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : [$core xMin]}]
      } else {
        set x [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : [$core xMax] - $width}]
      }
      foreach {low y high} [join $fixed] {
        if { $y == [$box yMin] && $x < $high && $x + $width > $low } {
          set x [expr {$side eq "west" ? $high : $low - $width}]
        }
      }
      set x [expr {[$core xMin] + round(($x - [$core xMin]) / double([[$row getSite] getWidth])) \
                     * [[$row getSite] getWidth]}]
      if { ($side eq "west" && $x + $width > [$core xMin] + $reach) \
             || ($side eq "east" && $x < [$core xMax] - $reach) } {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      dict set cursor $row [expr {$side eq "west" ? $x + $width + $gap : $x - $gap - $width}]
      set done 1
      break
    }
    if { !$done } {
      error "No room for [get_full_name $cell] within $::stage_reach um of the $side edge"
    }
  }
}

# Fix the pass-through stages beside their pins. Fences would serve as well, but the
# global placer counts the soft blockages inside every region and then diverges.
place_stage $stage1 west
place_stage $stage2 east

# Keep signals below the supply mesh
set_routing_layers -signal $signal_min_layer-$signal_top_layer \
  -clock $clock_min_layer-$signal_top_layer

write_db $build_dir/3_floorplan.odb
