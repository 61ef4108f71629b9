# core clock
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb clock
# in shift the tester drives pclk from the same source as core_clk, with the same edges, so the two clocks are synchronous
create_clock -name pclk -period 10000 -waveform {0 5000} [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# scan_en is high while the tester shifts: every scan flip-flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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
set_input_delay {*}$core_outside -max 4000 $stream_in
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -max 4000 [get_ports s_axis_tready]

# score stream, east edge
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -max 4000 [get_ports m_axis_tready]
set score_out [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0 $score_out
set_output_delay {*}$core_outside -max 4000 $score_out

# apb, south edge
set apb_in [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0 $apb_in
set_input_delay {*}$apb_outside -max 4000 $apb_in
set apb_out [get_ports {s_apb_prdata* s_apb_pready s_apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 $apb_out
set_output_delay {*}$apb_outside -max 4000 $apb_out

# scan ports
# chain 0 starts with the pclk flip-flops and hands over to core_clk through a lockup latch, so scan_in[0] is timed on pclk
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# core_rst_n is asynchronous and enters only its two-flip-flop synchronizer, so it is bounded to one core_clk period and has no hold check
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# presetn is asynchronous and enters only its two-flip-flop synchronizer, so it is bounded to one pclk period and has no hold check
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock handovers
# the skew allowed between the two clock pins adds to the capture clock's uncertainty on every path between the clocks
set pin_skew 500
set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks core_clk] -setup [expr {40 + $pin_skew}]
set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks core_clk] -hold [expr {10 + $pin_skew}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks pclk] -setup [expr {150 + $pin_skew}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks pclk] -hold [expr {10 + $pin_skew}]

# functional crossings
# scan_en deselects the D input of every scan flip-flop, so the access fields that reach the core_clk counters and snapshot have no hold check
set core_apb_registers [get_pins {u_apb.batch_count*/D u_apb.code_count*/D u_apb.hold_count*/D u_apb.long_count*/D u_apb.residue_count*/D u_apb.run_count*/D u_apb.seq_count*/D u_apb.opcode_error/D u_apb.profile_error/D u_apb.snapshot*/D}]
set_false_path -hold -from [get_cells {u_apb.request_clear u_apb.request_select*}] -to $core_apb_registers
# the request synchronizer is off the chains, so what its first stage takes in shift is never shifted out and has no hold check
set_false_path -hold -from [get_cells u_apb.request] -to [get_pins u_apb.u_request_sync.stage1_q/D]
# scan_en deselects the D input of s_apb_prdata, so the snapshot that it takes has no hold check
set_false_path -hold -from [get_cells u_apb.snapshot*] -to [get_pins u_apb.s_apb_prdata*/D]
# the acknowledge synchronizer is off the chains, so what its first stage takes in shift is never shifted out and has no hold check
set_false_path -hold -from [get_cells u_apb.ack] -to [get_pins u_apb.u_ack_sync.stage1_q/D]
