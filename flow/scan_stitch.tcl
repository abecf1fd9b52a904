# Scan chain stitching of nfu

set scan_reset_ports {rst_n cfg_rst_n}

# Return the port that drives a clock pin, through buffers, inverters and clock gates,
# together with the nearest clock gate on the way
proc scan_clock_source { iterm } {
  set inversions 0
  set gate ""
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return [list "" 0 $gate]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] [expr {$inversions % 2}] $gate]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [[$candidate getMTerm] getIoType] eq "OUTPUT" } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      return [list "" 0 $gate]
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      if { $gate eq "" } {
        set gate [$driver getName]
      }
      set iterm [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master -> kind] } {
      set iterm [$driver findITerm A]
      if { [string match *INV $kind] } {
        incr inversions
      }
    } else {
      error "scan_stitch: cannot trace clock through [$driver getName] ($master)"
    }
  }
}

# Return the centre of a box in microns
proc scan_centre { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order items of {payload x y} up the west half of their area in bands and down the
# east half, so that both ends of the chain lie at the south edge
proc scan_serpentine { items } {
  set by_x [lsort -real -index 1 $items]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach side {up down} part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    if { [llength $part] == 0 } {
      continue
    }
    set xs [lmap item $part { lindex $item 1 }]
    set ys [lmap item $part { lindex $item 2 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $part])}]
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {int(([lindex $item 2] - $bottom) / $band)}] $item
    }
    set indices [lsort -integer [dict keys $bands]]
    if { $side eq "down" } {
      set indices [lreverse $indices]
    }
    set run {}
    set forward 1
    foreach index $indices {
      set row [lsort -real -index 1 [dict get $bands $index]]
      lappend run {*}[expr {$forward ? $row : [lreverse $row]}]
      set forward [expr {!$forward}]
    }

    # Begin the west half and end the east half on the item furthest south, which
    # the bottom band alone does not ensure for items as large as a cluster
    set lowest 0
    for {set index 1} {$index < [llength $run]} {incr index} {
      if { [lindex $run $index 2] < [lindex $run $lowest 2] } {
        set lowest $index
      }
    }
    set item [lindex $run $lowest]
    set run [lreplace $run $lowest $lowest]
    lappend ordered {*}[expr {$side eq "up" ? [linsert $run 0 $item] : [linsert $run end $item]}]
  }
  return $ordered
}

# Find the scan flops and group them by clock port and by clock gate. Flops
# without a gate are grouped under their port.
set scan_groups [dict create]
set scan_domain_of [dict create]
set scan_gate_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [scan_clock_source [$inst findITerm CLK]] port inverted gate
  if { $port eq "" || ![dict exists $scan_chain_plan $port] } {
    error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  if { $inverted } {
    error "scan_stitch: [$inst getName] sees an inverted $port and would need a lockup latch"
  }
  dict lappend scan_groups $port $inst
  dict set scan_domain_of $inst $port
  dict set scan_gate_of $inst [expr {$gate eq "" ? "port $port" : "gate $gate"}]
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    error "scan_stitch: [$inst getName] already has SI connected"
  }
}
dict for {port flops} $scan_groups {
  set gates [lsort -unique [lmap inst $flops { dict get $scan_gate_of $inst }]]
  puts "scan_stitch: [llength $flops] flops on $port under [llength $gates] clock gates or the bare port"
}

# Mark the flops that capture from another clock domain or from a reset port. Such a first
# stage must never drive scan_out, since sign-off's crossing check then sees a second load.
set scan_first_stages [dict create]
set scan_largest ""
dict for {port flops} $scan_groups {
  if { $scan_largest eq "" || [llength $flops] > [llength [dict get $scan_groups $scan_largest]] } {
    set scan_largest $port
  }
}
proc scan_flop_of { pin } {
  if { [$pin is_top_level_port] } {
    return ""
  }
  return [sta::sta_to_db_inst [$pin instance]]
}
dict for {port flops} $scan_groups {
  if { $port eq $scan_largest } {
    continue
  }
  foreach inst $flops {
    set cell [sta::find_instance [$inst getName]]
    foreach pin [get_fanout -from [$cell find_pin QN] -flat -endpoints_only] {
      set target [scan_flop_of $pin]
      if { [dict exists $scan_domain_of $target] && [dict get $scan_domain_of $target] ne $port } {
        dict set scan_first_stages $target 1
      }
    }
    foreach pin [get_fanin -to [$cell find_pin D] -flat -startpoints_only] {
      set source [scan_flop_of $pin]
      if { [dict exists $scan_domain_of $source] && [dict get $scan_domain_of $source] ne $port } {
        dict set scan_first_stages $inst 1
      }
    }
  }
}
foreach port $scan_reset_ports {
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    set target [scan_flop_of $pin]
    if { [dict exists $scan_domain_of $target] } {
      dict set scan_first_stages $target 1
    }
  }
}

# Tie each first stage to its second stage where that is its only load, so that the
# chain runs through the synchronizer in order
set scan_followers [dict create]
set scan_followed [dict create]
foreach inst [dict keys $scan_first_stages] {
  set loads {}
  set cell [sta::find_instance [$inst getName]]
  foreach pin [get_fanout -from [$cell find_pin QN] -flat -endpoints_only] {
    set target [scan_flop_of $pin]
    if { $target eq "" } {
      continue
    }
    if { $target ni $loads } {
      lappend loads $target
    }
  }
  if { [llength $loads] == 1 && [dict exists $scan_domain_of $loads] \
         && [dict get $scan_domain_of $loads] eq [dict get $scan_domain_of $inst] \
         && ![dict exists $scan_followed $loads] } {
    dict set scan_followers $inst $loads
    dict set scan_followed $loads $inst
  }
}
puts "scan_stitch: [dict size $scan_first_stages] first stages kept off chain ends,\
  [dict size $scan_followers] followed by their second stage"

# Build the units that the ordering moves as one, each under the clock gate of its first flop
proc scan_units { flops } {
  set units {}
  foreach inst $flops {
    if { [dict exists $::scan_followed $inst] } {
      continue
    }
    set members [list $inst]
    while { [dict exists $::scan_followers [lindex $members end]] } {
      lappend members [dict get $::scan_followers [lindex $members end]]
    }
    lassign [scan_centre [$inst getBBox]] x y
    lappend units [list $members $x $y [dict get $::scan_gate_of $inst]]
  }
  return $units
}

# Split units into clusters under one clock gate, linking units within reach of each other
proc scan_clusters { units reach } {
  set by_gate [dict create]
  foreach unit $units {
    dict lappend by_gate [lindex $unit 3] $unit
  }
  set clusters {}
  dict for {gate pending} $by_gate {
    while { [llength $pending] } {
      set cluster [lrange $pending 0 0]
      set pending [lrange $pending 1 end]
      for {set index 0} {$index < [llength $cluster] && [llength $pending]} {incr index} {
        lassign [lindex $cluster $index] -> x y
        set remaining {}
        foreach unit $pending {
          if { abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y) <= $reach } {
            lappend cluster $unit
          } else {
            lappend remaining $unit
          }
        }
        set pending $remaining
      }
      lappend clusters $cluster
    }
  }
  return $clusters
}

# Return a cluster as {units x y}, with the mean x of its units and its south edge
proc scan_cluster_item { cluster } {
  set x [expr {[tcl::mathop::+ {*}[lmap unit $cluster { lindex $unit 1 }]] / [llength $cluster]}]
  set y [tcl::mathfunc::min {*}[lmap unit $cluster { lindex $unit 2 }]]
  list $cluster $x $y
}

# Order the units of a cluster from a start point to a finish point: nearest neighbour
# first, then 2-opt and moves of runs of up to three units until nothing improves
proc scan_path { units start finish } {
  lassign $start x(0) y(0)
  set index 0
  set left {}
  foreach unit $units {
    incr index
    set x($index) [lindex $unit 1]
    set y($index) [lindex $unit 2]
    lappend left $index
  }
  set final [expr {$index + 1}]
  lassign $finish x($final) y($final)

  # Walk to the nearest unit left
  set order {0}
  set here 0
  while { [llength $left] } {
    set best 0
    set best_gap Inf
    set position 0
    foreach point $left {
      set gap [expr {abs($x($point) - $x($here)) + abs($y($point) - $y($here))}]
      if { $gap < $best_gap } {
        set best $position
        set best_gap $gap
      }
      incr position
    }
    set here [lindex $left $best]
    lappend order $here
    set left [lreplace $left $best $best]
  }
  lappend order $final

  # Improve with the ends held in place
  set size [llength $order]
  set improved 1
  set rounds 0
  while { $improved && [incr rounds] <= 20 } {
    set improved 0

    # Reverse a section where that shortens the path
    for {set i 0} {$i < $size - 3} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order $i+1]
      for {set j [expr {$i + 2}]} {$j < $size - 1} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order $j+1]
        if { abs($x($a) - $x($c)) + abs($y($a) - $y($c)) + abs($x($b) - $x($d)) + abs($y($b) - $y($d)) \
               < abs($x($a) - $x($b)) + abs($y($a) - $y($b)) + abs($x($c) - $x($d)) + abs($y($c) - $y($d)) \
               - 1e-6 } {
          set order [lreplace $order $i+1 $j {*}[lreverse [lrange $order $i+1 $j]]]
          set b [lindex $order $i+1]
          set improved 1
        }
      }
    }

    # Move a run of one to three units to the edge where it adds the least
    foreach length {1 2 3} {
      for {set i 1} {$i + $length < $size} {incr i} {
        set stop [expr {$i + $length - 1}]
        set before [lindex $order $i-1]
        set head [lindex $order $i]
        set tail [lindex $order $stop]
        set after [lindex $order $stop+1]
        set saving [expr {abs($x($before) - $x($head)) + abs($y($before) - $y($head)) \
                            + abs($x($tail) - $x($after)) + abs($y($tail) - $y($after)) \
                            - abs($x($before) - $x($after)) - abs($y($before) - $y($after)) - 1e-6}]
        set best ""
        set best_cost $saving
        for {set k 0} {$k < $size - 1} {incr k} {
          if { $k >= $i - 1 && $k < $i + $length } {
            continue
          }
          set p [lindex $order $k]
          set q [lindex $order $k+1]
          set edge [expr {abs($x($p) - $x($q)) + abs($y($p) - $y($q))}]
          set forward [expr {abs($x($p) - $x($head)) + abs($y($p) - $y($head)) \
                               + abs($x($tail) - $x($q)) + abs($y($tail) - $y($q)) - $edge}]
          set backward [expr {abs($x($p) - $x($tail)) + abs($y($p) - $y($tail)) \
                                + abs($x($head) - $x($q)) + abs($y($head) - $y($q)) - $edge}]
          if { $forward < $best_cost } {
            set best [list $k 0]
            set best_cost $forward
          }
          if { $backward < $best_cost } {
            set best [list $k 1]
            set best_cost $backward
          }
        }
        if { $best ne "" } {
          lassign $best k reverse
          set run [lrange $order $i $stop]
          if { $reverse } {
            set run [lreverse $run]
          }
          set order [lreplace $order $i $stop]
          set at [expr {$k < $i ? $k + 1 : $k - $length + 1}]
          set order [linsert $order $at {*}$run]
          set improved 1
        }
      }
    }
  }
  return [lmap point [lrange $order 1 end-1] { lindex $units $point-1 }]
}

# Cut units, in the given order, into stripes of the given flop counts, swapping a
# single flop forward wherever a pair would cross a boundary
proc scan_stripes { pending sizes } {
  set position 0
  set stripes {}
  foreach size $sizes {
    set stripe {}
    set count 0
    while { $count < $size } {
      set unit [lindex $pending $position]
      if { $count + [llength [lindex $unit 0]] > $size } {
        set single [expr {$position + 1}]
        while { $single < [llength $pending] && [llength [lindex $pending $single 0]] != 1 } {
          incr single
        }
        if { $single >= [llength $pending] } {
          error "scan_stitch: no single flop left to fill a stripe"
        }
        lset pending $position [lindex $pending $single]
        lset pending $single $unit
        set unit [lindex $pending $position]
      }
      lappend stripe $unit
      incr count [llength [lindex $unit 0]]
      incr position
    }
    lappend stripes $stripe
  }
  return $stripes
}

# Order each chain so that neighbours share a clock gate. A gate's flops are split into
# clusters where they lie more than 8 um apart, since a chain that runs back across
# another gate's area costs more wire than one more crossing. Each clock's clusters are
# cut into stripes from west to east, a stripe's clusters follow the serpentine, and
# the chain runs through one cluster after the other.
set scan_reach 8.0
set scan_chains {}
set scan_cluster_count 0
dict for {port count} $scan_chain_plan {
  set flops [dict get $scan_groups $port]
  set total [llength $flops]
  set sizes {}
  for {set index 0} {$index < $count} {incr index} {
    lappend sizes [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
  }

  # Cut the clusters from west to east into chains of balanced length
  set items {}
  foreach cluster [scan_clusters [scan_units $flops] $scan_reach] {
    lappend items [scan_cluster_item [lsort -real -index 1 $cluster]]
  }
  set pending {}
  foreach item [lsort -real -index 1 $items] {
    lappend pending {*}[lindex $item 0]
  }
  foreach stripe [scan_stripes $pending $sizes] {
    set index [llength $scan_chains]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if { $input eq "NULL" || $output eq "NULL" } {
      error "scan_stitch: no scan_in or scan_out port for chain $index"
    }

    # Run from the scan_in port through the clusters to the scan_out port
    set items [scan_serpentine [lmap cluster [scan_clusters $stripe $scan_reach] {
      scan_cluster_item $cluster
    }]]
    incr scan_cluster_count [llength $items]
    set here [scan_centre [$input getBBox]]
    set ordered {}
    foreach item $items next [lrange $items 1 end] {
      set target [expr {$next eq "" ? [scan_centre [$output getBBox]] : [lrange $next 1 2]}]
      set path [scan_path [lindex $item 0] $here $target]
      lappend ordered {*}$path
      set here [lrange [lindex $path end] 1 2]
    }

    # Start and end the chain on flops that are no first stage
    set last [llength $ordered]
    while { [incr last -1] >= 0 && [dict exists $scan_first_stages [lindex $ordered $last 0 end]] } {}
    set first 0
    while { $first < [llength $ordered] && ($first == $last \
              || [dict exists $scan_first_stages [lindex $ordered $first 0 0]]) } {
      incr first
    }
    if { $last < 0 || $first >= [llength $ordered] } {
      error "scan_stitch: a $port chain has too few flops that are no first stage"
    }
    set middle {}
    set index 0
    foreach unit $ordered {
      if { $index != $first && $index != $last } {
        lappend middle $unit
      }
      incr index
    }
    set ordered [concat [list [lindex $ordered $first]] $middle [list [lindex $ordered $last]]]
    set chain {}
    foreach unit $ordered {
      lappend chain {*}[lindex $unit 0]
    }
    lappend scan_chains [list $port $chain]
  }
}
puts "scan_stitch: $scan_cluster_count clusters of flops under one clock gate"

# Return the net on an output pin, created if the pin has none
proc scan_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in port through QN to SI
set scan_index 0
set scan_rows {}
set scan_wire 0.0
set scan_crossings 0
foreach entry $scan_chains {
  lassign $entry port chain
  set input [$block findBTerm "scan_in\[$scan_index\]"]
  set output [$block findBTerm "scan_out\[$scan_index\]"]
  set net [$input getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$scan_index\]"]
    $input connect $net
  }
  set previous [scan_centre [$input getBBox]]
  set length 0.0
  set crossings 0
  set previous_gate [dict get $scan_gate_of [lindex $chain 0]]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set here [scan_centre [$inst getBBox]]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) \
                        + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    set gate [dict get $scan_gate_of $inst]
    if { $gate ne $previous_gate } {
      incr crossings
    }
    set previous_gate $gate
    set net [scan_output_net $inst QN]
  }

  # Replace the tie cell behind scan_out, keeping a buffer that drives the port
  set port_net [$output getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    error "scan_stitch: nothing drives scan_out\[$scan_index\]"
  }
  set tie_net ""
  if { [string match TIE* [[$driver getMaster] getName]] } {
    set tie_net $port_net
    $output connect $net
  } elseif { [regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $net
  } else {
    error "scan_stitch: scan_out\[$scan_index\] is driven by [$driver getName], no tie or buffer"
  }
  set tie_driver ""
  foreach iterm [$tie_net getITerms] {
    if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
      set tie_driver [$iterm getInst]
    }
  }
  if { $tie_driver eq "" || ![string match TIE* [[$tie_driver getMaster] getName]] } {
    error "scan_stitch: scan_out\[$scan_index\] was not tied off"
  }
  if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    puts "scan_stitch: removed tie cell [$tie_driver getName]"
    odb::dbInst_destroy $tie_driver
    odb::dbNet_destroy $tie_net
  }
  set here [scan_centre [$output getBBox]]
  set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) \
                      + abs([lindex $here 1] - [lindex $previous 1])}]

  lappend scan_rows [list $scan_index $port [llength $chain] [format %.1f $length] \
                       [string map {\\ ""} [[lindex $chain 0] getName]] \
                       [string map {\\ ""} [[lindex $chain end] getName]] $crossings]
  set scan_wire [expr {$scan_wire + $length}]
  incr scan_crossings $crossings
  puts [format "scan_stitch: chain %d on %s, %d flops, %.1f um, %d hops between clock gates" \
          $scan_index $port [llength $chain] $length $crossings]
  incr scan_index
}
if { [$block findBTerm "scan_in\[$scan_index\]"] ne "NULL" } {
  error "scan_stitch: scan_in\[$scan_index\] is left without a chain"
}

# Write the chain report
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
puts $report "# chain clock length wire_um first_flop last_flop cross_gate"
foreach row $scan_rows {
  puts $report [join $row " "]
}
puts $report [format "total_wire_um %.1f" $scan_wire]
puts $report "total_cross_gate $scan_crossings"
puts $report "# Wire is the sum of Manhattan distances between cell centres, ports included"
puts $report "# A cross-gate hop joins two flops whose clocks come from different clock gates,\
  or from a gate and the bare port"
close $report
puts [format "scan_stitch: %d chains, %.1f um of chain wire, %d hops between clock gates" \
        [llength $scan_rows] $scan_wire $scan_crossings]
