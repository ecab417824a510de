# Top level, scan shift

# Clocks, every clock port at 25 MHz from the tester
# axi_aclk is its own tester clock here, since shift does not run the chip's divider.
set clock_ports {core_clk axi_aclk rx0_clk rx1_clk rx2_clk rx3_clk}
foreach port $clock_ports {
  create_clock -name $port -period 40.0 [get_ports $port]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two pins' edges may be up to 0.1 ns apart either way, as in function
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

# Shift: scan muxes on the scan path, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Tester budgets, 10 ns each way on every port, against the clock of its own chain
source /opt/signoff/sdc.tcl
set core_tester [at_mean_arrival core_clk]
set axi_tester [at_mean_arrival axi_aclk]
set core_chains {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21}
set core_inputs [get_ports {core_rst_n pol_valid pol_first pol_frame[*] pol_data[*] pre*_*}]
set core_outputs [get_ports {pol_ready rng*_*}]
foreach chain $core_chains {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_tester -max 10.0 $core_inputs
set_input_delay {*}$core_tester -min 0.0 $core_inputs
set_output_delay {*}$core_tester -max 10.0 $core_outputs
set_output_delay {*}$core_tester -min 0.0 $core_outputs
set axi_inputs [get_ports {axi_aresetn s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready scan_in[22]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[22]}]
set_input_delay {*}$axi_tester -max 10.0 $axi_inputs
set_input_delay {*}$axi_tester -min 0.0 $axi_inputs
set_output_delay {*}$axi_tester -max 10.0 $axi_outputs
set_output_delay {*}$axi_tester -min 0.0 $axi_outputs
foreach index {0 1 2 3} {
  set chain [expr {5 * $index + 4}]
  set sample_tester [at_mean_arrival rx${index}_clk]
  set sample_inputs [get_ports "rx${index}_rst_n rx${index}_valid rx${index}_sof rx${index}_beat\[*\] scan_in\[$chain\]"]
  set_input_delay {*}$sample_tester -max 10.0 $sample_inputs
  set_input_delay {*}$sample_tester -min 0.0 $sample_inputs
  set_output_delay {*}$sample_tester -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$sample_tester -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Sample resets
# The partitions bypass their reset synchronizers in shift, so each rxN_rst_n meets a
# removal check at core_clk registers inside its partition, which the partition's view
# (written in the functional mode) does not carry. The top's clock tree step puts a fixed
# buffer chain on each of these nets, and flat timing checks the result.
