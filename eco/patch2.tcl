# Pass-through valid stages without the compute reset

source [file dirname [info script]]/../flow/layout_platform.tcl
source [file dirname [info script]]/../flow/layout_settings.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/nfu_rev"}]
file mkdir $report_dir

read_db $base_dir/final.odb
set block [ord::get_db_block]

# Note each net's pins, to find the nets that the patch touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins $block]
set cells_before [llength [$block getInsts]]

# Find a pin of the released layout and check the net that it is on
proc find_pin {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "patch: instance $inst_name is not in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name } {
    error "patch: $inst_name/$pin is not on $net_name in the released layout"
  }
  return $iterm
}

# Move a gate's reset input onto the net of its valid input
proc tie_to_valid {inst_name pin reset_net valid_pin} {
  set iterm [find_pin $inst_name $pin $reset_net]
  set valid [[[$::block findInst $inst_name] findITerm $valid_pin] getNet]
  puts "patch: $inst_name/$pin from $reset_net to [$valid getName], beside $valid_pin"
  $iterm disconnect
  $iterm connect $valid
}

# Take the compute reset off both valid stages.
# Stage 1 loads from u_pass_through._1161_, an AND3 of !rst_q (_0_), !rst (_581_) and
# pt_in_valid after its hold buffer (C). Stage 2 loads from u_pass_through._1162_, an AND2
# of the stage 1 valid (A) and !rst_q (B). Each reset input moves to the net of the valid
# input of its own gate, which makes the gate a buffer of the valid and keeps each
# stage's path and its hold delay as they were.
set valid_flop {u_pass_through.g_group\[0\].u_stage2_gate.enable$_SDFF_PP0_}
find_pin $valid_flop D u_pass_through._579_
find_pin u_pass_through.out_valid\$_SDFF_PP0_ D u_pass_through._580_
find_pin u_pass_through._1161_ Y u_pass_through._579_
find_pin u_pass_through._1162_ Y u_pass_through._580_
tie_to_valid u_pass_through._1161_ A u_pass_through._0_ C
tie_to_valid u_pass_through._1161_ B u_pass_through._581_ C
tie_to_valid u_pass_through._1162_ B u_pass_through._0_ A

# Find the nets whose pins changed, and take their wires off
set changed {}
dict for {name entries} [net_pins $block] {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}

if { [llength [$block getInsts]] != $cells_before } {
  error "patch: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Report the nets to route
set stream [open $report_dir/patch.rpt w]
puts $stream "Spares in use: none"
puts $stream ""
puts $stream "Nets with changed pins: [llength $changed]"
foreach name [lsort $changed] {
  set net [$block findNet $name]
  puts $stream [format "%-48s %d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
close $stream
puts [exec cat $report_dir/patch.rpt]

write_db $build_dir/1_patch.odb
