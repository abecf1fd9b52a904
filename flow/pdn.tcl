# Power grid of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

read_db $build_dir/3_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh, with block pins on the mesh
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $supply_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}

# Stack the layers. The stock vias of M6 to M7 and M8 to M9 break the cut spacing
# of the kit's rules, so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed each memory over its whole area. Its M4 supply pins are crossed by dense M5
# straps, which M6 and M7 straps over the memory tie to the mesh, so that no memory
# draws its current through the one or two core straps that would cross it.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
foreach {layer width spacing pitch offset} $memory_straps {
  add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# Stop on a supply pin or strap that the grid leaves unconnected
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    error "pdn: $net has unconnected shapes or instances"
  }
}

write_db $build_dir/4_pdn.odb
