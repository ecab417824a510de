# Top level, functional mode

# Clocks
create_clock -name core_clk -period 7.14 [get_ports core_clk]
# The chip divides core_clk by two for the AXI port with rising edges aligned, so the
# AXI registers and the core form one synchronous domain.
create_generated_clock -name axi_aclk -source [get_ports core_clk] -divide_by 2 [get_ports axi_aclk]
foreach index {0 1 2 3} {
  create_clock -name rx${index}_clk -period 16.02 [get_ports rx${index}_clk]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two pins' edges may be up to 0.1 ns apart either way (integration notes, Clocks), which
# the paths between the core and the AXI registers take as added uncertainty.
set pin_skew 0.1
foreach {from to} {core_clk axi_aclk axi_aclk core_clk} {
  set_clock_uncertainty -setup [expr {0.2 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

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
  # The block's timing model for the chip leaves the drivers out, as the partition's
  # views do, since write_timing_model would count the clock port's driver into every arc.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Front ends
# Only the partitions register the samples, so at this level the mean arrival of each
# rxN_clk is its clock pin, which is where the forwarded clock's budget counts from.
source /opt/signoff/sdc.tcl
foreach index {0 1 2 3} {
  set sample_outside [at_mean_arrival rx${index}_clk]
  set sample_inputs [get_ports "rx${index}_valid rx${index}_sof rx${index}_beat\[*\]"]
  set_input_delay {*}$sample_outside -max 6.4 $sample_inputs
  set_input_delay {*}$sample_outside -min 0.0 $sample_inputs
}

# STS generator, preamble acquisition and ranging controllers
set core_outside [at_mean_arrival core_clk]
set polarity_inputs [get_ports {pol_valid pol_first pol_frame[*] pol_data[*]}]
set_input_delay {*}$core_outside -max 3.6 $polarity_inputs
set_input_delay {*}$core_outside -min 0.0 $polarity_inputs
set_output_delay {*}$core_outside -max 3.6 [get_ports pol_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pol_ready]
set preamble_inputs [get_ports {pre*_*}]
set_input_delay {*}$core_outside -max 3.2 $preamble_inputs
set_input_delay {*}$core_outside -min 0.0 $preamble_inputs
set ranging_outputs [get_ports {rng*_*}]
set_output_delay {*}$core_outside -max 2.9 $ranging_outputs
set_output_delay {*}$core_outside -min 0.0 $ranging_outputs

# AXI4-Lite
set axi_outside [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 7.1 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_outside -max 7.1 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan ports, each on the clock of its chain (5N + 4 is partition N's sample chain, 22 the AXI chain)
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21}
foreach chain $core_chains {
  set_input_delay {*}$core_outside -max 3.4 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 3.4 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach index {0 1 2 3} {
  set chain [expr {5 * $index + 4}]
  set sample_outside [at_mean_arrival rx${index}_clk]
  set_input_delay {*}$sample_outside -max 3.4 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$sample_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$sample_outside -max 3.4 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$sample_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$axi_outside -max 3.4 [get_ports {scan_in[22]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$axi_outside -max 3.4 [get_ports {scan_out[22]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[22]}]

# Resets
# Every reset asserts asynchronously and reaches only reset synchronizers, so we bound
# each to one core period.
set reset_inputs [get_ports {core_rst_n axi_aresetn rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]
set_max_delay -ignore_clock_latency 7.14 -from $reset_inputs
# The synchronizers time the release, so the pins need no removal check
set_false_path -hold -from $reset_inputs
# The partitions synchronize their own resets, so their reset pins are bounded endpoints
set partition_resets [get_pins {u_corr*/core_rst_n u_corr*/smp_rst_n}]
set_max_delay -ignore_clock_latency 7.14 -to $partition_resets
# Released behind each partition's own synchronizers
set_false_path -hold -to $partition_resets
