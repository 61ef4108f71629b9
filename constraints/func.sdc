# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan_en is low in functional mode: every scan flip-flop takes its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256 */fakeregfile_128x64}]
# the memories have a typical view only, so their delays carry 10% at every corner
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# input stream, west edge
set stream_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0 $stream_in
set_input_delay {*}$core_outside -max 500 $stream_in
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -max 500 [get_ports s_axis_tready]

# score stream, east edge
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -max 625 [get_ports m_axis_tready]
set score_out [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0 $score_out
set_output_delay {*}$core_outside -max 625 $score_out

# apb, south edge
set apb_in [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 $apb_in
set_input_delay {*}$apb_outside -max 2250 $apb_in
set apb_out [get_ports {s_apb_prdata* s_apb_pready s_apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 $apb_out
set_output_delay {*}$apb_outside -max 2250 $apb_out

# scan ports
# chain 0 starts with the pclk flip-flops and hands over to core_clk through a lockup latch, so scan_in[0] is timed on pclk
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 625 [get_ports scan_out*]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# core_rst_n is asynchronous and enters only its two-flip-flop synchronizer, so it is bounded to one core_clk period and has no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous and enters only its two-flip-flop synchronizer, so it is bounded to one pclk period and has no hold check
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# core_clk to pclk paths end on a synchronizer or on snapshot data that waits for a synchronized acknowledge, so they are bounded to one core_clk period and have no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# pclk to core_clk paths end on a synchronizer or on control data that waits for a synchronized request, so they are bounded to one core_clk period and have no hold check
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
