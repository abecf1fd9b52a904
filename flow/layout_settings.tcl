# Layout settings of nfu

set report_dir $build_dir/reports

# Outline
set target_utilization 0.54
set die_aspect_ratio 1.5
set core_margin 1.08

# Pass-through band and its two register stages
set band_height 24.0
set stage_reach 20.0

# Pins, spaced in tracks of their own layer
set pin_pitch_tracks 2
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_length 0.3

# Macros
set macro_halo 1.0
set macro_edge_clearance 15.0
set macro_gap 2.0
set hold_buffers_per_input 5
set hold_buffer_master BUFx2_ASAP7_75t_$primary_vt
set hold_delay_cells HB*xp67_ASAP7_75t_$primary_vt
set hold_buffer_density 0.5
set sampler_channel_range {20.0 32.0}
set lift_width 10.0
set twiddle_gap 6.0
set lane_width 60.0

# Routing layers
set signal_min_layer M2
set signal_top_layer M7
set clock_min_layer M4
set supply_top_layer M9

# Power straps: layer width spacing pitch offset
set supply_straps {
  M5 0.12 0.072 5.4 0.3
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.096 10.8 1.0
  M8 1.6 0.4 8.0 1.0
  M9 1.6 0.4 8.0 1.0
}

# Memory straps over each memory: layer width spacing pitch offset, sized in the
# specification from the largest memory's current
set memory_straps {
  M5 0.12 0.072 1.08 0.3
  M6 0.288 0.096 2.16 0.513
  M7 0.544 0.096 4.32 1.0
}
set supply_voltage 0.7

# Bump model for the drop estimate
set bump_pitch 50.0
set bump_pad 16.0
set macro_power_mw 1.5
set stated_power_density 1.6

# Placement
set placement_density_floor 0.60
set placement_density_margin 0.10
set routing_adjustment 0.25

# Spare cells for metal-only changes (specification, Spare cells). A group stands at each
# point of a grid over the core, off the memories. Each kind is listed with its name in
# the instance names, its cell and its count in a group.
set spare_pitch 25.0
set spare_reach 30.0
set spare_group {
  inv   INVx2    2
  nand2 NAND2x1  2
  nor2  NOR2x1   2
  aoi22 AOI22x1  1
  dff   DFFHQNx1 1
}
set spare_tie TIELOx1

# Repair limits ahead of routing.
# Repair's own buffer trees reached 108 loads, and one of 98 loads missed the fast
# corner's 320 ps slew limit by 2 ps once routed, so nets are split at 48 loads and
# slew is repaired to 10% under the limit before detailed routing.
set repair_max_fanout 48
set repair_slew_margin 10

# The block's own margins over sign-off's limits, in ps (specification, Clocks): setup at
# SS and hold at every corner, in both modes, with the constraints as written. The ECO
# repairs to them with an allowance for its own reroute, which took the extracted hold
# slack from its 4 ps target to 2.7 ps and left setup 0.4 ps over its 3 ps target in
# the release 1.0 build.
set setup_margin 5.0
set hold_margin 3.0
set eco_reroute_allowance 3.0

# Clock-port transition, in ps, at each end of the range that the block is built for, by
# corner (specification, Clocks). The views and the slew margin check read it.
set clock_port_slew_range {
  slow    {15 88}
  typical {10 60}
  fast    {8 46}
}

# Scan chains by clock, compute chains first
set scan_chain_plan {clk 7 cfg_clk 1}
set scan_chain_count 8
