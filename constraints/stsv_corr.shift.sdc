# Correlator partition, scan shift

# Clocks, every clock port at 25 MHz from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Shift: scan muxes on the scan path, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# Data slews are held to 1.2 ns. At f765221 the worst setup path ran through two one-size
# gates driving 120 and 140 fF at 1.5 and 1.8 ns of slew, which the flow's extraction
# read 0.4 ns better than sign-off.
set_max_transition 1.2 [current_design]

# Tester budgets, 10 ns each way on every port, against the clock of its own chain
source /opt/signoff/sdc.tcl
set core_tester [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n pre_* pol_valid pol_first pol_frame[*] pol_data[*] rd_req rd_bank rd_addr[*] cfg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_tester -max 10.0 $core_inputs
set_input_delay {*}$core_tester -min 0.0 $core_inputs
set core_outputs [get_ports {pol_ready rd_valid rd_data[*] seg_* stat_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_tester -max 10.0 $core_outputs
set_output_delay {*}$core_tester -min 0.0 $core_outputs
set sample_tester [at_mean_arrival smp_clk]
set sample_inputs [get_ports {smp_rst_n smp_valid smp_sof smp_beat[*] scan_in[4]}]
set_input_delay {*}$sample_tester -max 10.0 $sample_inputs
set_input_delay {*}$sample_tester -min 0.0 $sample_inputs
set_output_delay {*}$sample_tester -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$sample_tester -min 0.0 [get_ports {scan_out[4]}]

# Beat FIFO crossings
# The functional crossings stay bounded as in functional mode. Shift takes no data
# through them, but the timer still sees the data pins behind the scan muxes.
set sample_launch [get_cells {u_fifo.write_gray* u_fifo.lost_gray* u_fifo.loss_pending*}]
set core_capture [get_cells {u_fifo.g_write_pointer_sync*first_stage* u_fifo.g_lost_sync*first_stage* u_fifo.u_loss_sync.first_stage*}]
set_max_delay -ignore_clock_latency 7.14 -from $sample_launch -to $core_capture
# Unrelated in function, so no hold relation either
set_false_path -hold -from $sample_launch -to $core_capture
set core_launch [get_cells {u_fifo.read_gray*}]
set sample_capture [get_cells {u_fifo.g_read_pointer_sync*first_stage*}]
set_max_delay -ignore_clock_latency 7.14 -from $core_launch -to $sample_capture
# Unrelated in function, so no hold relation either
set_false_path -hold -from $core_launch -to $sample_capture
set fifo_words [get_cells {u_fifo.entry*}]
set read_words [get_cells {u_fifo.beat*}]
set_max_delay -ignore_clock_latency 7.14 -from $fifo_words -to $read_words
# Unrelated in function, so no hold relation either
set_false_path -hold -from $fifo_words -to $read_words
