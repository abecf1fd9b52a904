# Layout picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spares that a revision has wired
set in_use {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]] } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output ne "NULL" && [$output getNet] ne "NULL"
       && [llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]] > 1 } {
    lappend in_use $inst
  }
}

# Draw cells and memories without the supply mesh
puts "layout_picture: $::env(PICTURE_DB) -> $::env(PICTURE_PNG)"
if { ![llength $in_use] } {
  save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
  return
}

# Draw the die at a fixed scale, then ring each spare in use
set resolution 0.2
set die [$block getDieArea]
save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
set height [expr {round(double([$die dy]) / $dbu / $resolution)}]
set draw {}
foreach inst $in_use {
  set box [$inst getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $resolution)}]
  set y [expr {$height - round(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $resolution)}]
  lappend draw -draw "circle $x,$y [expr {$x + 16}],$y"
}
exec magick $::env(PICTURE_PNG) -fill none -stroke white -strokewidth 4 {*}$draw $::env(PICTURE_PNG)
puts "layout_picture: [llength $in_use] spares in use ringed"
