# Revision database from the patch and the routed nets

source [file dirname [info script]]/../flow/layout_platform.tcl
source [file dirname [info script]]/../flow/layout_settings.tcl
file mkdir $report_dir

read_db $build_dir/1_patch.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routed scratch layout as a second database
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $build_dir/2_route.odb
set scratch_block [[$scratch_db getChip] getBlock]

# Note each routed net's patch rectangles from the routed DEF, in the order of its wire.
# The wire decoder's rectangle has no Tcl binding, so the copy takes them from here.
proc def_patches {def_file names} {
  set patches [dict create]
  set stream [open $def_file]
  set net ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^    - (\S+) } $line -> name] } {
      set net [expr {[lsearch -exact $names $name] >= 0 ? $name : ""}]
      if { $net ne "" } {
        dict set patches $net {}
      }
    }
    if { $net ne "" } {
      foreach {match x y x0 y0 x1 y1} [regexp -all -inline \
          {\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
        dict lappend patches $net [list $x $y $x0 $y0 $x1 $y1]
      }
    }
  }
  close $stream
  return $patches
}

# Copy one net's wire path by path, with its vias, extensions and junctions
proc copy_wire {source target patches} {
  set wire [$target getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin [$source getWire]
  $encoder begin [odb::dbWire_create $target]
  set junctions [dict create]
  set shapes 0
  while { 1 } {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set layer [$::tech findLayer [[$decoder getLayer] getName]]
        $encoder newPath $layer [$decoder getWireType]
      }
      1 {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      }
      4 {
        set point [$decoder getPoint]
        lassign $point x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y extension
        set point [list $x $y]
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension 0]
      }
      6 {
        set name [[$decoder getVia] getName]
        set via [$::block findVia $name]
        if { $via eq "NULL" } {
          set via [odb::dbVia_copy $::block [$decoder getVia]]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
        incr shapes
      }
      7 {
        set via [$::tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
        incr shapes
      }
      8 {
        set patches [lassign $patches patch]
        lassign $patch x y x0 y0 x1 y1
        if { $patch eq "" || [list $x $y] ne $point } {
          error "merge: patch of [$source getName] at $point is not the routed DEF's ($patch)"
        }
        $encoder addRect $x0 $y0 $x1 $y1
      }
      9 {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$::block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
      }
      11 {
      }
      12 {
        break
      }
      default {
        error "merge: wire of [$source getName] has opcode $opcode, which the copy does not handle"
      }
    }
  }
  $encoder end
  if { [llength $patches] } {
    error "merge: [llength $patches] patches of [$source getName] in the routed DEF were not copied"
  }
}

# Copy the routed nets' wires into the patched database
set stream [open $build_dir/2_route_nets.txt]
set routed [split [string trim [read $stream]] "\n"]
close $stream
set patches [def_patches $build_dir/2_route.def $routed]
foreach name $routed {
  set source [$scratch_block findNet $name]
  set target [$block findNet $name]
  if { $source eq "NULL" || $target eq "NULL" || [$source getWire] eq "NULL" } {
    error "merge: net $name has no routed wire to copy"
  }
  copy_wire $source $target [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
}
puts "merge: copied the wires of [llength $routed] nets"

# Check every signal net for a wire, and the copies for antenna rules
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] } {
  error "merge: [llength $unrouted] nets have no wire, first [lindex $unrouted 0]"
}
# Check the rules around the routed nets with the router's own checker, which takes every
# wire here as a regular one. The scratch route takes the held wires as special nets and
# does not hold its new wires to their corner spacing (u_regs._462_ came to a corner of
# net4071 on M2). Each such place becomes a routing blockage of the scratch layout in the
# next attempt, so that the held wire stays as it is.
set routed_box {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $routed {
  $path_iterator begin [[$block findNet $name] getWire]
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { ![llength $routed_box] } {
        set routed_box $box
      }
      lassign $routed_box x0 y0 x1 y1
      set routed_box [list [expr {min($x0, [lindex $box 0])}] [expr {min($y0, [lindex $box 1])}] \
        [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {2 * $dbu}]
lassign $routed_box x0 y0 x1 y1
set check_box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set drc_report $report_dir/merge_drc.rpt
file delete -force $drc_report
drt::check_drc -box $check_box -output_file $drc_report -marker_name merge
set stream [open $drc_report]
set lines [split [read $stream] "\n"]
close $stream
set new_violations {}
set keepouts {}
set type ""
set touched 0
foreach line $lines {
  if { [regexp {^violation type: (.*)} $line -> type] } {
    continue
  }
  if { [regexp {srcs:(.*)} $line -> sources] } {
    set names [lmap entry [regexp -all -inline {net:\S+} $sources] { string range $entry 4 end }]
    set touched [llength [lmap name $names { expr {[lsearch -exact $routed $name] >= 0 ? $name : [continue]} }]]
    set held [expr {[llength $names] > $touched}]
    continue
  }
  if { $touched && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer] } {
    lappend new_violations "$type on $layer at ($bx0, $by0)"
    if { $held } {
      lappend keepouts [list $layer [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
        [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
    }
    set touched 0
  }
}
puts "merge: [llength $new_violations] violations on the routed nets within $check_box, [llength $keepouts] against held wires"
if { [llength $keepouts] } {
  set stream [open $build_dir/2_keepouts.txt a]
  foreach keepout $keepouts {
    puts "merge: a routed net meets a held wire at [lrange $keepout 1 end] on [lindex $keepout 0], kept out in the next attempt"
    puts $stream $keepout
  }
  close $stream
  error "merge: [llength $keepouts] violations against held wires, route again"
}
if { [llength $new_violations] } {
  error "merge: violations on the routed nets: [join $new_violations {, }]"
}

set antenna_nets [check_antennas -report_file $report_dir/merge_antenna.rpt]
if { $antenna_nets > 0 } {
  error "merge: $antenna_nets nets break antenna rules, see $report_dir/merge_antenna.rpt"
}

# Write the database, the DEF for streaming and the netlist without fill and taps
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_$primary_vt] $build_dir/final.v
