# Hand-off views of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Load one corner alone.
# With two corners loaded, the fast model took the slow clock-to-output and hid hold misses.
source $platform_dir/liberty_suppressions.tcl
switch $corner {
  slow { set corner_libs $slow_libs }
  fast { set corner_libs $fast_libs }
  default { error "views: corner $corner is neither slow nor fast" }
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the via resistances of the platform's RC settings, which sign-off extracts with.
# The file gives them in Liberty units, so it is read after the Liberty files.
source $rc_script
set stream [open $rc_script]
set via_layers [regexp -all -inline {\-via\s+(\S+)} [read $stream]]
close $stream
set vias {}
foreach {match layer} $via_layers {
  set ohms [[$tech findLayer $layer] getResistance]
  if { $ohms <= 0 } {
    error "views: $layer has no resistance after $rc_script"
  }
  lappend vias [format "%s %.1f" $layer $ohms]
}
puts "views: via resistance in ohms, [join $vias {, }]"

# Write the corner-free views once, before extraction changes the wires in this session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views_dir/nfu.lef
  write_verilog -remove_cells [list FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_ASAP7_75t_*] \
    $views_dir/nfu.v

  # Read the floorplan's pin order
  set order_file $build_dir/3_pin_order.csv
  set stream [open $order_file]
  set header [gets $stream]
  if { $header ne "order,pin,edge,layer,position_um" } {
    error "views: $order_file starts with '$header', not the pin order header"
  }
  set planned [dict create]
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] order name edge layer position
    dict set planned $name [list $order $edge $layer $position]
  }
  close $stream

  # Join it with the final pin boxes, each pin's edge taken from the die outline
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  set faults {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if { [$box yMin] <= [$die yMin] } {
      set edge south
      set position $x
    } elseif { [$box yMax] >= [$die yMax] } {
      set edge north
      set position $x
    } elseif { [$box xMin] <= [$die xMin] } {
      set edge west
      set position $y
    } elseif { [$box xMax] >= [$die xMax] } {
      set edge east
      set position $y
    } else {
      lappend faults "$name lies inside the die"
      continue
    }
    if { ![dict exists $planned $name] } {
      lappend faults "$name is in the layout but not in the pin order"
      continue
    }
    lassign [dict get $planned $name] order planned_edge planned_layer planned_position
    dict unset planned $name
    if { $planned_edge ne $edge || $planned_layer ne $layer || abs($planned_position - $position) > 0.001 } {
      lappend faults [format "%s is at %s %s %.3f in the layout but %s %s %.3f in the pin order" \
        $name $edge $layer $position $planned_edge $planned_layer $planned_position]
    }
    lappend rows [list $order $name [string tolower [$bterm getIoType]] $edge $layer $x $y]
  }
  foreach name [dict keys $planned] {
    lappend faults "$name is in the pin order but not in the layout"
  }
  if { [llength $faults] } {
    foreach fault [lrange $faults 0 19] {
      puts "views: $fault"
    }
    error "views: [llength $faults] pins of $order_file do not match final.odb"
  }

  # Write the signal pins in the order that they were placed
  set stream [open $views_dir/nfu_pins.csv w]
  puts $stream "order,pin,direction,edge,layer,x_um,y_um"
  foreach row [lsort -integer -index 0 $rows] {
    puts $stream [format "%d,%s,%s,%s,%s,%.3f,%.3f" {*}$row]
  }
  close $stream
  puts "views: wrote nfu.lef, nfu.v and nfu_pins.csv with [llength $rows] signal pins"
}

# Extract the routed wires with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/nfu_$corner.spef
read_spef $views_dir/nfu_$corner.spef

# Read the functional constraints of the built tree without their driving cell.
# OpenSTA keeps a driving cell over a later set_drive, so the model counted the clock
# port's BUFx4 into every arc, and the chip's own driver is timed at the top.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell { args } {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
report_worst_slack -max
report_worst_slack -min
if { $corner eq "slow" } {
  write_sdc -no_timestamp $views_dir/nfu_func.sdc
}

# Write the timing model of this corner.
# The parasitics are read again first, since OpenSTA keeps the nets reduced with the
# 5 fF port load of the timing above, and the model, which drops that load, then
# counted it twice into every output arc (12 to 16 ps at SS).
read_spef $views_dir/nfu_$corner.spef
write_timing_model -library_name nfu_$corner $views_dir/nfu_$corner.lib
puts "views: wrote nfu_$corner.spef and nfu_$corner.lib"
