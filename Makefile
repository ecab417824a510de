# Hatfield-STSV implementation: partition and top through placement, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

export TMPDIR := /tmp
export PYTHON_EXE ?= python3

# Thread counts are pinned so that two runs give the same database
NUM_CORES ?= 8
CHECK_CORES ?= 4

build := $(CURDIR)/build
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(build)/$(1) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk
results = $(build)/$(1)/results/ihp-sg13g2/$(1)/base
corr := $(call results,stsv_corr)
top := $(call results,stsv_top)

.PHONY: ci synth floorplan place corr-synth corr-floorplan corr-place corr-abstract \
	top-netlist top-synth top-floorplan top-place ci-flow report-paths early check-floorplan signoff FORCE

synth: corr-synth top-synth
floorplan: corr-floorplan top-floorplan
place: corr-place top-place

# Partition
corr-synth:
	$(call orfs,stsv_corr) synth

corr-floorplan:
	$(call orfs,stsv_corr) floorplan

corr-place: $(corr)/3_place.odb

$(corr)/3_place.odb: FORCE
	$(call orfs,stsv_corr) place

# Partition views for the top, each corner in a session of its own
partition_views := $(corr)/stsv_corr.lef $(foreach corner,slow fast typ,$(corr)/stsv_corr_$(corner).lib)

corr-abstract: $(partition_views)

$(partition_views) &: $(corr)/3_place.odb flow/lib/abstract.tcl constraints/stsv_corr.func.sdc
	for corner in slow fast typ; do \
	  ODB=$(corr)/3_place.odb SDC=constraints/stsv_corr.func.sdc CORNER=$$corner OUT=$(corr) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/lib/abstract.tcl \
	    > $(build)/stsv_corr/abstract_$$corner.log 2>&1 || { tail -20 $(build)/stsv_corr/abstract_$$corner.log; exit 1; }; \
	done

# Top
top-netlist:
	$(call orfs,stsv_top) $(top)/1_2_yosys.v

top-synth: corr-abstract
	$(call orfs,stsv_top) synth

top-floorplan: corr-abstract
	$(call orfs,stsv_top) floorplan

top-place: $(top)/3_place.odb

$(top)/3_place.odb: corr-abstract FORCE
	$(call orfs,stsv_top) place

# CI: the partition through placement, then the flow's own checks in both modes. Detailed
# placement is included because the keep-outs can only be measured on legal cells.
ci-flow: corr-place
	for mode in func shift; do \
	  ODB=$(corr)/3_place.odb SDC=constraints/stsv_corr.$$mode.sdc MACRO_LIBS=$(sram_libs)_slow_1p08V_125C.lib \
	    openroad -no_init -no_splash -threads $(CHECK_CORES) -exit flow/lib/checks.tcl || exit 1; \
	done

# Worst paths by group on the placed databases, setup at the slow and hold at the fast corner
kit_libs := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
sram_libs := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
slow_libs := $(kit_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(sram_libs)_slow_1p08V_125C.lib
fast_libs := $(kit_libs)/sg13g2_stdcell_fast_1p32V_m40C.lib $(sram_libs)_fast_1p32V_m55C.lib

report-paths:
	SLOW_LIBS="$(slow_libs)" FAST_LIBS="$(fast_libs)" ODB=$(corr)/3_place.odb SDC=constraints/stsv_corr.func.sdc \
	  openroad -no_init -no_splash -threads $(CHECK_CORES) -exit flow/lib/report_paths.tcl
	SLOW_LIBS="$(slow_libs) $(corr)/stsv_corr_slow.lib" FAST_LIBS="$(fast_libs) $(corr)/stsv_corr_fast.lib" \
	  ODB=$(top)/3_place.odb SDC=constraints/stsv_top.func.sdc \
	  openroad -no_init -no_splash -threads $(CHECK_CORES) -exit flow/lib/report_paths.tcl

# Sign-off's early checks: the partition on its placed database, the top on its
# placed database once it has one, else on its synthesized netlist
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
early:
	corr_db=$(call newest,$(corr)/3_place.odb $(corr)/3_3_place_gp.odb); \
	test -n "$$corr_db" || { echo "stsv_corr has no placed database"; exit 1; }; \
	signoff run signoff/stsv_corr.toml --early $$corr_db
	top_db=$(call newest,$(top)/3_place.odb $(top)/1_2_yosys.v); \
	test -n "$$top_db" || { echo "stsv_top has neither a placed database nor a netlist"; exit 1; }; \
	signoff run signoff/stsv_top.toml --early $$top_db

check-floorplan:
	status=0; \
	openroad -python -no_splash scripts/check_floorplan.py --level stsv_corr \
	  --floorplan $(corr)/2_floorplan.odb --placed $(corr)/3_place.odb || status=1; \
	openroad -python -no_splash scripts/check_floorplan.py --level stsv_top \
	  --floorplan $(top)/2_floorplan.odb --placed $(top)/3_place.odb || status=1; \
	exit $$status

# CI: sign-off's function checks of both levels beside the flow through
# placement, the early checks and the floorplan check
ci:
	mkdir -p $(build)/signoff
	status=0; \
	signoff run signoff/stsv_corr.toml --only lock,design,bench,mutants -j 3 --out $(build)/signoff/ci_corr \
	  > $(build)/ci_corr.log 2>&1 & corr_pid=$$!; \
	signoff run signoff/stsv_top.toml --only lock,design,bench,mutants -j 3 --out $(build)/signoff/ci_top \
	  > $(build)/ci_top.log 2>&1 & top_pid=$$!; \
	scripts/ci_flow.sh || status=1; \
	wait $$corr_pid || status=1; \
	wait $$top_pid || status=1; \
	cat $(build)/ci_corr.log $(build)/ci_top.log; \
	exit $$status

# Sign-off of what has been built so far; the routed databases come with the later stages
signoff:
	status=0; \
	signoff run signoff/stsv_corr.toml || status=1; \
	signoff run signoff/stsv_top.toml || status=1; \
	exit $$status

FORCE:

# Testbench
include tb/bench.mk
