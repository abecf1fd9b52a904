# Timing of nfu across the clock-port slew range that the block is built for
#
# The block's constraints drive clk and cfg_clk from a BUFx4, while the chip's tree delivers
# its own slew. This check times the final layout with each clock port's transition set to
# the low and to the high end of the range in the specification (section Clocks, clock-port
# slew range), in both modes and at the slow, typical and fast corners, beside the constraints
# as written. It fails where a slack at either end is negative, or where the slack with the
# constraints as written is under the block's own margin.

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set script_file [file normalize [info script]]
set views_dir [file normalize [expr {[info exists ::env(CHECK_VIEWS_DIR)] ? $::env(CHECK_VIEWS_DIR) : "$build_dir/views"}]]
set work_dir [file normalize $build_dir/slew_margin]
set part [expr {[info exists ::env(SLEW_MARGIN_PART)] ? $::env(SLEW_MARGIN_PART) : "all"}]
set session_limit 1800

# The clock-port slew range (clock_port_slew_range) and the block's own margins
# (setup_margin, hold_margin) come from layout_settings.tcl
# Setup is signed off at the slow corner, hold at every corner
set setup_corners {slow}
set modes {func shift}
set corners {slow typical fast}

proc corner_libraries { corner } {
  switch $corner {
    slow { return [concat $::slow_libs $::macro_libs] }
    typical { return [concat $::typical_libs $::macro_libs] }
    fast { return [concat $::fast_libs $::macro_libs] }
  }
  error "clock_slew_margin: corner $corner is not slow, typical or fast"
}

# Time one mode at one corner: each end of the range, then the constraints as written
if { $part eq "time" } {
  set mode $::env(SLEW_MARGIN_MODE)
  set corner $::env(SLEW_MARGIN_CORNER)
  set sdc_file [file normalize $flow_dir/../constraints/$mode.sdc]
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $build_dir/final.odb
  # The kit has one set of extraction rules, so the slow corner's parasitics serve typical too
  read_spef $views_dir/nfu_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
  set clock_ports [get_ports {clk cfg_clk}]

  # Read the constraints with their driving cell on every input but the clock ports.
  # OpenSTA keeps a driving cell over a later transition, so the clock ports get theirs
  # only for the last timing, with the constraints as written.
  set ::clock_tree_built 1
  set ::driving_cells {}
  rename set_driving_cell margin_set_driving_cell
  proc set_driving_cell { args } {
    set ports [lindex $args end]
    set others {}
    foreach port $ports {
      if { [get_full_name $port] ni {clk cfg_clk} } {
        lappend others $port
      }
    }
    lappend ::driving_cells [lrange $args 0 end-1]
    margin_set_driving_cell {*}[lrange $args 0 end-1] $others
  }
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename margin_set_driving_cell set_driving_cell
  if { [llength [lsort -unique $::driving_cells]] != 1 } {
    error "clock_slew_margin: $sdc_file sets [llength [lsort -unique $::driving_cells]] kinds of driving cell, not one"
  }
  set_propagated_clock [all_clocks]

  set results {}
  lassign [dict get $clock_port_slew_range $corner] low high
  foreach {case slew} [list low $low high $high written {}] {
    if { $case eq "written" } {
      set_driving_cell {*}[lindex $::driving_cells 0] $clock_ports
    } else {
      set_input_transition $slew $clock_ports
    }
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set port_slew [get_property [get_ports clk] slew_max_rise]
    report_worst_slack -max
    report_worst_slack -min
    puts [format "clock_slew_margin: %s %s %s: clk slew %.1f ps, setup %.2f ps, hold %.2f ps" \
            $mode $corner $case $port_slew $setup $hold]
    if { $case eq "high" || $case eq "written" } {
      report_checks -path_delay max -format end -group_path_count 5
      report_checks -path_delay min -format end -group_path_count 5
    }
    dict set results $case [dict create slew $port_slew setup $setup hold $hold]
  }
  set stream [open $work_dir/${mode}_$corner.result w]
  puts $stream $results
  close $stream
  exit
}

# Run the sessions, one a mode and corner, two at a time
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

file mkdir $work_dir $build_dir/reports
foreach file [glob -nocomplain $work_dir/*.result] {
  file delete $file
}
set missing {}
foreach file [list $build_dir/final.odb $views_dir/nfu_slow.spef $views_dir/nfu_fast.spef] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  verdict 0 inputs "missing: $missing"
} else {
  set start [clock milliseconds]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set threads [expr {max(1, $num_threads / 2)}]
  foreach {first second} $sessions {
    set commands {}
    foreach session [list $first $second] {
      if { ![llength $session] } {
        continue
      }
      lassign $session mode corner
      lappend commands [format "SLEW_MARGIN_PART=time SLEW_MARGIN_MODE=%s SLEW_MARGIN_CORNER=%s CHECK_VIEWS_DIR=%s timeout %d openroad -exit -no_init -threads %d %s > %s 2>&1 &" \
                          $mode $corner $views_dir $session_limit $threads $script_file $work_dir/${mode}_$corner.log]
    }
    # A session that fails leaves no result, which the comparison below reports
    catch { exec sh -c "[join $commands { }] wait" }
  }
  note [format "INFO  %-22s %.1f s" sessions [expr {([clock milliseconds] - $start) / 1000.0}]]

  note [format "INFO  %-6s %-8s %-8s %9s %10s %10s" mode corner case clk_slew setup hold]
  foreach session $sessions {
    lassign $session mode corner
    set result_file $work_dir/${mode}_$corner.result
    if { ![file exists $result_file] } {
      verdict 0 ${mode}_$corner "no result; see $work_dir/${mode}_$corner.log"
      continue
    }
    set stream [open $result_file]
    set results [read $stream]
    close $stream
    set faults {}
    foreach case {low high written} {
      if { ![dict exists $results $case] } {
        lappend faults "no $case timing"
        continue
      }
      set slew [dict get $results $case slew]
      set setup [dict get $results $case setup]
      set hold [dict get $results $case hold]
      foreach value [list $slew $setup $hold] {
        if { ![string is double -strict $value] } {
          lappend faults "$case gave '$value'"
        }
      }
      if { [llength $faults] } {
        continue
      }
      note [format "INFO  %-6s %-8s %-8s %9.1f %10.2f %10.2f" $mode $corner $case $slew $setup $hold]
      set setup_checked [expr {$corner in $setup_corners}]
      if { $case eq "written" } {
        if { $setup_checked && $setup < $setup_margin } {
          lappend faults [format "setup %.2f ps as written, under the %.1f ps margin" $setup $setup_margin]
        }
        if { $hold < $hold_margin } {
          lappend faults [format "hold %.2f ps as written, under the %.1f ps margin" $hold $hold_margin]
        }
      } else {
        if { $setup_checked && $setup < 0 } {
          lappend faults [format "setup %.2f ps at the %s end (%.0f ps)" $setup $case $slew]
        }
        if { $hold < 0 } {
          lappend faults [format "hold %.2f ps at the %s end (%.0f ps)" $hold $case $slew]
        }
      }
    }
    if { ![llength $faults] } {
      set change_setup [expr {min([dict get $results low setup], [dict get $results high setup]) - [dict get $results written setup]}]
      set change_hold [expr {min([dict get $results low hold], [dict get $results high hold]) - [dict get $results written hold]}]
      note [format "INFO  %-22s worst change over the range: setup %+.2f ps, hold %+.2f ps" \
              ${mode}_${corner}_change $change_setup $change_hold]
    }
    verdict [expr {![llength $faults]}] ${mode}_$corner \
      [expr {[llength $faults] ? [join $faults "; "] :
             [format "slack at both ends of the range, and %s over the margin as written" \
                [expr {$corner in $setup_corners ? "setup and hold" : "hold"}]]}]
  }
}

set stream [open $build_dir/reports/clock_slew_margin.rpt w]
puts $stream "Clock-port slew range of nfu\n"
puts $stream [join $report \n]
puts $stream [format "\nMargins: setup %.1f ps at the slow corner, hold %.1f ps at every corner, with the constraints as written." $setup_margin $hold_margin]
puts $stream "\n[expr {$failures ? "$failures checks failed" : "Every check passed"}]"
close $stream
if { $failures } {
  puts "clock_slew_margin: $failures checks failed"
  exit 1
}
puts "clock_slew_margin: every check passed"
