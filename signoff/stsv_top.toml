# Top level sign-off
include = ["signoff/stsv_top.limits.toml", "signoff/stsv_top.sources.toml"]
design = "designs/stsv_top.json"
# The top's decks and gate-level runs take about three times the tools' own time-outs
patience = 3

[files]
synth = "build/stsv_top/results/ihp-sg13g2/stsv_top/base/1_2_yosys.v"
odb = "build/stsv_top/results/ihp-sg13g2/stsv_top/base/6_final.odb"
gds = "build/stsv_top/results/ihp-sg13g2/stsv_top/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "stsv_corr"
lef = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/stsv_corr.lef"
gds = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/6_final.gds"
lib = { slow = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/stsv_corr_slow.lib", typical = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/stsv_corr_typ.lib", fast = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/stsv_corr_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/stsv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stsv_top.shift.sdc"]

# Scan ports in functional mode, as at the partition's boundary
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in layout. test_mode only opens the clock gates and bypasses the reset synchronizers for the tester, and is left to the scan shift simulation, which needs the stitched chains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
to = ["u_corr0.core_rst_n", "u_corr1.core_rst_n", "u_corr2.core_rst_n", "u_corr3.core_rst_n", "u_corr0.smp_rst_n", "u_corr1.smp_rst_n", "u_corr2.smp_rst_n", "u_corr3.smp_rst_n"]
modes = ["func"]
reason = "each partition synchronizes its own resets, which its own sign-off checks"

# The sample resets reach only the partitions, which take them in the entry above
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous assert and release through a reset synchronizer in each domain. The two toggles of the AXI command pair take either reset through one synchronizer on core_clk, whose output both ends use as a synchronous clear, and which clears at once only when both resets are asserted. The command fields, the response and the flops behind them have no reset of their own: a write is applied two core edges after its toggle and a read ends at the AXI edge after its answer, by when that synchronizer has cleared the pair, so a reset that leaves them split at one edge is never acted on"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_aresetn", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester drives the resets"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot", "s_axi_wstrb", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every access is a whole word at a word address, wstrb and the prot fields are not used, and no register has a field above bit 26"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# The bench takes twelve runs at most, so five more run as an extra bench of the same top
[[extra_bench]]
top = "stsv_tb"
files = ["tb/stsv_tb_pkg.sv", "tb/stsv_tb.sv"]
plusargs = ["+test=arm_silent", "+test=arm_skew", "+test=seg_cfg", "+test=wb_abort", "+test=rst_axi"]
