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

  # Write the spare cells with their places, for metal-only changes. Once a revision
  # wires some of them, a last column tells the spares in use from the free ones.
  set spares {}
  set in_use 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      set box [$inst getBBox]
      set state free
      set output [$inst getFirstOutput]
      if { ![string match spare_tie_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
           && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1 } {
        set state used
        incr in_use
      }
      lappend spares [list [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] $state]
    }
  }
  if { ![llength $spares] } {
    error "views: final.odb has no spare cells"
  }
  set stream [open $views_dir/nfu_spares.csv w]
  puts $stream [expr {$in_use ? "instance,cell,orientation,x_um,y_um,state" : "instance,cell,orientation,x_um,y_um"}]
  foreach entry [lsort -index 0 $spares] {
    lassign $entry row state
    puts $stream [expr {$in_use ? "$row,$state" : $row}]
  }
  close $stream
  puts "views: wrote nfu_spares.csv with [llength $spares] spare cells, $in_use in use"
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
# write_timing_model's arcs are scalar in the clock's transition, and the clock port's
# transition moves the tree's insertion: with an ideal clock edge the model's hold arcs
# read up to 7.7 ps optimistic against the block's timing with a BUFx4 on the port
# (release 1.0). So the block is timed with an ideal edge and at each end of the
# clock-port slew range that it is built for (specification, Clocks), and the models
# below are built from the three.
set clock_ports [get_ports {clk cfg_clk}]
lassign [dict get $clock_port_slew_range $corner] slew(low) slew(high)
set slew(ideal) 0
set ends {ideal low high}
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

# Measure each end without derates, then write the model of this corner at each end.
# The parasitics are read again before each model, since OpenSTA keeps the nets reduced
# with the 5 fF port load of the timing above, and the model, which drops that load, then
# counted it twice into every output arc (12 to 16 ps at SS). Every measurement comes
# before the first such read: one taken after it read the outputs 14 ps early at SS.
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
}
foreach end $ends {
  set_clock_slew $end
  read_spef $views_dir/nfu_$corner.spef
  write_timing_model -library_name nfu_$corner $model_file.$end
  set stream [open $model_file.$end]
  set lines($end) [split [read $stream] "\n"]
  close $stream
  file delete $model_file.$end
}
puts "views: derate share measured on [dict size $derated(low)] inputs and [dict size $derated_outputs(low)] outputs"
if { [llength $lines(low)] != [llength $lines(high)] || [llength $lines(ideal)] != [llength $lines(high)] } {
  error "views: the models at the ends have [llength $lines(ideal)], [llength $lines(low)] and [llength $lines(high)] lines"
}

# Build the greatest model, for setup, and the least model, for hold (read_liberty -min),
# from the two ends. Each hold arc becomes a table over the clock's transition, and each
# clock-to-output arc a table over the clock's transition and the output load, with the
# two ends as its rows, so that a top reads each arc at the transition that it delivers.
# Setup arcs stay scalar, taken with an ideal clock edge at the port: with tables over
# the range, the small top of check-views read the inputs' setup 9.7 ps (SS) and 5.7 ps
# (FF) above the block's own timing with the BUFx4 of the constraints on the release 1.0
# layout, for a cause not found, and with the ideal edge -0.3 and +1.7 ps.
# Each value gets its derate share, measured at its own end. write_timing_model gives each
# output one arc at its greatest underated delay, so the least model moves each row by
# the earliest derated arrival less the latest underated one at that end; its check arcs
# are those of the greatest model.
set min_model_file $views_dir/nfu_${corner}_min.lib
set slew_index [format {"%.5f, %.5f"} $slew(low) $slew(high)]

# The share to add to a check or clock-to-output value at one end
proc share_of { end kind pin table } {
  if { $kind eq "delay" } {
    set with [dict get $::derated_outputs($end) $pin $table]
    set without [dict get $::underated_outputs($end) $pin $table]
    if { $with eq "INF" || $without eq "INF" } {
      error "views: $pin has a clock-to-output arc in the model but no $table path in the block"
    }
    return [expr {$without - $with}]
  }
  if { $kind eq "least" } {
    set earliest [dict get $::derated_arrivals($end) $pin $table min]
    set latest [dict get $::underated_arrivals($end) $pin $table max]
    if { $earliest eq "INF" || $latest eq "INF" } {
      error "views: $pin has a clock-to-output arc in the model but no $table arrival in the block"
    }
    return [expr {$earliest - $latest}]
  }
  if { ![dict exists $::derated($end) $pin $table $kind] } {
    error "views: the model has a $kind check on $pin that the block's timing does not show"
  }
  set with [dict get $::derated($end) $pin $table $kind]
  set without [dict get $::underated($end) $pin $table $kind]
  if { $with eq "INF" || $without eq "INF" } {
    error "views: $pin has a $kind check in the model but no $table path in the block"
  }
  set clock [dict get $::derated($end) $pin clock]
  if { ![dict exists $::reference_shares($end) $clock] } {
    error "views: $pin has its budget on $clock, which has no reference register"
  }
  return [expr {$without - $with - [dict get $::reference_shares($end) $clock $kind]}]
}
proc shifted { values share } {
  return [join [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $share}] }] ", "]
}

set output {}
set min_output {}
set pin ""
set check ""
set table ""
set kind ""
set patched 0
set templates_written 0
foreach line $lines(high) low_line $lines(low) ideal_line $lines(ideal) {
  set is_values [regexp {^(\s*)values\("([-0-9.e, ]+)"\);\s*$} $line -> indent values]
  if { ($line ne $low_line || $line ne $ideal_line) && !$is_values } {
    error "views: the models at the ends differ outside a table: '$line', '$low_line' and '$ideal_line'"
  }
  if { $is_values } {
    regexp {^\s*values\("([-0-9.e, ]+)"\);\s*$} $low_line -> low_values
    regexp {^\s*values\("([-0-9.e, ]+)"\);\s*$} $ideal_line -> ideal_values
  }
  if { !$templates_written && [regexp {^(\s*)lu_table_template\(} $line -> indent] } {
    # Templates over the clock's transition, ahead of those of write_timing_model
    set loads [lindex [regexp -inline {index_1\("([^"]*)"\)} [join [lrange $lines(high) [lsearch -exact $lines(high) $line] end] "\n"]] 1]
    set templates [list \
      "${indent}lu_table_template(nfu_clock_check) \{" \
      "${indent}  variable_1 : related_pin_transition;" \
      "${indent}  index_1($slew_index);" \
      "${indent}\}" \
      "${indent}lu_table_template(nfu_clock_load) \{" \
      "${indent}  variable_1 : input_net_transition;" \
      "${indent}  variable_2 : total_output_net_capacitance;" \
      "${indent}  index_1($slew_index);" \
      "${indent}  index_2(\"$loads\");" \
      "${indent}\}"]
    lappend output {*}$templates
    lappend min_output {*}$templates
    set templates_written 1
  }
  if { [regexp {^\s*pin\("(.*)"\)\s*\{} $line -> pin] } {
    set check ""
    set kind ""
  } elseif { [regexp {^\s*timing_type\s*:\s*(\S+);} $line -> timing_type] } {
    set check [switch $timing_type {
      setup_rising { list max }
      hold_rising { list min }
      rising_edge { list delay }
      min_clock_tree_path { list insertion_min }
      max_clock_tree_path { list insertion_max }
      default { list }
    }]
  } elseif { $check eq "max" && [regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> table] } {
    set kind check
  } elseif { $check eq "min" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent table tail] } {
    set kind check
    set line "${indent}${table}_constraint(nfu_clock_check)$tail"
    lappend output $line
    lappend min_output $line
    lappend output "$indent  index_1($slew_index);"
    lappend min_output "$indent  index_1($slew_index);"
    continue
  } elseif { $check eq "delay" && [regexp {^(\s*)(cell|rise|fall)_(rise|fall|transition)\(\w+\)(.*)$} $line -> indent first second tail] } {
    set kind [expr {$first eq "cell" ? "delay" : "transition"}]
    set table [expr {$first eq "cell" ? $second : $first}]
    set line "${indent}${first}_${second}(nfu_clock_load)$tail"
    lappend output $line
    lappend min_output $line
    continue
  } elseif { $check eq "delay" && $kind ne "" && [regexp {^(\s*)index_1\(("[^"]*")\);\s*$} $line -> indent loads] } {
    foreach list {output min_output} {
      lappend $list "${indent}index_1($slew_index);" "${indent}index_2($loads);"
    }
    continue
  }

  if { $is_values && $check eq "max" && $kind eq "check" } {
    # Setup arcs with an ideal clock edge at the port, below the range's fast end
    set line "${indent}values(\"[shifted $ideal_values [share_of ideal max $pin $table]]\");"
    lappend output $line
    lappend min_output $line
    incr patched
    continue
  } elseif { $is_values && $check eq "min" && $kind eq "check" } {
    set low_value [shifted $low_values [share_of low $check $pin $table]]
    set high_value [shifted $values [share_of high $check $pin $table]]
    set line "${indent}values(\"$low_value, $high_value\");"
    lappend output $line
    lappend min_output $line
    incr patched 2
    continue
  } elseif { $is_values && $check eq "delay" && $kind eq "delay" } {
    lappend output "${indent}values(\"[shifted $low_values [share_of low delay $pin $table]]\", \\" \
                   "${indent}       \"[shifted $values [share_of high delay $pin $table]]\");"
    lappend min_output "${indent}values(\"[shifted $low_values [share_of low least $pin $table]]\", \\" \
                       "${indent}       \"[shifted $values [share_of high least $pin $table]]\");"
    incr patched 2
    continue
  } elseif { $is_values && $check eq "delay" && $kind eq "transition" } {
    set line "${indent}values(\"[shifted $low_values 0]\", \\"
    lappend output $line "${indent}       \"[shifted $values 0]\");"
    lappend min_output $line "${indent}       \"[shifted $values 0]\");"
    continue
  } elseif { $is_values && $check eq "insertion_min" } {
    # The least insertion where the clock is fastest, the greatest where it is slowest
    set line $low_line
  } elseif { $is_values && $check ne "insertion_max" && $line ne $low_line } {
    error "views: a table of $pin outside the known arcs differs between the two ends: '$line'"
  } elseif { [regexp {^library\s*\(\s*nfu_[a-z]+\s*\)(.*)$} $line -> tail] } {
    lappend output $line
    lappend min_output "library (nfu_${corner}_min)$tail"
    continue
  }
  lappend output $line
  lappend min_output $line
}
if { !$templates_written } {
  error "views: the model written by write_timing_model has no table template to follow"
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
