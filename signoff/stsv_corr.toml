# Correlator partition sign-off
include = ["signoff/stsv_corr.limits.toml", "signoff/stsv_corr.sources.toml"]
design = "designs/stsv_corr.json"

[files]
synth = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/1_2_yosys.v"
odb = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/6_final.odb"
gds = "build/stsv_corr/results/ihp-sg13g2/stsv_corr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/stsv_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stsv_corr.shift.sdc"]

# Port budgets, derived from the top's in Hatfield-STSV timing, Partition port budgets
[[timing.port]]
name = ["smp_valid", "smp_sof", "smp_beat"]
modes = ["func"]
input_ns = [0.0, 6.4]
against = "pin"

[[timing.port]]
name = ["pre_*", "pol_valid", "pol_first", "pol_frame", "pol_data", "rd_req", "rd_bank", "rd_addr", "cfg_*", "scan_in"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["rd_valid", "rd_data", "seg_*", "stat_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["pol_ready"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched in layout. test_mode only opens the clock gates and bypasses the reset synchronizers for the tester, and is left to the scan shift simulation, which needs the stitched chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.lost_gray", "u_fifo.loss_pending"]
reason = "beat FIFO write pointer and lost-beat count, both Gray coded, and the loss level, into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray"]
reason = "beat FIFO read pointer, Gray coded, back into the sample domain"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "a FIFO word is read only after its write pointer has crossed through the synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "asynchronous assert, release through a reset synchronizer in each domain that a reset clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester drives the resets"
