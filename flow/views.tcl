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

# Find the worst setup and hold slack from each input, for each edge at the port,
# and the clock of its budget
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst {max INF min INF}
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max] {
        set side [$path_end min_max]
        set slack [get_property $path_end slack]
        if { ![$path_end is_unconstrained] && ([dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]) } {
          dict set worst $side $slack
          dict set slacks $name clock [get_name [get_property $path_end startpoint_clock]]
        }
      }
      dict set slacks $name $edge $worst
    }
  }
  return $slacks
}

# Find the worst setup slack to each output, for each edge at the port
proc output_slacks {} {
  set slacks {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst INF
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay max] {
        set slack [get_property $path_end slack]
        if { ![$path_end is_unconstrained] && ($worst eq "INF" || $slack < $worst) } {
          set worst $slack
        }
      }
      dict set slacks $name $edge $worst
    }
  }
  return $slacks
}

# Read the clock arrival at the register that each clock's budgets count from
proc reference_arrivals {} {
  set arrivals {}
  foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    dict set arrivals [lindex [split $key ,] 0] \
      [dict create max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# Measure what the derates take from each port's slack inside the block.
# write_timing_model sets the derates aside, so the model holds the block's paths at their
# underated delay, and a top, which derates delay arcs but not checks, never counts them
# on the inputs. Each check arc gets its input's difference, less the part by which the
# derates move the budget's reference register, since the top counts the budgets from
# that register's derated arrival. Each clock-to-output arc gets its output's whole
# difference, so the outputs read a few picoseconds pessimistic at a derating top.
set derated [input_slacks]
set derated_outputs [output_slacks]
set derated_references [reference_arrivals]
unset_timing_derate
set underated [input_slacks]
set underated_outputs [output_slacks]
set underated_references [reference_arrivals]
set reference_shares {}
dict for {clock arrival} $derated_references {
  set late [expr {[dict get $arrival max] - [dict get $underated_references $clock max]}]
  set early [expr {[dict get $underated_references $clock min] - [dict get $arrival min]}]
  dict set reference_shares $clock [dict create max $late min $early]
  puts [format "views: derates move the %s reference %.2f ps late and %.2f ps early" $clock $late $early]
}
puts "views: derate share measured on [dict size $derated] inputs and [dict size $derated_outputs] outputs"

# Write the timing model of this corner.
# The parasitics are read again first, since OpenSTA keeps the nets reduced with the
# 5 fF port load of the timing above, and the model, which drops that load, then
# counted it twice into every output arc (12 to 16 ps at SS).
read_spef $views_dir/nfu_$corner.spef
set model_file $views_dir/nfu_$corner.lib
write_timing_model -library_name nfu_$corner $model_file.underated

# Add the derate share to each check and clock-to-output arc
set stream [open $model_file.underated]
set lines [split [read $stream] "\n"]
close $stream
set pin ""
set check ""
set table ""
set patched 0
set output {}
foreach line $lines {
  if { [regexp {^\s*pin\("(.*)"\)\s*\{} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> timing_type] } {
    set check [switch $timing_type {
      setup_rising { list max }
      hold_rising { list min }
      rising_edge { list delay }
      default { list }
    }]
  } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> table] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
  } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
    set table ""
  } elseif { $check eq "delay" && $table ne "" && [regexp {^(\s*values\(")([-0-9.e, ]+)("\);.*)$} $line -> head values tail] } {
    set with [dict get $derated_outputs $pin $table]
    set without [dict get $underated_outputs $pin $table]
    if { $with eq "INF" || $without eq "INF" } {
      error "views: $pin has a clock-to-output arc in the model but no $table path in the block"
    }
    set share [expr {$without - $with}]
    set shifted [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $share}] }]
    set line "$head[join $shifted ,]$tail"
    incr patched
  } elseif { $check in {max min} && [regexp {^(\s*values\(")([-0-9.e]+)("\);.*)$} $line -> head value tail] } {
    if { ![dict exists $derated $pin $table $check] } {
      error "views: the model has a $check check on $pin that the block's timing does not show"
    }
    set with [dict get $derated $pin $table $check]
    set without [dict get $underated $pin $table $check]
    if { $with eq "INF" || $without eq "INF" } {
      error "views: $pin has a $check check in the model but no $table path in the block"
    }
    set clock [dict get $derated $pin clock]
    if { ![dict exists $reference_shares $clock] } {
      error "views: $pin has its budget on $clock, which has no reference register"
    }
    set share [expr {$without - $with - [dict get $reference_shares $clock $check]}]
    set line [format "%s%.5f%s" $head [expr {$value + $share}] $tail]
    incr patched
  }
  lappend output $line
}
set stream [open $model_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
file delete $model_file.underated
puts "views: wrote nfu_$corner.spef and nfu_$corner.lib, $patched values with the derate share added"
