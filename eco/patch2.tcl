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

# Move a gate's reset input to another net
proc move_pin {inst_name pin from_net to_net} {
  set iterm [find_pin $inst_name $pin $from_net]
  set net [$::block findNet $to_net]
  if { $net eq "NULL" } {
    error "patch: net $to_net is not in the released layout"
  }
  puts "patch: $inst_name/$pin from $from_net to $to_net"
  $iterm disconnect
  $iterm connect $net
}

# Take the compute reset off both valid stages.
# Stage 1 loads from u_pass_through._1161_, an AND3 of !rst_q (A, net _0_), !rst (B, net
# _581_) and pt_in_valid (C), which comes from the port through the hold buffer hold7645
# and the input buffer input333. A and B take pt_in_valid from ahead of the input buffer,
# on net7645, since net333 after it runs on M5 and M6 and would take those masks with it.
# The gate is then a buffer of pt_in_valid. Its path skips the input buffer, and the hold
# buffer, with two more pins and about 17 um more wire, is as much slower, so the hold check
# of stage 1 stays near its 50 ps at FF.
# Stage 2 loads from u_pass_through._1162_, an AND2 of the stage 1 valid (A) and !rst_q
# (B). B moves to the net of A.
set valid_flop {u_pass_through.g_group\[0\].u_stage2_gate.enable$_SDFF_PP0_}
set stage1_valid {u_pass_through.g_group\[0\].u_stage2_gate.enable}
find_pin $valid_flop D u_pass_through._579_
find_pin u_pass_through.out_valid\$_SDFF_PP0_ D u_pass_through._580_
find_pin u_pass_through._1161_ Y u_pass_through._579_
find_pin u_pass_through._1161_ C net333
find_pin input333 Y net333
find_pin input333 A net7645
find_pin hold7645 A pt_in_valid
find_pin u_pass_through._1162_ Y u_pass_through._580_
find_pin u_pass_through._1162_ A $stage1_valid
move_pin u_pass_through._1161_ A u_pass_through._0_ net7645
move_pin u_pass_through._1161_ B u_pass_through._581_ net7645
move_pin u_pass_through._1162_ B u_pass_through._0_ $stage1_valid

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
