# Read-back check of the nfu hand-off views

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
set script_file [file normalize [info script]]
set sdc_file [file normalize $flow_dir/../constraints/func.sdc]
set views_dir [file normalize [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "$build_dir/views"}]]
set work_dir [file normalize $build_dir/views_check]
set part [expr {[info exists ::env(CHECK_VIEWS_PART)] ? $::env(CHECK_VIEWS_PART) : "all"}]
set corners {slow fast}
set optimism_limit 5.0
set session_limit 1800

proc corner_libraries { corner } {
  switch $corner {
    slow { return [concat $::slow_libs $::macro_libs] }
    fast { return [concat $::fast_libs $::macro_libs] }
  }
  error "check_views: corner $corner is neither slow nor fast"
}

# Find the worst setup and hold slack of the paths from each input or to each output
proc port_slacks { option ports } {
  set slacks {}
  foreach port $ports {
    set worst {max INF min INF}
    foreach path_end [find_timing_paths $option $port -path_delay min_max] {
      set side [$path_end min_max]
      set slack [get_property $path_end slack]
      if { ![$path_end is_unconstrained] && ([dict get $worst $side] eq "INF" || $slack < [dict get $worst $side]) } {
        dict set worst $side $slack
      }
    }
    dict set slacks [get_full_name $port] [list [dict get $worst max] [dict get $worst min]]
  }
  return $slacks
}

# Time the block's own port paths at one corner
if { $part eq "block" } {
  set corner $::env(CHECK_VIEWS_CORNER)
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  read_spef $views_dir/nfu_$corner.spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    report_checks -from [all_inputs -no_clocks] -path_delay $side -format end -group_path_count 3
    report_checks -to [all_outputs] -path_delay $side -format end -group_path_count 3
  }

  # Find the register that each clock's port budgets count from
  if { ![array exists ::clock_arrival::chosen] } {
    error "check_views: $sdc_file sets no port budget against a register"
  }
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    if { [dict exists $references $clock] } {
      error "check_views: $clock has its port budgets on more than one register"
    }
    set pin $::clock_arrival::chosen($key)
    dict set references $clock [dict create pin [get_full_name $pin] \
      max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise] \
      mean [mean_clock_arrival $clock]]
  }

  set stream [open $work_dir/block_$corner.result w]
  puts $stream [dict create references $references \
    inputs [port_slacks -from [all_inputs -no_clocks]] outputs [port_slacks -to [all_outputs]]]
  close $stream
  exit
}

# Time the model in a small top at one corner
if { $part eq "top" } {
  set corner $::env(CHECK_VIEWS_CORNER)
  set stream [open $work_dir/block_$corner.result]
  set references [dict get [read $stream] references]
  close $stream

  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  # The greatest model for setup and the least model for hold, as a top reads them.
  # Without the least model the greatest one serves both, as a top would have read views
  # that carry one model a corner.
  set min_model $views_dir/nfu_${corner}_min.lib
  if { [file exists $min_model] } {
    set models [list -max $views_dir/nfu_$corner.lib -min $min_model]
  } else {
    set models [list {} $views_dir/nfu_$corner.lib]
  }
  foreach {flag model} $models {
    if { [catch { read_liberty {*}$flag $model } message] } {
      puts "check_views: [file tail $model] does not load: $message"
      exit 1
    }
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_lef $views_dir/nfu.lef
  read_verilog $work_dir/nfu_top.v
  link_design nfu_top

  # Check that the model has the cell and every pin of the macro
  set unlinked {}
  if { [get_property [get_cells u_nfu] liberty_cell] eq "NULL" } {
    lappend unlinked nfu
  }
  foreach pin [get_pins u_nfu/*] {
    if { [$pin liberty_port] eq "NULL" } {
      lappend unlinked [get_full_name $pin]
    }
  }
  if { [llength $unlinked] } {
    puts "check_views: nfu_$corner.lib does not link: [lrange $unlinked 0 9]"
    exit 1
  }

  # Replay the block's constraints on the top ports.
  # Each port delay moves by the arrival at the block's reference register, since the budgets
  # count from the registers inside the macro. The exceptions on the block's own cells stay out.
  proc replay_source { file } {
    if { [file tail $file] ne "sdc.tcl" } {
      error "check_views: the constraints source $file, which the check does not know"
    }
  }
  proc replay_mean_arrival { clock } {
    return [list -clock $clock]
  }
  proc replay_port_delay { command args } {
    set clock ""
    set side ""
    set flags {}
    set values {}
    for { set index 0 } { $index < [llength $args] } { incr index } {
      set word [lindex $args $index]
      if { $word eq "-clock" } {
        set clock [lindex $args [incr index]]
      } elseif { $word in {-max -min} } {
        set side [string range $word 1 end]
      } elseif { [string index $word 0] eq "-" && ![string is double -strict $word] } {
        lappend flags $word
      } else {
        lappend values $word
      }
    }
    if { $clock eq "" || $side eq "" || [llength $values] != 2 || ![dict exists $::references $clock] } {
      error "check_views: cannot move '$command $args' to the top"
    }
    lassign $values delay ports
    set shift [dict get $::references $clock $side]
    if { $command eq "set_output_delay" } {
      set shift [expr {-$shift}]
    }
    $command -clock $clock -$side [expr {$delay + $shift}] {*}$flags $ports
  }
  proc replay_derate { args } {
    set values [lsearch -all -inline -not -glob $args -*]
    if { [llength $values] == 2 && [llength [lindex $values 1]] == 0 } {
      error "check_views: a derate names no cells, which would make it global"
    }
    set_timing_derate {*}$args
  }
  proc replay_cells { args } {
    return {}
  }
  proc replay_exception { command args } {
    foreach option {-from -to -through} {
      set index [lsearch -exact $args $option]
      if { $index >= 0 && [llength [lindex $args $index+1]] == 0 } {
        puts "check_views: left out $command on cells inside the block"
        return
      }
    }
    error "check_views: $command $args has no cells inside the block"
  }
  interp create replay
  foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_case_analysis
                   get_ports get_clocks all_clocks all_inputs all_outputs get_lib_cells} {
    interp alias replay $command {} $command
  }
  interp alias replay source {} replay_source
  interp alias replay at_mean_arrival {} replay_mean_arrival
  interp alias replay set_input_delay {} replay_port_delay set_input_delay
  interp alias replay set_output_delay {} replay_port_delay set_output_delay
  interp alias replay set_timing_derate {} replay_derate
  interp alias replay get_cells {} replay_cells
  interp alias replay set_max_delay {} replay_exception set_max_delay
  interp alias replay set_false_path {} replay_exception set_false_path
  set stream [open $sdc_file]
  interp eval replay [read $stream]
  close $stream

  # The macro's clock tree is inside its arcs, and OpenSTA takes the model's insertion
  # delay off an ideal clock at the macro pin, so the top clocks are propagated
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    report_checks -from [all_inputs -no_clocks] -path_delay $side -format end -group_path_count 3
    report_checks -to [all_outputs] -path_delay $side -format end -group_path_count 3
  }
  check_setup -verbose -no_input_delay -no_output_delay > $work_dir/top_$corner.setup
  set stream [open $work_dir/top_$corner.setup]
  set undelayed [regexp -all -inline -line {^  \S+$} [read $stream]]
  close $stream

  # Read the clock insertion that the model states
  set stream [open $views_dir/nfu_$corner.lib]
  set text [read $stream]
  close $stream
  set insertion {}
  foreach clock [dict keys $references] {
    set start [string first "pin(\"$clock\")" $text]
    set clock_text [string range $text $start [expr {$start + 2000}]]
    foreach side {min max} {
      set pattern "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\""
      if { $start >= 0 && [regexp $pattern $clock_text -> value] } {
        dict set insertion $clock $side $value
      }
    }
  }

  set stream [open $work_dir/top_$corner.result w]
  puts $stream [dict create undelayed [string trim [join $undelayed]] insertion $insertion \
    inputs [port_slacks -from [all_inputs -no_clocks]] outputs [port_slacks -to [all_outputs]]]
  close $stream
  exit
}

# Check the views
set failures 0
set report {}

proc note { line } {
  puts $line
  lappend ::report $line
}

proc verdict { ok name detail } {
  note [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc timed { name start } {
  note [format "INFO  %-22s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc run_session { session corner } {
  set log $::work_dir/${session}_$corner.log
  set ::env(CHECK_VIEWS_PART) $session
  set ::env(CHECK_VIEWS_CORNER) $corner
  set ::env(CHECK_VIEWS_DIR) $::views_dir
  set failed [catch { exec timeout $::session_limit openroad -exit -no_init -threads $::num_threads \
                        $::script_file >& $log } message]
  unset ::env(CHECK_VIEWS_PART) ::env(CHECK_VIEWS_CORNER)
  set result $::work_dir/${session}_$corner.result
  if { $failed || ![file exists $result] } {
    set stream [open $log]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    foreach line [lrange [lsearch -all -inline -regexp $lines {check_views:|Error|ERROR}] end-4 end] {
      puts "  $line"
    }
    return {}
  }
  set stream [open $result]
  set values [read $stream]
  close $stream
  return $values
}

proc worst { slacks index } {
  set low INF
  dict for {name values} $slacks {
    set value [lindex $values $index]
    if { $value ne "INF" && ($low eq "INF" || $value < $low) } {
      set low $value
    }
  }
  return $low
}

proc picoseconds { value } {
  if { $value eq "INF" } {
    return INF
  }
  return [format "%.2f" $value]
}

proc difference { model block } {
  if { $model eq "INF" || $block eq "INF" } {
    return "-"
  }
  return [format "%+.2f" [expr {$model - $block}]]
}

file mkdir $work_dir $build_dir/reports
foreach file [glob -nocomplain $work_dir/*.result] {
  file delete $file
}
set check_start [clock milliseconds]
note "Views in $views_dir"

# Check that every view is there and not empty
set start [clock milliseconds]
set views {nfu.gds nfu.lef nfu.v nfu_func.sdc nfu_pins.csv}
foreach corner $corners {
  lappend views nfu_$corner.lib nfu_${corner}_min.lib nfu_$corner.spef
}
set missing {}
foreach view $views {
  if { ![file exists $views_dir/$view] || [file size $views_dir/$view] == 0 } {
    lappend missing $view
  }
}
verdict [expr {![llength $missing]}] views \
  [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $views] files"}]
set gds_ok 0
if { "nfu.gds" ni $missing } {
  set stream [open $views_dir/nfu.gds rb]
  binary scan [read $stream 4] H8 gds_header
  close $stream
  set gds_ok [expr {$gds_header eq "00060002"}]
}
verdict $gds_ok gds_stream "nfu.gds begins with a GDSII header record"
timed views_time $start

# Check the LEF pins against the pin list
set start [clock milliseconds]
set pin_rows [dict create]
if { "nfu_pins.csv" ni $missing } {
  set stream [open $views_dir/nfu_pins.csv]
  set header [gets $stream]
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] order name direction edge layer x y
    dict set pin_rows $name [list $direction $edge $layer $x $y]
  }
  close $stream
  verdict [expr {$header eq "order,pin,direction,edge,layer,x_um,y_um"}] pin_list_header $header
}
set master NULL
if { "nfu.lef" ni $missing } {
  read_lef $tech_lef
  if { [catch { read_lef $views_dir/nfu.lef } message] } {
    note "  $message"
  }
  set master [[ord::get_db] findMaster nfu]
}
verdict [expr {$master ne "NULL"}] lef_read "nfu.lef holds the macro nfu"
if { $master ne "NULL" && [dict size $pin_rows] } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set edge_faults {}
  set layer_faults {}
  set other_faults {}
  set supply_faults {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies $name
      if { ![llength $boxes] || $layers ne "M9" } {
        lappend supply_faults "$name on [expr {[llength $layers] ? $layers : {no layer}}]"
      }
      continue
    }
    if { ![dict exists $pin_rows $name] } {
      lappend other_faults "$name is not in the pin list"
      continue
    }
    lassign [dict get $pin_rows $name] direction edge layer x y
    dict unset pin_rows $name
    if { [llength $boxes] != 1 } {
      lappend other_faults "$name has [llength $boxes] shapes"
      continue
    }
    set box [lindex $boxes 0]
    if { [$box xMin] <= 0 } {
      set lef_edge west
    } elseif { [$box xMax] >= $width } {
      set lef_edge east
    } elseif { [$box yMin] <= 0 } {
      set lef_edge south
    } elseif { [$box yMax] >= $height } {
      set lef_edge north
    } else {
      set lef_edge inside
    }
    set lef_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set lef_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if { $lef_edge ne $edge || abs($lef_x - $x) > 0.002 || abs($lef_y - $y) > 0.002 } {
      lappend edge_faults [format "%s at %s %.3f %.3f, listed %s %s %s" $name $lef_edge $lef_x $lef_y $edge $x $y]
    }
    if { $layers ne $layer } {
      lappend layer_faults "$name on $layers, listed $layer"
    }
    if { [string tolower [$mterm getIoType]] ne $direction } {
      lappend other_faults "$name is [string tolower [$mterm getIoType]], listed $direction"
    }
  }
  foreach name [dict keys $pin_rows] {
    lappend other_faults "$name is listed but not in the LEF"
  }
  verdict [expr {![llength $edge_faults]}] pin_edges \
    [expr {[llength $edge_faults] ? [join [lrange $edge_faults 0 4] "; "] : "every signal pin at its listed edge and place"}]
  verdict [expr {![llength $layer_faults]}] pin_layers \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] "; "] : "every signal pin on its listed layer"}]
  verdict [expr {![llength $other_faults]}] pin_names \
    [expr {[llength $other_faults] ? [join [lrange $other_faults 0 4] "; "] : "LEF and pin list hold the same pins and directions"}]
  verdict [expr {[lsort $supplies] eq {VDD VSS} && ![llength $supply_faults]}] supply_pins \
    "supplies [lsort $supplies][expr {[llength $supply_faults] ? ", [join $supply_faults {; }]" : " on M9 only"}]"
}
timed lef_time $start

# Write a top that brings every port of the macro out
set top_ok 0
if { "nfu.v" ni $missing } {
  set stream [open $views_dir/nfu.v]
  set text [read $stream 200000]
  close $stream
  set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} \
                      [lindex [regexp -inline {module nfu \(.*?\);(.*?)\n\s*wire\s} $text] 1]]
  set names {}
  set lines {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  if { [llength $names] } {
    set stream [open $work_dir/nfu_top.v w]
    puts $stream "// Small top around nfu for the view check\n"
    puts $stream "module nfu_top ([join $names {, }]);"
    puts $stream [join $lines \n]
    puts $stream "  nfu u_nfu ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream
    set top_ok 1
  }
  verdict $top_ok netlist_ports "[llength $names] ports of nfu in nfu.v"
}

# Time the block and the model at each corner
foreach corner $corners {
  set needed {}
  foreach view [list nfu_$corner.spef nfu_$corner.lib] {
    if { $view in $missing } {
      lappend needed $view
    }
  }
  if { !$top_ok || [llength $needed] } {
    verdict 0 timing_$corner "not run, since [expr {$top_ok ? $needed : {the top}}] is missing"
    continue
  }
  set start [clock milliseconds]
  puts "Timing the block at $corner"
  set block [run_session block $corner]
  timed block_${corner}_time $start
  verdict [expr {[llength $block] > 0}] block_$corner "final.odb with nfu_$corner.spef and func.sdc"
  if { ![llength $block] } {
    continue
  }
  set start [clock milliseconds]
  puts "Timing the model at $corner"
  set top [run_session top $corner]
  timed model_${corner}_time $start
  verdict [expr {[llength $top] > 0}] liberty_$corner "nfu_$corner.lib loads and links in the top"
  if { ![llength $top] } {
    continue
  }

  # Compare the ports one by one
  set lost {}
  set untimed {}
  set optimism {}
  set hold_optimism {}
  foreach group {inputs outputs} {
    set block_ports [dict get $block $group]
    set top_ports [dict get $top $group]
    foreach name [dict keys $block_ports] {
      if { ![dict exists $top_ports $name] } {
        lappend lost $name
        continue
      }
      lassign [dict get $block_ports $name] block_setup block_hold
      lassign [dict get $top_ports $name] top_setup top_hold
      if { $block_setup eq "INF" && $block_hold eq "INF" } {
        lappend untimed $name
      } elseif { ($top_setup eq "INF") != ($block_setup eq "INF") || ($top_hold eq "INF") != ($block_hold eq "INF") } {
        lappend lost $name
      }
      if { $top_setup ne "INF" && $block_setup ne "INF" } {
        lappend optimism [list [expr {$top_setup - $block_setup}] $name]
      }
      if { $top_hold ne "INF" && $block_hold ne "INF" } {
        lappend hold_optimism [list [expr {$top_hold - $block_hold}] $name $group]
      }
    }
  }
  set undelayed [dict get $top undelayed]
  set faults {}
  if { [llength $lost] } {
    lappend faults "timed apart from the block: [lrange $lost 0 9]"
  }
  if { [llength $undelayed] } {
    lappend faults "without a port delay: [lrange $undelayed 0 9]"
  }
  verdict [expr {![llength $faults]}] constrained_$corner \
    [expr {[llength $faults] ? [join $faults "; "] : "every port timed as in the block"}]
  if { [llength $untimed] } {
    note [format "INFO  %-22s untimed in the block as well: %s" untimed_$corner $untimed]
  }

  # Compare the worst slack of each group
  note [format "INFO  %-6s %-8s %10s %10s %8s %10s %10s %8s" corner group \
          setup_blk setup_mdl diff hold_blk hold_mdl diff]
  set group_optimism -INF
  foreach group {inputs outputs} {
    set row {}
    foreach index {0 1} {
      set block_value [worst [dict get $block $group] $index]
      set top_value [worst [dict get $top $group] $index]
      lappend row [picoseconds $block_value] [picoseconds $top_value] [difference $top_value $block_value]
      if { $index == 0 && $block_value ne "INF" && $top_value ne "INF" } {
        set group_optimism [expr {max($group_optimism, $top_value - $block_value)}]
      }
    }
    note [format "INFO  %-6s %-8s %10s %10s %8s %10s %10s %8s" $corner $group {*}$row]
  }
  set single [lindex [lsort -real -decreasing -index 0 $optimism] 0]
  note [format "INFO  %-22s most optimistic port %s, %+.2f ps" port_$corner [lindex $single 1] [lindex $single 0]]
  dict for {clock reference} [dict get $block references] {
    set stated [expr {[dict exists $top insertion $clock] ? [dict get $top insertion $clock] : "none"}]
    note [format "INFO  %-22s budgets count from %s at %.2f late, %.2f early, mean %.2f; model insertion %s" \
            ${clock}_$corner [dict get $reference pin] [dict get $reference max] \
            [dict get $reference min] [dict get $reference mean] $stated]
  }
  verdict [expr {$group_optimism <= $optimism_limit}] optimism_$corner \
    [format "model setup slack at most %.1f ps above the block's, worst group %+.2f ps" \
       $optimism_limit $group_optimism]

  # Compare hold port by port: the model's hold slack at an input or an output may read
  # at most the limit above the block's own
  set over {}
  foreach group {inputs outputs} {
    set ranked [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 $hold_optimism $group]]
    set single [lindex $ranked 0]
    if { [llength $single] } {
      note [format "INFO  %-22s most optimistic %s port %s, %+.2f ps, over %d ports" hold_$corner \
              [string range $group 0 end-1] [lindex $single 1] [lindex $single 0] [llength $ranked]]
    }
    foreach entry $ranked {
      if { [lindex $entry 0] > $optimism_limit } {
        lappend over [format "%s %+.2f" [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
  verdict [expr {[llength $hold_optimism] > 0 && ![llength $over]}] hold_$corner \
    [expr {[llength $hold_optimism] == 0 ? "no port has hold slack in both the block and the model" :
           [llength $over] ? "[llength $over] ports read more than $optimism_limit ps above the block's hold slack: [join [lrange $over 0 5] {; }]" :
           [format "model hold slack at most %.1f ps above the block's at each of %d ports" $optimism_limit [llength $hold_optimism]]}]
}
timed total_time $check_start

# Write the report
set stream [open $build_dir/reports/views_check.rpt w]
puts $stream "View check of nfu\n"
puts $stream [join $report \n]
puts $stream "\nNot checked: the GDS beyond its header, and nfu_func.sdc beyond its presence."
puts $stream "\n[expr {$failures ? "$failures checks failed" : "Every check passed"}]"
close $stream
if { $failures } {
  puts "check_views: $failures checks failed"
  exit 1
}
puts "check_views: every check passed"
