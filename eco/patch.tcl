# Revision 2 register map on the spare cells

source [file dirname [info script]]/../flow/layout_platform.tcl
source [file dirname [info script]]/../flow/layout_settings.tcl
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/nfu"}]
file mkdir $report_dir

read_db $base_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# Bus bits keep their escaped brackets in the database
proc find_net {name} {
  set net [$::block findNet [string map {\\ {} [ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    error "patch: net $name is not in the released layout"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    error "patch: instance $name is not in the released layout"
  }
  return $inst
}

# Move one input pin to another net
proc move_pin {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "patch: $inst_name/$pin is not connected in the released layout"
  }
  set net [find_net $net_name]
  puts "patch: $inst_name/$pin from [[$iterm getNet] getName] to $net_name"
  $iterm disconnect
  $iterm connect $net
}

# Move every load of a net to another net, leaving its driver alone
proc move_loads {from_name to_name} {
  set from [find_net $from_name]
  set to [find_net $to_name]
  set moved 0
  foreach iterm [$from getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  puts "patch: $moved loads of $from_name moved to $to_name"
}

# Take a free spare of a kind from the group nearest to the cell that its logic drives.
# Spares are named spare_KIND_COLUMN_ROW_INDEX and sit round the group's tie cell.
set spares_used {}
proc take_spare {kind target_name} {
  set target [find_inst $target_name]
  set target_box [$target getBBox]
  set target_x [expr {([$target_box xMin] + [$target_box xMax]) / 2}]
  set target_y [expr {([$target_box yMin] + [$target_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach inst [$::block getInsts] {
    if { ![regexp "^spare_${kind}_(\[0-9\]+)_(\[0-9\]+)_(\[0-9\]+)\$" [$inst getName] -> column row index] } {
      continue
    }
    if { [lsearch -exact $::spares_used [$inst getName]] >= 0 } {
      continue
    }
    set tie [$::block findInst spare_tie_${column}_$row]
    set tie_box [$tie getBBox]
    set distance [expr {abs(([$tie_box xMin] + [$tie_box xMax]) / 2 - $target_x)
                        + abs(([$tie_box yMin] + [$tie_box yMax]) / 2 - $target_y)}]
    if { $best eq "NULL" || $distance < $best_distance
         || ($distance == $best_distance && [$inst getName] < [$best getName]) } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "patch: no free $kind spare is left"
  }

  # Free its inputs from the tie, and keep it dont_touch once wired
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
  }
  lappend ::spares_used [$best getName]
  dict set ::spare_targets [$best getName] [list $target_name [expr {double($best_distance) / $::dbu}]]
  return [$best getName]
}

# Wire a spare's pins, creating its output net
proc wire_spare {spare output_net inputs} {
  set inst [find_inst $spare]
  set net [$::block findNet $output_net]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $output_net]
  }
  [$inst getFirstOutput] connect $net
  foreach {pin input} $inputs {
    [$inst findITerm $pin] connect [find_net $input]
  }
  $inst setDoNotTouch 1
  puts "patch: $spare ([[$inst getMaster] getName]) drives $output_net from $inputs"
}

# Lock TABLE_INDEX with the tables.
# Release 1.2 loads the index on (write and address 0x1C) or (write, table unlocked
# and address 0x24), in u_regs._354_ and its complement u_regs._347_. Both become
# write and unlocked and either address. The address term also widens the refusal
# (ERROR.table_refused in u_regs._697_, cfg_err in u_regs._913_) from 0x24 to both.
set index_n [take_spare nand2 u_regs._697_]
wire_spare $index_n rev_table_index_address_n {A u_regs._317_ B u_regs._352_}
set table_address [take_spare nand2 u_regs._697_]
wire_spare $table_address rev_table_address {A rev_table_index_address_n B u_regs._349_}
set load_n [take_spare aoi22 u_regs._785_]
wire_spare $load_n rev_table_index_load_n {A1 u_regs._353_ A2 rev_table_address B1 u_regs._353_ B2 rev_table_address}
set load [take_spare inv u_regs._784_]
wire_spare $load rev_table_index_load [list A rev_table_index_load_n]
move_loads u_regs._347_ rev_table_index_load_n
move_loads u_regs._354_ rev_table_index_load
move_pin u_regs._697_ C rev_table_address
move_pin u_regs._913_ B rev_table_address

# Read version 2 in CAPABILITY.
# Bit 16 drops the CAPABILITY address (0x00) from its 0x0C term: u_regs._981_ takes
# the 0x0C decode u_regs._453_ in place of the 0x0_ decode u_regs._437_, since the
# other input already holds 0x0C or 0x00. Bit 17 gains the CAPABILITY address.
move_pin u_regs._981_ B2 u_regs._453_
set capability_n [take_spare aoi22 place3942]
wire_spare $capability_n rev_read_data_17_n {A1 u_regs._437_ A2 u_regs._462_ B1 access_read_data[17] B2 access_read_data[17]}
set capability [take_spare inv place3942]
wire_spare $capability rev_read_data_17 [list A rev_read_data_17_n]
move_pin place3942 A rev_read_data_17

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

# Report the spares in use and the nets to route
set stream [open $report_dir/patch.rpt w]
puts $stream "Spares in use: [llength $spares_used]"
puts $stream [format "%-22s %-22s %9s %9s  %-14s %s" spare cell x_um y_um drives distance_um]
foreach name $spares_used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [dict get $spare_targets $name] target distance
  puts $stream [format "%-22s %-22s %9.3f %9.3f  %-14s %.1f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $target $distance]
}
puts $stream ""
puts $stream "Nets with changed pins: [llength $changed]"
foreach name [lsort $changed] {
  set net [$block findNet $name]
  puts $stream [format "%-32s %d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
close $stream
puts [exec cat $report_dir/patch.rpt]

write_db $build_dir/1_patch.odb
