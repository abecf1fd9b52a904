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
# The clock ports get a transition at each end of their range below; a drive of 0 would
# hold them at an ideal edge, since OpenSTA keeps it over a later transition
set_drive 0 [all_inputs -no_clocks]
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

# Find the latest and the earliest arrival at each output, for each edge at the port
proc output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set value INF
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side] {
          if { [$path_end is_unconstrained] } {
            continue
          }
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          if { $value eq "INF" || ($side eq "max" ? $arrival > $value : $arrival < $value) } {
            set value $arrival
          }
        }
        dict set arrivals $name $edge $side $value
      }
    }
  }
  return $arrivals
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
#
# The model's arcs are scalar in the clock's transition, and the clock port's transition
# moves the tree's insertion: with an ideal clock edge the model's hold arcs read up to
# 7.7 ps optimistic against the block's timing with a BUFx4 on the port (release 1.0).
# So the block is timed at each end of the clock-port slew range that it is built for
# (specification, Clocks): the setup arcs and the least clock-to-output delays are taken
# where the clock is fastest, and the hold arcs and the greatest clock-to-output delays
# where it is slowest, so that the model reads no better than the block anywhere in the range.
set clock_ports [get_ports {clk cfg_clk}]
lassign [dict get $clock_port_slew_range $corner] slew(low) slew(high)
set ends {low high}
proc set_clock_slew { end } {
  set_input_transition $::slew($end) $::clock_ports
  set measured [get_property [get_ports clk] slew_max_rise]
  if { abs($measured - $::slew($end)) > 0.01 } {
    error "views: the clock port reads $measured ps of transition, not the $::slew($end) ps set"
  }
  puts "views: clock ports at the $end end of the range, $::slew($end) ps"
}
foreach end $ends {
  set_clock_slew $end
  set derated($end) [input_slacks]
  set derated_outputs($end) [output_slacks]
  set derated_arrivals($end) [output_arrivals]
  set derated_references($end) [reference_arrivals]
}

# Write the model of this corner at each end, without derates.
# The parasitics are read again before each, since OpenSTA keeps the nets reduced with
# the 5 fF port load of the timing above, and the model, which drops that load, then
# counted it twice into every output arc (12 to 16 ps at SS).
unset_timing_derate
set model_file $views_dir/nfu_$corner.lib
foreach end $ends {
  set_clock_slew $end
  set underated($end) [input_slacks]
  set underated_outputs($end) [output_slacks]
  set underated_arrivals($end) [output_arrivals]
  set underated_references($end) [reference_arrivals]
  set reference_shares($end) {}
  dict for {clock arrival} $derated_references($end) {
    set late [expr {[dict get $arrival max] - [dict get $underated_references($end) $clock max]}]
    set early [expr {[dict get $underated_references($end) $clock min] - [dict get $arrival min]}]
    dict set reference_shares($end) $clock [dict create max $late min $early]
    puts [format "views: at the %s end the derates move the %s reference %.2f ps late and %.2f ps early" \
            $end $clock $late $early]
  }
  read_spef $views_dir/nfu_$corner.spef
  write_timing_model -library_name nfu_$corner $model_file.$end
  set stream [open $model_file.$end]
  set lines($end) [split [read $stream] "\n"]
  close $stream
  file delete $model_file.$end
}
puts "views: derate share measured on [dict size $derated(low)] inputs and [dict size $derated_outputs(low)] outputs"
if { [llength $lines(low)] != [llength $lines(high)] } {
  error "views: the models at the two ends have [llength $lines(low)] and [llength $lines(high)] lines"
}

# Build the greatest model, for setup, and the least model, for hold (read_liberty -min),
# from the two ends, with the derate share added to each check and clock-to-output arc.
# write_timing_model gives each output one arc at its greatest underated delay, so the
# least model moves each arc by the earliest derated arrival less the latest underated
# one; its check arcs are those of the greatest model.
set min_model_file $views_dir/nfu_${corner}_min.lib
set output {}
set min_output {}
set pin ""
set check ""
set table ""
set patched 0
foreach line $lines(high) low_line $lines(low) {
  if { [regexp {^\s*pin\("(.*)"\)\s*\{} $line -> pin] } {
    set check ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> timing_type] } {
    set check [switch $timing_type {
      setup_rising { list max }
      hold_rising { list min }
      rising_edge { list delay }
      min_clock_tree_path { list insertion_min }
      max_clock_tree_path { list insertion_max }
      default { list }
    }]
  } elseif { [regexp {^\s*(rise|fall)_constraint\(} $line -> table] } {
  } elseif { [regexp {^\s*cell_(rise|fall)\(} $line -> table] } {
  } elseif { [regexp {^\s*(rise|fall)_transition\(} $line] } {
    set table ""
  }
  set is_values [regexp {^(\s*values\(")([-0-9.e, ]+)("\);.*)$} $line -> head values tail]
  if { $line ne $low_line && !$is_values } {
    error "views: the models at the two ends differ outside a table: '$line' and '$low_line'"
  }
  if { $is_values && $check eq "delay" && $table ne "" } {
    regexp {^(\s*values\(")([-0-9.e, ]+)("\);.*)$} $low_line -> low_head low_values low_tail
    set with [dict get $derated_outputs(high) $pin $table]
    set without [dict get $underated_outputs(high) $pin $table]
    set earliest [dict get $derated_arrivals(low) $pin $table min]
    set latest [dict get $underated_arrivals(low) $pin $table max]
    if { "INF" in [list $with $without $earliest $latest] } {
      error "views: $pin has a clock-to-output arc in the model but no $table path in the block"
    }
    set share [expr {$without - $with}]
    set greatest [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $share}] }]
    set least [lmap value [split $low_values ,] { format %.5f [expr {[string trim $value] + $earliest - $latest}] }]
    lappend output "$head[join $greatest ,]$tail"
    lappend min_output "$head[join $least ,]$tail"
    incr patched
    continue
  } elseif { $is_values && $check in {max min} } {
    # Setup arcs from the fast end of the range, hold arcs from the slow end
    set end [expr {$check eq "max" ? "low" : "high"}]
    if { ![regexp {^(\s*values\(")([-0-9.e]+)("\);.*)$} [expr {$end eq "low" ? $low_line : $line}] -> head value tail] } {
      error "views: the $check check on $pin is not a scalar"
    }
    if { ![dict exists $derated($end) $pin $table $check] } {
      error "views: the model has a $check check on $pin that the block's timing does not show"
    }
    set with [dict get $derated($end) $pin $table $check]
    set without [dict get $underated($end) $pin $table $check]
    if { $with eq "INF" || $without eq "INF" } {
      error "views: $pin has a $check check in the model but no $table path in the block"
    }
    set clock [dict get $derated($end) $pin clock]
    if { ![dict exists $reference_shares($end) $clock] } {
      error "views: $pin has its budget on $clock, which has no reference register"
    }
    set share [expr {$without - $with - [dict get $reference_shares($end) $clock $check]}]
    set line [format "%s%.5f%s" $head [expr {$value + $share}] $tail]
    incr patched
  } elseif { $is_values && $check eq "insertion_min" } {
    # The least insertion where the clock is fastest
    set line $low_line
  } elseif { $is_values && $check eq "delay" } {
    # Output transitions: the slow end's in the greatest model, the fast end's in the least
    lappend output $line
    lappend min_output $low_line
    continue
  } elseif { [regexp {^library\s*\(\s*nfu_[a-z]+\s*\)(.*)$} $line -> tail] } {
    lappend output $line
    lappend min_output "library (nfu_${corner}_min)$tail"
    continue
  }
  lappend output $line
  lappend min_output $line
}
if { [lsearch -regexp $min_output "^library \\(nfu_${corner}_min\\)"] < 0 } {
  error "views: the model written by write_timing_model has no library line to rename"
}
set stream [open $model_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
set stream [open $min_model_file w]
puts -nonewline $stream [join $min_output "\n"]
close $stream
puts "views: wrote nfu_$corner.spef, nfu_$corner.lib and nfu_${corner}_min.lib, $patched values with the derate share added"
