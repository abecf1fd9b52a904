# Clock arrival spread by gated branch and across scan hops

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_cts.odb"}]
file mkdir $report_dir

puts "spread: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Follow a pin's net back through buffers and inverters, and return the name of the
# first other driver (a clock gate or a register) or of the port
proc first_driver { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
    }
    set master [[$driver getInst] getMaster]
    if { ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
      return [[$driver getInst] getName]
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Group the clock pins of registers and memories by the gate or port above them
set arrivals [dict create]
set gate_of [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match ICG* [$master getName]] || (![$master isSequential] && ![$master isBlock]) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "CLOCK" && ![string equal -nocase [[$iterm getMTerm] getName] CLK] } {
      continue
    }
    if { [$iterm getNet] eq "NULL" } {
      continue
    }
    set gate [first_driver $iterm]
    if { $gate eq "" } {
      continue
    }
    set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_min_rise]
    if { $arrival eq "" } {
      continue
    }
    dict lappend arrivals $gate $arrival
    dict set gate_of [$inst getName] $gate
  }
}

# Report the spread inside each branch, widest first
set rows {}
set all {}
foreach gate [dict keys $arrivals] {
  set values [dict get $arrivals $gate]
  lappend all {*}$values
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend rows [list $gate [llength $values] $low $high [expr {$high - $low}]]
}
set rows [lsort -real -decreasing -index 4 $rows]
set spreads [lsort -real [lmap row $rows { lindex $row 4 }]]
set report [open $report_dir/clock_spread.rpt w]
puts $report [format "Fast corner clock arrival at %d register and memory clock pins under %d branches" \
  [llength $all] [llength $rows]]
puts $report [format "All pins: %.1f to %.1f ps" [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
puts $report [format "Spread inside a branch: median %.1f ps, widest %.1f ps" \
  [lindex $spreads [expr {[llength $spreads] / 2}]] [lindex $spreads end]]
puts $report ""
puts $report [format "%-70s %6s %8s %8s %8s" branch pins min_ps max_ps spread]
foreach row $rows {
  puts $report [format "%-70s %6d %8.1f %8.1f %8.1f" {*}$row]
}

# Count scan hops by branch, through any hold buffers between QN and SI
set same 0
set across 0
set late_capture 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || ![dict exists $gate_of [$inst getName]] } {
    continue
  }
  set launch [$block findInst [first_driver $si]]
  if { $launch eq "NULL" || ![dict exists $gate_of [$launch getName]] } {
    continue
  }
  if { [dict get $gate_of [$launch getName]] eq [dict get $gate_of [$inst getName]] } {
    incr same
  } else {
    incr across
  }
  set capture_arrival [get_property [get_pins [string map {\\ ""} [$inst getName]]/CLK] arrival_min_rise]
  set launch_arrival [get_property [get_pins [string map {\\ ""} [$launch getName]]/CLK] arrival_min_rise]
  if { $capture_arrival - $launch_arrival > 20.0 } {
    incr late_capture
  }
}
puts $report ""
puts $report "Scan hops: $same inside one branch, $across across branches, $late_capture clocked over 20 ps later at the capturing flop"

# Count the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } {
    incr hold_buffers
  }
}
puts $report "Hold buffers: $hold_buffers"
close $report
puts [exec head -4 $report_dir/clock_spread.rpt]
puts [exec tail -2 $report_dir/clock_spread.rpt]
