# Scratch layout for the revision's route

source [file dirname [info script]]/../flow/layout_platform.tcl
source [file dirname [info script]]/../flow/layout_settings.tcl
file mkdir $report_dir

read_db $build_dir/1_patch.odb
set block [ord::get_db_block]

# Find the nets to route: the patch took the wires off every net whose pins changed, and
# an earlier attempt may have found held wires that block them
set released {}
if { [file exists $build_dir/2_released_nets.txt] } {
  set stream [open $build_dir/2_released_nets.txt]
  set released [split [string trim [read $stream]] "\n"]
  close $stream
}
set to_route {}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { [lsearch -exact $released [$net getName]] >= 0 } {
    odb::dbWire_destroy [$net getWire]
    lappend to_route [$net getName]
  } elseif { [$net getWire] eq "NULL" && $pins > 1 } {
    lappend to_route [$net getName]
  } else {
    lappend held $net
  }
}
puts "route: [llength $to_route] nets to route, [llength $held] held"
if { ![llength $to_route] } {
  error "route: the patched database has no net to route"
}
set stream [open $build_dir/2_route_nets.txt w]
puts $stream [join [lsort $to_route] "\n"]
close $stream

# Turn every other net into a special net with its shapes as special wires.
# The router then treats them as fixed: it neither reroutes them nor looks for access
# to their pins, where a route on the database itself stopped (DRT-1231), and it writes
# back only the nets that it routed. The shapes keep their exact extent.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net $held {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          set origin [$shape getViaXY]
          odb::dbSBox_create $special_wire $via [lindex $origin 0] [lindex $origin 1] STRIPE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] STRIPE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "route: $shapes shapes of [llength $held] nets made special"

# Keep new wires out of the gaps where an earlier attempt met a held wire. The router does
# not hold its new wires to the corner spacing of a special net's corner (u_regs._462_
# came to a corner of net4071 on M2), and the merged layout's rule check finds them.
if { [file exists $build_dir/2_keepouts.txt] } {
  set stream [open $build_dir/2_keepouts.txt]
  foreach keepout [split [string trim [read $stream]] "\n"] {
    lassign $keepout layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    puts "route: $layer kept out at $x0 $y0 $x1 $y1"
  }
  close $stream
}

write_def $build_dir/2_scratch.def
