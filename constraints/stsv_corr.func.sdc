# Correlator partition, functional mode

# Clocks
create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name smp_clk -period 16.02 [get_ports smp_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan controls
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # Functional mode: no shift, clock gates and reset synchronizers in use. The flow
  # reads this file with both controls free, so that shift paths get hold repair too.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
if {![info exists ::env(PARTITION_VIEWS)]} {
  # The timing views leave the drivers to the top, since write_timing_model would
  # count the clock port's driver into every arc.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# Data slews are held to 1.2 ns. At f765221 the worst setup path ran through two one-size
# gates driving 120 and 140 fF at 1.5 and 1.8 ns of slew, which the flow's extraction
# read 0.4 ns better than sign-off.
set_max_transition 1.2 [current_design]

# Sample interface
# The front end forwards smp_clk with the beat, which is taken on the falling edge,
# so the budget counts from the clock pin and not from the registers' mean arrival.
set sample_inputs [get_ports {smp_valid smp_sof smp_beat[*]}]
set_input_delay -clock smp_clk -max 6.4 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# Core interfaces, registered on both sides of the partition boundary
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {pre_* pol_valid pol_first pol_frame[*] pol_data[*] rd_req rd_bank rd_addr[*] cfg_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 3.4 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {rd_valid rd_data[*] seg_* stat_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 3.4 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 4.2 [get_ports pol_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pol_ready]

# Sample chain ports
set sample_outside [at_mean_arrival smp_clk]
set_input_delay {*}$sample_outside -max 3.4 [get_ports {scan_in[4]}]
set_input_delay {*}$sample_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$sample_outside -max 3.4 [get_ports {scan_out[4]}]
set_output_delay {*}$sample_outside -min 0.0 [get_ports {scan_out[4]}]

# Resets
# Both resets assert asynchronously and reach only reset synchronizers, so we bound
# them to one core period.
set reset_inputs [get_ports {core_rst_n smp_rst_n}]
set_max_delay -ignore_clock_latency 7.14 -from $reset_inputs
# The synchronizers time the release, so the pins need no removal check
set_false_path -hold -from $reset_inputs

# Beat FIFO crossings
# The write pointer, the lost-beat count (both Gray coded) and the loss level cross to
# the core through two-flop synchronizers, and the read pointer crosses back. One core
# period bounds each path, so the bits of a pointer arrive within one cycle of each other.
set sample_launch [get_cells {u_fifo.write_gray* u_fifo.lost_gray* u_fifo.loss_pending*}]
set core_capture [get_cells {u_fifo.g_write_pointer_sync*first_stage* u_fifo.g_lost_sync*first_stage* u_fifo.u_loss_sync.first_stage*}]
set_max_delay -ignore_clock_latency 7.14 -from $sample_launch -to $core_capture
# Unrelated clocks have no hold relation
set_false_path -hold -from $sample_launch -to $core_capture
set core_launch [get_cells {u_fifo.read_gray*}]
set sample_capture [get_cells {u_fifo.g_read_pointer_sync*first_stage*}]
set_max_delay -ignore_clock_latency 7.14 -from $core_launch -to $sample_capture
# Unrelated clocks have no hold relation
set_false_path -hold -from $core_launch -to $sample_capture

# Beat FIFO words
# The core reads an entry only after its write pointer has crossed, at least two core
# cycles after the write, so one core period bounds the word as well.
set fifo_words [get_cells {u_fifo.entry*}]
set read_words [get_cells {u_fifo.beat*}]
set_max_delay -ignore_clock_latency 7.14 -from $fifo_words -to $read_words
# Unrelated clocks have no hold relation
set_false_path -hold -from $fifo_words -to $read_words
