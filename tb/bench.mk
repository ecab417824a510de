# Top-level testbench: Verilator build and runs

BENCH_DIR := build/bench
BENCH_TESTS := workload rate offsets attacks rx_resets rst_core rst_axi silent polstall axi loss abort_bank arm_silent arm_skew seg_cfg wb_abort finish_race
BENCH_PERIOD_NS := 7.14
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_SOURCES := tb/cells/sg13g2_slgcp_1.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_RTL) tb/stsv_tb_pkg.sv tb/stsv_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/stsv_tb

.PHONY: bench bench-one

$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --top-module stsv_tb --timescale 1ns/1ps +define+FUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
		-Mdir $(BENCH_DIR)/obj -o stsv_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, Verilator's own report aside, is BENCH PASS and no line says
# BENCH FAIL
bench: $(BENCH_BINARY)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$test.log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed="$$failed $$test"; \
		fi; \
		printf '%-11s %-4s %6.2f s  %s  %s\n' $$test $$verdict $$(echo "$$end - $$start" | bc) \
			"$$(grep -o '\$$finish at [^;]*' $(BENCH_DIR)/$$test.log)" \
			"$$(grep '^FIGURE' $(BENCH_DIR)/$$test.log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

bench-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || { echo "usage: make bench-one TEST=name"; exit 1; }
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	@last=$$(grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -n 1); \
		[ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(TEST).log

# Partition testbench: stsv_corr at its own ports

CORR_DIR := build/corr_bench
CORR_TESTS := workload rate frames scale aborts resets lost edges tails seg_cfg wb_abort
CORR_PERIOD_NS := 7.14
CORR_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORR_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/stsv_corr.json'))['files']))")
CORR_SOURCES := tb/cells/sg13g2_slgcp_1.v \
	$(CORR_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CORR_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(CORR_RTL) tb/stsv_corr_tb.sv
CORR_BINARY := $(CORR_DIR)/obj/stsv_corr_tb

.PHONY: corr-bench

$(CORR_BINARY): $(CORR_SOURCES) tb/bench.mk designs/stsv_corr.json
	mkdir -p $(CORR_DIR)
	verilator --binary --timing -j 4 --top-module stsv_corr_tb --timescale 1ns/1ps +define+FUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY \
		-Mdir $(CORR_DIR)/obj -o stsv_corr_tb $(CORR_SOURCES) > $(CORR_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(CORR_DIR)/build.log; exit 1; }

corr-bench: $(CORR_BINARY)
	@failed=""; \
	for test in $(CORR_TESTS); do \
		$(CORR_BINARY) +test=$$test +period_ns=$(CORR_PERIOD_NS) > $(CORR_DIR)/$$test.log 2>&1; \
		last=$$(grep -v '^- ' $(CORR_DIR)/$$test.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CORR_DIR)/$$test.log; then \
			verdict=pass; \
		else \
			verdict=FAIL; failed="$$failed $$test"; \
		fi; \
		printf '%-7s %-4s %s\n' $$test $$verdict "$$(grep '^run ' $(CORR_DIR)/$$test.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "corr-bench failed:$$failed"; exit 1; fi

# Link reset skew bench: stsv_top in Icarus, which follows a forced internal net where Verilator does not

LINK_DIR := build/link_bench
LINK_SOURCES := $(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/stsv_top.json'))['files']))") \
	tb/cells/sg13g2_slgcp_1.v tb/stsv_tb_pkg.sv tb/stsv_link_tb.sv
LINK_BINARY := $(LINK_DIR)/stsv_link_tb.vvp

.PHONY: link-bench

$(LINK_BINARY): $(LINK_SOURCES) tb/bench.mk designs/stsv_top.json
	mkdir -p $(LINK_DIR)
	iverilog -g2012 -DFUNCTIONAL -s stsv_link_tb -o $@ $(LINK_SOURCES) > $(LINK_DIR)/build.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(LINK_DIR)/build.log | tail -n 30; exit 1; }

# Icarus ends the log with its own $finish line, and prints a failed $error as an ERROR line
link-bench: $(LINK_BINARY)
	@start=$$(date +%s.%N); \
	timeout 900 vvp -n $(LINK_BINARY) > $(LINK_DIR)/link.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -E '^(ERROR|FIGURE|link nets|stream)' $(LINK_DIR)/link.log; \
	last=$$(grep -v '\$$finish called' $(LINK_DIR)/link.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e 'VVP ERROR' $(LINK_DIR)/link.log; then \
		verdict=pass; \
	else \
		verdict=FAIL; \
	fi; \
	printf 'link %s %.2f s, log in %s\n' $$verdict $$(echo "$$end - $$start" | bc) $(LINK_DIR)/link.log; \
	[ $$verdict = pass ]
