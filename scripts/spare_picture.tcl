# Spare cell picture

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {4.0 / $dbu}]
set width [expr {round([$die dx] * $scale)}]
set height [expr {round([$die dy] * $scale)}]

# Map a box to picture pixels, with y pointing down
proc pixels { box } {
  global scale height
  return [format "%d,%d %d,%d" [expr {round([$box xMin] * $scale)}] \
    [expr {$height - round([$box yMax] * $scale)}] [expr {round([$box xMax] * $scale)}] \
    [expr {$height - round([$box yMin] * $scale)}]]
}

# Draw the memories grey and each spare as a dot in the colour of its kind
set colours {tie black inv red nand2 orange nor2 gold aoi22 green dff blue}
set draw {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend draw -fill gray70 -draw "rectangle [pixels [$inst getBBox]]"
  }
}
set count 0
foreach inst [$block getInsts] {
  if { [regexp {^spare_([a-z0-9]+)_} [$inst getName] -> kind] && [dict exists $colours $kind] } {
    set box [$inst getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2 * $scale)}]
    set y [expr {$height - round(([$box yMin] + [$box yMax]) / 2 * $scale)}]
    lappend draw -fill [dict get $colours $kind] -draw "circle $x,$y [expr {$x + 2}],$y"
    incr count
  }
}
if { $count == 0 } {
  error "spare_picture: $::env(PICTURE_DB) has no spare cells"
}
exec magick -size ${width}x${height} xc:white -stroke none {*}$draw \
  -fill none -stroke black -draw "rectangle 0,0 [expr {$width - 1}],[expr {$height - 1}]" \
  $::env(PICTURE_PNG)
puts "spare_picture: $count spare cells drawn in $::env(PICTURE_PNG)"
