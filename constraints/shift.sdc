# nfu scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both at the 100 MHz shift rate
set clk_period 10000
set cfg_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10% each way, since they have a typical view only
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Compute side ports and scan chains 0 to 6 on clk
set clk_inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready
                           rnd_data* rnd_first rnd_valid pt_in_data* pt_in_valid}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid s_axis_tready
                            rnd_ready pt_out_data* pt_out_valid}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Scan enable on clk, with the budget of every shift port
# scan_en changes between the last shift and capture and back, with the clocks running, so it is
# timed to every scan flop and clock-gate test enable. Both clocks shift in phase, so clk's budget
# also times it to the cfg_clk flops of chain 7.
set_input_delay {*}$clk_outside -max 3000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# Register port and scan chain 7 on cfg_clk
set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[7]}]
set register_outputs [get_ports {cfg_ack cfg_err cfg_rdata* cfg_irq scan_out[7]}]
set_input_delay {*}$cfg_outside -max 3000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 3000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Register crossing, cfg_clk to clk
# The four-phase handshake samples the held request at least two clk cycles after it was loaded,
# so one clk period bounds each bit and its skew, and hold is not checked across the crossing.
set cfg_launch [get_cells {u_cfg_bridge_cfg.request$* u_cfg_bridge_cfg.request_write* u_cfg_bridge_cfg.request_address*}]
set_max_delay $clk_period -ignore_clock_latency -from $cfg_launch -to [get_clocks clk]
set_false_path -hold -from $cfg_launch -to [get_clocks clk]

# Register crossing, clk to cfg_clk
# The four-phase handshake samples the held response at least two cfg_clk cycles after it was loaded,
# and the acknowledge, reset flag and interrupt are levels, so one cfg_clk period bounds them, without hold.
set core_launch [get_cells {u_cfg_bridge_core.acknowledge$* u_cfg_bridge_core.in_reset$* u_cfg_bridge_core.response_* u_regs.irq$*}]
set_max_delay $cfg_period -ignore_clock_latency -from $core_launch -to [get_clocks cfg_clk]
set_false_path -hold -from $core_launch -to [get_clocks cfg_clk]
