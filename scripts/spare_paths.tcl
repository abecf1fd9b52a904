# Worst paths through the spares in use

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/layout_platform.tcl
source $flow_dir/layout_settings.tcl
set corner $::env(PATHS_CORNER)
set views_dir $build_dir/views
set report_file $build_dir/reports/spare_paths_$corner.rpt
file mkdir $build_dir/reports

# Read one corner's cells and the layout's parasitics from the views
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $views_dir/nfu_$corner.spef
set ::clock_tree_built 1
read_sdc [file normalize $flow_dir/../constraints/func.sdc]
set_propagated_clock [all_clocks]

# Find the spares whose outputs drive loads
set outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] || [string match spare_tie_* $name] } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1 } {
    lappend outputs [get_pins $name/[[$output getMTerm] getName]]
  }
}
if { ![llength $outputs] } {
  error "spare_paths: no spare in use in $build_dir/final.odb"
}
puts "spare_paths: [llength $outputs] spares in use, $corner corner"

# Report setup and hold through each one
set stream [open $report_file w]
puts $stream "Worst paths through the spares in use, func mode, $corner corner"
puts $stream [format "%-26s %12s %12s" output setup_ps hold_ps]
# A spare whose inputs come only from the register crossing's held address has no hold
# path, since the constraints bound that crossing by a maximum delay alone
foreach pin $outputs {
  set slacks {}
  foreach path_delay {max min} {
    set path [lindex [find_timing_paths -through $pin -path_delay $path_delay] 0]
    lappend slacks [expr {$path eq "" ? "untimed" : [format "%.1f" [get_property $path slack]]}]
  }
  puts $stream [format "%-26s %12s %12s" [get_full_name $pin] {*}$slacks]
}
close $stream
foreach path_delay {max min} {
  report_checks -through $outputs -path_delay $path_delay -fields {slew cap} -digits 1 >> $report_file
}
puts [exec cat $report_file]
