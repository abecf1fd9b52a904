# Timing of scan_en in shift

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set corner $::env(SCAN_ENABLE_CORNER)
set sdc_file [file normalize [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC)
                                    : "$flow_dir/../constraints/shift.sdc"}]]
set views_dir $build_dir/views
set report_file $build_dir/reports/scan_enable_$corner.rpt
file mkdir $build_dir/reports

# Read one corner's cells and the layout's parasitics from the views
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/nfu_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# List the scan-enable pins of the scan flops and the test-enable pins of the clock gates
set enable_pins {}
set flops 0
set gates 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { [string match SDFH* $master] } {
    incr flops
  } elseif { [string match ICG* $master] } {
    incr gates
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq "SE" } {
      lappend enable_pins [get_full_name $pin]
    }
  }
}
if { $flops == 0 || $gates == 0 || [llength $enable_pins] != $flops + $gates } {
  error "scan_enable: found $flops scan flops, $gates clock gates and [llength $enable_pins] enable pins in $build_dir/final.odb"
}
puts "scan_enable: $flops scan flops and $gates clock gates, $corner corner, [file tail $sdc_file]"

# Take the worst setup and hold path from scan_en to every endpoint that it reaches
# The budget is the shift SDC's input delay of every port
set period [get_property [get_clocks clk] period]
set budget 3000
set verdicts {}
foreach path_delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $path_delay \
               -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set slack_of [dict create]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slack_of $pin] || $slack < [dict get $slack_of $pin] } {
      dict set slack_of $pin $slack
    }
  }

  # Every enable pin must be timed, and meet its check
  set untimed {}
  set failing {}
  set worst ""
  set worst_pin ""
  foreach pin $enable_pins {
    if { ![dict exists $slack_of $pin] } {
      lappend untimed $pin
      continue
    }
    set slack [dict get $slack_of $pin]
    if { $slack < 0 } {
      lappend failing $pin
    }
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set worst_pin $pin
    }
  }
  dict set verdicts $path_delay [list [llength $untimed] [llength $failing] $worst $worst_pin [lrange $untimed 0 9]]
}

# Write the report and the settle time. With the port launched at the mean clock arrival
# plus its input delay, a setup slack S leaves scan_en free to change until
# (period - budget - S) before the next edge, and a hold slack H lets it change from -H
# after an edge.
set stream [open $report_file w]
puts $stream "scan_en in shift, $corner corner, [file tail $sdc_file]"
puts $stream "Enable pins: $flops scan flops (SE) and $gates clock gates (SE), [llength $enable_pins] in all"
puts $stream [format "%-6s %8s %8s %12s  %s" check untimed failing worst_ps worst_pin]
set passed 1
foreach path_delay {max min} {
  lassign [dict get $verdicts $path_delay] untimed failing worst worst_pin sample
  set name [expr {$path_delay eq "max" ? "setup" : "hold"}]
  puts $stream [format "%-6s %8d %8d %12s  %s" $name $untimed $failing \
                  [expr {$worst eq "" ? "none" : [format "%.1f" $worst]}] $worst_pin]
  if { $untimed > 0 } {
    puts $stream "  untimed, first of them: $sample"
  }
  if { $untimed > 0 || $failing > 0 } {
    set passed 0
  }
}
lassign [dict get $verdicts max] untimed failing setup_worst
lassign [dict get $verdicts min] untimed failing hold_worst
if { $setup_worst ne "" && $hold_worst ne "" } {
  puts $stream [format "Settle: scan_en must be steady at the pin %.0f ps before a clk edge's mean arrival at the registers" \
                  [expr {$period - $budget - $setup_worst}]]
  puts $stream [format "Hold: it may change from %.0f ps after that arrival (a negative figure is before it)" \
                  [expr {-$hold_worst}]]
}
puts $stream "Result: [expr {$passed ? "PASS" : "FAIL"}]"
close $stream
puts [exec cat $report_file]
if { !$passed } {
  error "scan_enable: scan_en is not timed to every enable pin, or misses a check, at the $corner corner"
}
