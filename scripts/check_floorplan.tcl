# Floorplan check of nfu

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set limits_file [file normalize $flow_dir/../signoff/nfu.limits.toml]
set failures 0

proc verdict { ok name detail } {
  if { $ok } {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr ::failures
  }
}

proc um { value } {
  return [expr {$value / double($::dbu)}]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the locked routing limits
set stream [open $limits_file r]
set limits [read $stream]
close $stream
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# Utilization at the floorplan
puts "Reading $build_dir/3_floorplan.odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/3_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($utilization - $target_utilization) <= 0.02}] utilization \
  [format "%.1f%% of the core at the floorplan, target %.0f%%" [expr {100 * $utilization}] \
     [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# The placed or final database for everything else
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
puts "Reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization of this database, for the record, with taps and fill left out
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO  %-24s %.1f%% of the core in %s" utilization_now \
  [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}] [file tail $db_file]]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $die_aspect_ratio) <= 0.01 * $die_aspect_ratio}] outline \
  [format "die %.3f x %.3f um, ratio %.3f, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] \
     $ratio [um [$core dx]] [um [$core dy]]]

# Macro count, clearance from the core edges and overlaps
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
# Expect one row-buffer pair for each butterfly lane that the RTL sets
set top_source [open rtl/nfu.sv]
set lanes 0
regexp {parameter int BUTTERFLY_LANES = ([0-9]+)} [read $top_source] -> lanes
close $top_source
verdict [expr {[dict exists $counts fakeram7_128x64] && [dict get $counts fakeram7_128x64] == 5 \
                 && [dict exists $counts fakeregfile_128x64] && $lanes in {1 2} \
                 && [dict get $counts fakeregfile_128x64] == 2 * $lanes}] macro_count \
  "$counts for $lanes butterfly lanes"
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [um [expr {[$box xMin] - [$core xMin]}]] [um [expr {[$core xMax] - [$box xMax]}]] \
              [um [expr {[$box yMin] - [$core yMin]}]] [um [expr {[$core yMax] - [$box yMax]}]]]
  set ok [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach gap $gaps {
    if { $gap < -0.001 || ($gap > 0.001 && $gap < $macro_edge_clearance) } {
      set ok 0
    }
  }
  foreach other $macros {
    if { $other ne $inst && [overlap [corners $box] [corners [$other getBBox]]] } {
      set ok 0
    }
  }
  verdict $ok macro_clearance [format "%s edges W %.2f E %.2f S %.2f N %.2f um, %s" \
    [$inst getName] {*}$gaps [$inst getPlacementStatus]]
}

# Keep-out halos: no row and no cell within the halo
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set intruders 0
  foreach row [$block getRows] {
    if { [overlap $keepout [corners [$row getBBox]]] } {
      incr intruders
    }
  }
  foreach cell [$block getInsts] {
    if { ![[$cell getMaster] isBlock] && [overlap $keepout [corners [$cell getBBox]]] } {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] macro_halo \
    [format "%s %.2f um halo, %d rows or cells inside" [$inst getName] $macro_halo $intruders]
}

# Room for hold buffers beside each pin edge
set hold_buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
proc pin_side { inst } {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] <= [$box xMin] } {
      incr west
    } elseif { [$pin xMax] >= [$box xMax] } {
      incr east
    } else {
      return inside
    }
  }
  if { $west > 0 && $east == 0 } {
    return west
  }
  if { $east > 0 && $west == 0 } {
    return east
  }
  return mixed
}
foreach inst $macros {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" \
           && ![string match -nocase *clk* [$mterm getName]] } {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set needed [expr {$inputs * $hold_buffers_per_input * $buffer_area \
                      / ([um [$box getDY]] * $hold_buffer_density)}]
  set side [pin_side $inst]
  set depth 0.0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      continue
    }
    set room [$blockage getBBox]
    if { [$room yMin] > [$box yMin] || [$room yMax] < [$box yMax] } {
      continue
    }
    set near [expr {round(($macro_halo + 0.01) * $dbu)}]
    if { ($side eq "west" && abs([$box xMin] - [$room xMax]) <= $near) \
           || ($side eq "east" && abs([$room xMin] - [$box xMax]) <= $near) } {
      set depth [expr {max($depth, [um [$room getDX]])}]
    }
  }
  verdict [expr {$depth >= $needed - 0.01}] hold_buffer_room \
    [format "%s %d inputs x %d buffers need %.2f um, reserved %.2f um on the %s side" \
       [$inst getName] $inputs $hold_buffers_per_input $needed $depth $side]
}

# Orientation: the pin edge faces the cells on the memory's data and address nets
foreach inst $macros {
  set side [pin_side $inst]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
           || [string match -nocase *clk* [[$iterm getMTerm] getName]] \
           || [llength [$net getITerms]] > 16 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && ![[$cell getMaster] isBlock] } {
        set cell_box [$cell getBBox]
        set sum [expr {$sum + ([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centroid [expr {$count ? $sum / $count : $middle}]
  set facing [expr {$centroid < $middle ? "west" : "east"}]
  verdict [expr {$count > 0 && $side eq $facing}] macro_orientation \
    [format "%s %s, pins %s, its %d cells' centre at x %.1f um" [$inst getName] \
       [$inst getOrient] $side $count [um $centroid]]
}

# Pins on their sides, inside the band or above it
set band_low [um [$core yMin]]
set band_high [expr {$band_low + $band_height}]
set sides {pt_in_* west pt_out_* east rnd_* west s_axis_* north m_axis_* north \
             cfg_* south clk south rst_n south scan_* south}
set wrong {}
set heights [dict create]
set rows [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern expected} $sides {
    if { [string match $pattern $name] } {
      set side $expected
      break
    }
  }
  set bpins [$bterm getBPins]
  if { $side eq "" || [llength $bpins] != 1 \
         || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    lappend wrong $name
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$shape xMin] == [$die xMin]}] }
    east { set ok [expr {[$shape xMax] == [$die xMax]}] }
    south { set ok [expr {[$shape yMin] == [$die yMin]}] }
    north { set ok [expr {[$shape yMax] == [$die yMax]}] }
  }
  if { $side in {west east} } {
    set position [expr {([$shape yMin] + [$shape yMax]) / 2}]
  } else {
    set position [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  if { [string match pt_* $name] && ($y < $band_low || $y > $band_high) } {
    set ok 0
  }
  if { [string match rnd_* $name] && $y < $band_high } {
    set ok 0
  }
  if { !$ok } {
    lappend wrong $name
  }
  dict lappend rows "$side $layer" $position
  if { [regexp {^pt_(in|out)_(.*)$} $name -> direction bit] } {
    dict set heights $bit $direction [list $layer [expr {[$shape yMin] + [$shape yMax]}]]
  }
}
verdict [expr {[llength $wrong] == 0}] pin_sides \
  "[llength [$block getBTerms]] ports, [llength $wrong] off their edge or band: [lrange $wrong 0 5]"

# Each pass-through bit leaves at the height and layer where it enters
set mismatched {}
dict for {bit ends} $heights {
  if { ![dict exists $ends in] || ![dict exists $ends out] || [dict get $ends in] ne [dict get $ends out] } {
    lappend mismatched $bit
  }
}
verdict [expr {[dict size $heights] == 289 && [llength $mismatched] == 0}] pass_through_pins \
  "[dict size $heights] bits, [llength $mismatched] not straight across: [lrange $mismatched 0 5]"

# Pin pitch per edge and layer, on the layer's tracks
dict for {key positions} $rows {
  lassign $key side layer_name
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set on_track [dict create]
  foreach track $tracks {
    dict set on_track $track 1
  }
  set sorted [lsort -integer $positions]
  set closest 1e12
  set off 0
  foreach position $sorted next [lrange $sorted 1 end] {
    if { $next ne "" } {
      set closest [expr {min($closest, $next - $position)}]
    }
    if { ![dict exists $on_track $position] } {
      incr off
    }
  }
  verdict [expr {$closest >= $pin_pitch_tracks * $pitch && $off == 0}] pin_pitch \
    [format "%s %s: %d pins, closest %.3f um, pitch %d tracks of %.3f um, %d off track" \
       $side $layer_name [llength $positions] [um $closest] $pin_pitch_tracks [um $pitch] $off]
}

# Band height and pass-through registers within reach of their edges
proc is_register { inst } {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}
proc find_stage { net forward depth } {
  set found {}
  if { $depth > 12 } {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $forward != [$iterm isInputSignal] } {
      continue
    }
    if { [is_register $inst] } {
      lappend found $inst
      continue
    }
    foreach next [$inst getITerms] {
      if { [$next getNet] ne "NULL" && [$next getSigType] eq "SIGNAL" \
             && (($forward && [$next isOutputSignal]) || (!$forward && [$next isInputSignal])) } {
        lappend found {*}[find_stage [$next getNet] $forward [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set stage1 {}
set stage2 {}
foreach bterm [$block getBTerms] {
  if { [string match pt_in_* [$bterm getName]] } {
    lappend stage1 {*}[find_stage [$bterm getNet] 1 0]
  } elseif { [string match pt_out_* [$bterm getName]] } {
    lappend stage2 {*}[find_stage [$bterm getNet] 0 0]
  }
}
set stage1 [lsort -unique $stage1]
set stage2 [lsort -unique $stage2]
set far 0
foreach inst $stage1 {
  set box [$inst getBBox]
  if { [um [expr {[$box xMax] - [$core xMin]}]] > $stage_reach || [um [$box yMax]] > $band_high } {
    incr far
  }
}
foreach inst $stage2 {
  set box [$inst getBBox]
  if { [um [expr {[$core xMax] - [$box xMin]}]] > $stage_reach || [um [$box yMax]] > $band_high } {
    incr far
  }
}
verdict [expr {abs($band_height - 24.0) <= 2.0}] band_height \
  [format "%.2f um from %.2f to %.2f um" $band_height $band_low $band_high]
verdict [expr {[llength $stage1] >= 289 && [llength $stage2] >= 289 && $far == 0}] pass_through_stages \
  "[llength $stage1] and [llength $stage2] registers, $far beyond $stage_reach um of their edge or above the band"

# Routing layers: signals up to the locked top layer, supplies above it
set top [$tech findLayer $limit_top_layer]
set supply_top [$tech findLayer $limit_supply_layer]
set high_signals 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [$bterm getSigType] eq "SIGNAL" \
             && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
        incr high_signals
      }
    }
  }
}
# On a routed database, count the signal wires above the top layer
set wired 0
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  incr wired
  $decoder begin [$net getWire]
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel] } {
      incr high_wires
    }
  }
}
set supply_layers [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { ![$shape isVia] } {
          dict set supply_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict [expr {$signal_top_layer eq $limit_top_layer && $supply_top_layer eq $limit_supply_layer \
                 && $max_layer ne "NULL" && [$max_layer getName] eq $limit_top_layer \
                 && $high_signals == 0 && $high_wires == 0}] routing_layers \
  [format "flow %s, database %s, limit %s, %d pins and %d wire shapes above it in %d routed nets" \
     $signal_top_layer [expr {$max_layer eq "NULL" ? "unset" : [$max_layer getName]}] \
     $limit_top_layer $high_signals $high_wires $wired]
verdict [expr {[dict exists $supply_layers $limit_supply_layer] \
                 && [dict exists $supply_layers [[$tech findRoutingLayer 8] getName]]}] supply_layers \
  "supply straps on [lsort [dict keys $supply_layers]]"

# Placed cells
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER} } {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placement "[llength [$block getInsts]] instances, $unplaced unplaced"

# Scan chains: walk each one from its scan_in port through SI and QN
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
# Follow a net through the buffers and inverters that hold repair adds, to the
# nets that it reaches
proc through_buffers { net } {
  set reached [list $net]
  set pending [list $net]
  while { [llength $pending] && [llength $reached] < 64 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] } {
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $reached } {
          lappend reached [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $reached
}

# Spare cells: count by kind, ties, open outputs, kept gates, free clocked flops and spread
set core [$block getCoreArea]
set groups [expr {max(1, round([$core dx] / ($spare_pitch * $dbu))) * max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set spare_kinds [dict create tie [list $spare_tie 1]]
foreach {kind cell count} $spare_group {
  dict set spare_kinds $kind [list $cell $count]
}
set found [dict create]
set used [dict create]
set sites [dict create]
set loose {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([a-z0-9]+)_[0-9]+_[0-9]+} [$inst getName] -> kind] } {
    continue
  }
  set master [$inst getMaster]
  if { ![dict exists $spare_kinds $kind]
       || ![string match "[lindex [dict get $spare_kinds $kind] 0]_ASAP7_75t_*" [$master getName]] } {
    lappend loose "[$inst getName] is [$master getName]"
    continue
  }
  dict incr found $kind
  set box [$inst getBBox]
  dict lappend sites $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set sequential [$master isSequential]
  if { $kind ne "tie" && $sequential == [$inst isDoNotTouch] } {
    lappend loose "[$inst getName] [expr {$sequential ? {is dont_touch} : {is not dont_touch}}]"
  }
  if { $kind eq "tie" && ![$inst isDoNotTouch] } {
    lappend loose "[$inst getName] is not dont_touch"
  }
  # Count a spare whose output drives a load as in use: its inputs are then wired, not tied
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $kind ne "tie" && [$iterm isOutputSignal] && $net ne "NULL"
         && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      set in_use 1
    }
  }
  if { $in_use } {
    dict incr used $kind
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      continue
    } elseif { $in_use } {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if { $driver eq "NULL" || [string match "${spare_tie}_*" [[[$driver getInst] getMaster] getName]] } {
        lappend loose "[$inst getName]/$pin is in use but not driven by the logic"
      }
    } elseif { $pin eq "CLK" } {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if { [llength $clocks] != 1 || [get_full_name $clocks] ne "clk" } {
        lappend loose "[$inst getName]/CLK is not on clk"
      }
    } else {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if { $driver eq "NULL" || ![string match "${spare_tie}_*" [[[$driver getInst] getMaster] getName]] } {
        lappend loose "[$inst getName]/$pin is not tied"
      }
    }
  }
}
set counts {}
set short_kinds {}
dict for {kind entry} $spare_kinds {
  set expected [expr {$groups * [lindex $entry 1]}]
  set count [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  lappend counts "$count $kind"
  if { $count != $expected } {
    lappend short_kinds "$kind $count of $expected"
  }
}
verdict [expr {![llength $short_kinds]}] spare_count "[join $counts {, }] in $groups groups[expr {[llength $short_kinds] ? "; short: [join $short_kinds {, }]" : {}}]"
set in_use {}
dict for {kind count} $used {
  lappend in_use "$count $kind"
}
set in_use [expr {[llength $in_use] ? "; in use: [join $in_use {, }]" : ""}]
verdict [expr {![llength $loose] && [dict size $found] > 0}] spare_ties \
  [expr {[llength $loose] ? "[llength $loose] faults, first: [lindex $loose 0]" : [dict size $found] ? "[dict size $found] kinds, free gates tied low with outputs open, gates dont_touch, flops free on clk$in_use" : "no spare cells"}]

# Sample every fourth row every 2 um and take the farthest point from a spare of each kind
set worst 0.0
set worst_at ""
set samples 0
set row_index 0
foreach row [$block getRows] {
  if { [incr row_index] % 4 } {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
    incr samples
    dict for {kind points} $sites {
      set nearest ""
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
        }
      }
      if { [um $nearest] > $worst } {
        set worst [um $nearest]
        set worst_at [format "%s at (%.1f, %.1f)" $kind [um $x] [um $y]]
      }
    }
  }
}
verdict [expr {$samples > 0 && [dict size $sites] == [dict size $spare_kinds] && $worst <= $spare_reach}] spare_spread \
  [format "farthest point %.1f um from a spare (%s), limit %.1f um, %d points" $worst \
     [expr {$worst_at eq "" ? "no spares" : $worst_at}] $spare_reach $samples]

set chain_lengths {}
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [concat {*}[lmap reached [through_buffers $net] {$reached getITerms}]] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set inst [$iterm getInst]
        incr length
        set last $inst
        set clock [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
        if { $clock ni $clocks } {
          lappend clocks $clock
        }
        set next [[$inst findITerm QN] getNet]
      }
    }
    if { $next eq "NULL" } {
      break
    }
    set net $next
  }
  set ends_at_port 0
  if { $last ne "" } {
    set port_name "scan_out\[$index\]"
    foreach tail_net [through_buffers [[$last findITerm QN] getNet]] {
      foreach bterm [$tail_net getBTerms] {
        if { [$bterm getName] eq $port_name } {
          set ends_at_port 1
        }
      }
    }
  }
  lappend chain_lengths $length
  incr chained $length
  verdict [expr {$length > 0 && [llength $clocks] == 1 && $ends_at_port}] scan_chain \
    "chain $index, $length flops on [join $clocks {, }], [expr {$ends_at_port ? {} : {not }}]ending at scan_out\[$index\]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set compute_lengths [lrange $chain_lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths]}]
verdict [expr {$chained == $scan_flops && $spread <= 1}] scan_balance \
  "$chained of $scan_flops scan flops on chains, compute chains differ by $spread"

if { $failures > 0 } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
