# Fill and final views of nfu

source [file dirname [info script]]/layout_platform.tcl
source [file dirname [info script]]/layout_settings.tcl
set_thread_count $num_threads

read_db $build_dir/8_eco.odb
set block [ord::get_db_block]

# Fill the rows with filler cells only.
# The decap cells carry M1 shapes of their own, which could break spacing to the routed wires.
set fill_cells {}
foreach vt $vt_tags {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Stop on a supply pin that the fill left unconnected
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net] } {
    error "final: $net has unconnected shapes or instances"
  }
}

# Write the database, the DEF for streaming and the netlist without fill and taps
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_$primary_vt] $build_dir/final.v
puts "final: [llength [$block getInsts]] instances with fill"
