# Hand-off views of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/final.odb
set block [ord::get_db_block]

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

# Extract the routed wires with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/nfu.spef
read_spef $views_dir/nfu.spef

# Read the functional constraints of the built tree.
# The inputs' driving cell is taken off, since the timing model would count the clock
# port's driver into every arc and the chip's own driver is timed at the top.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
report_worst_slack -max
report_worst_slack -min

# Write the timing model of this corner
write_timing_model -library_name nfu_$corner $views_dir/nfu_$corner.lib
puts "views: wrote nfu_$corner.lib"
if { $corner ne "slow" } {
  exit
}

# Write the corner-free views once
write_abstract_lef -bloat_occupied_layers $views_dir/nfu.lef
write_verilog -remove_cells [list FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_ASAP7_75t_*] \
  $views_dir/nfu.v
write_sdc -no_timestamp $views_dir/nfu_func.sdc

# Write the signal pin order, edge by edge, west to east and south to north
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if { [$box yMin] <= [$die yMin] } {
      set edge south
      set position $x
    } elseif { [$box yMax] >= [$die yMax] } {
      set edge north
      set position $x
    } elseif { [$box xMin] <= [$die xMin] } {
      set edge west
      set position $y
    } else {
      set edge east
      set position $y
    }
    lappend pins [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
  }
}
set stream [open $views_dir/nfu_pins.csv w]
puts $stream "edge,pin,direction,layer,x_um,y_um"
foreach edge {north east south west} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name direction layer x y
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $edge $name $direction $layer $x $y]
  }
}
close $stream
puts "views: wrote nfu.lef, nfu.v, nfu.spef, nfu_func.sdc and nfu_pins.csv"
