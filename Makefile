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

.PHONY: ci synth floorplan place final corr-synth corr-floorplan corr-place corr-final corr-abstract \
	top-netlist top-synth top-floorplan top-place top-final ci-flow report-paths early check-floorplan signoff FORCE

synth: corr-synth top-synth
floorplan: corr-floorplan top-floorplan
place: corr-place top-place
final: corr-final top-final

# Partition
corr-synth:
	$(call orfs,stsv_corr) synth

corr-floorplan:
	$(call orfs,stsv_corr) floorplan

corr-place: $(corr)/3_place.odb

$(corr)/3_place.odb: FORCE
	$(call orfs,stsv_corr) place

corr-final: $(corr)/6_final.gds

# ORFS streams the GDS again on every call, so it is streamed here only when the
# database is newer, which keeps the views and the top from rebuilding for nothing. The
# partition stops after detailed routing for its ECO stage (scripts/corr_eco.sh).
$(corr)/6_final.gds: FORCE
	$(call orfs,stsv_corr) $(corr)/5_2_route.odb
	scripts/corr_eco.sh $(NUM_CORES)
	$(call orfs,stsv_corr) $(corr)/6_final.v $(corr)/6_final.sdc
	if [ ! -e $@ ] || [ $(corr)/6_final.odb -nt $@ ]; then $(call orfs,stsv_corr) do-gds; fi

# Partition views for the top, from the routed partition and each corner in a session
# of its own. CI takes them from the placed partition (VIEW_STAGE=3_place).
VIEW_STAGE ?= 6_final
view_source := $(if $(filter 6_final,$(VIEW_STAGE)),$(corr)/6_final.gds,$(corr)/$(VIEW_STAGE).odb)
partition_views := $(corr)/stsv_corr.lef $(foreach corner,slow fast typ,$(corr)/stsv_corr_$(corner).lib)

corr-abstract: $(partition_views)

$(partition_views) &: $(view_source) flow/lib/abstract.tcl constraints/stsv_corr.func.sdc
	for corner in slow fast typ; do \
	  ODB=$(corr)/$(VIEW_STAGE).odb SDC=constraints/stsv_corr.func.sdc CORNER=$$corner OUT=$(corr) \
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

top-final: $(top)/6_final.gds

# The top stops after detailed routing for its ECO stage (scripts/top_eco.sh), which
# replaces the routed database that filling and finishing read
$(top)/6_final.gds: corr-abstract FORCE
	$(call orfs,stsv_top) $(top)/5_2_route.odb
	scripts/top_eco.sh $(NUM_CORES)
	$(call orfs,stsv_top) $(top)/6_final.v $(top)/6_final.sdc
	if [ ! -e $@ ] || [ $(top)/6_final.odb -nt $@ ]; then $(call orfs,stsv_top) do-gds; fi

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

# The project's own checks of what sign-off does not judge. They read the closed design or,
# with VARIANT=eco, its kit-update ECO, each from its own sign-off folder.
VARIANT ?= base
so := $(if $(filter-out base,$(VARIANT)),_$(VARIANT))
checks_dir := $(build)/checks$(if $(so),/$(VARIANT))
corr_db := $(build)/stsv_corr/results/ihp-sg13g2/stsv_corr/$(VARIANT)
top_db := $(build)/stsv_top/results/ihp-sg13g2/stsv_top/$(VARIANT)
corr_final := $(build)/signoff/stsv_corr$(so)/layout/final.v
top_final := $(build)/signoff/stsv_top$(so)/layout/final.v

.PHONY: xcheck xcheck-netlist scan-shift flat-timing targets fit-layer-rc antenna-strict layout-png \
	power-sources check-power-sources ir-report

# Floorplan and scan targets on the latest database of each level, the routed one once it
# exists (the ECO's routed database with VARIANT=eco)
placed = $(if $(so),$(2)/6_final.odb,$(call newest,$(1)/6_final.odb $(1)/3_place.odb))
check-floorplan:
	mkdir -p $(checks_dir)
	status=0; \
	openroad -python -no_splash scripts/check_floorplan.py --level stsv_corr --floorplan $(corr)/2_floorplan.odb \
	  --placed $(call placed,$(corr),$(corr_db)) | tee $(checks_dir)/floorplan_stsv_corr.log || status=1; \
	openroad -python -no_splash scripts/check_floorplan.py --level stsv_top --floorplan $(top)/2_floorplan.odb \
	  --placed $(call placed,$(top),$(top_db)) | tee $(checks_dir)/floorplan_stsv_top.log || status=1; \
	exit $$status

xcheck:
	scripts/xcheck.sh

xcheck-netlist:
	XCHECK_DIR=$(checks_dir)/xcheck scripts/xcheck.sh --netlist $(top_final) $(corr_final)

# Each variant shifts in a work folder of its own: make signoff runs two variants' checks at once
scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --level stsv_corr --netlist $(corr_final) --chains $(corr)/scan_chains.txt \
	  --out $(checks_dir)/scan_shift/stsv_corr
	$(PYTHON_EXE) scripts/scan_shift.py --level stsv_top --netlist $(top_final) --chains $(top)/scan_chains.txt \
	  --partition-netlist $(corr_final) --partition-chains $(corr)/scan_chains.txt --out $(checks_dir)/scan_shift/stsv_top

# With VARIANT=eco the parasitics are sign-off's extraction with the update's capacitance
flat-timing:
	mkdir -p $(checks_dir)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef; \
	    MODE=$$mode CORNER=$$corner SDC=constraints/stsv_top.$$mode.sdc \
	    TOP_NETLIST=$(top_final) TOP_SPEF=$(build)/signoff/stsv_top$(so)/parasitics/$$spef \
	    PARTITION_NETLIST=$(corr_final) PARTITION_SPEF=$(build)/signoff/stsv_corr$(so)/parasitics/$$spef \
	      sta -no_init -no_splash -threads $(CHECK_CORES) -exit scripts/flat_timing.tcl \
	      > $(checks_dir)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|FLAT|note:|clock|partition|ports) ' $(checks_dir)/flat_timing_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

targets:
	$(PYTHON_EXE) scripts/targets.py \
	  $(foreach level,stsv_corr stsv_top,--report $(level)=$(build)/signoff/$(level)$(so)/report.json \
	    --floorplan $(level)=$(checks_dir)/floorplan_$(level).log) \
	  --flat $(foreach mode,func shift,$(foreach corner,slow fast,$(checks_dir)/flat_timing_$(mode)_$(corner).log))

# Feed points of sign-off's IR check: both ends of each TopMetal2 strap of the top, and the
# top's TopVia2 arrays on each partition's supply pins. power-sources writes the committed
# files from the routed top; check-power-sources fails when the layout gives other points.
sources_files := signoff/stsv_top.sources.toml signoff/stsv_corr.sources.toml
power-sources:
	openroad -python -no_splash scripts/power_sources.py $(top)/6_final.odb $(sources_files)

check-power-sources:
	mkdir -p $(checks_dir)/power_sources
	openroad -python -no_splash scripts/power_sources.py $(top_db)/6_final.odb \
	  $(addprefix $(checks_dir)/power_sources/,$(notdir $(sources_files)))
	for file in $(sources_files); do \
	  diff -u $$file $(checks_dir)/power_sources/$$(basename $$file) \
	    || { echo "check-power-sources: $$file differs from the layout's feed points"; exit 1; }; \
	done
	echo "POWER-SOURCES PASS"

# Drop, worst point and grid current density against the technology LEF, from sign-off's
# IR analysis of each level, at the typical corner's supply
supply_volts := 1.2
ir-report:
	mkdir -p $(checks_dir)
	status=0; \
	for level in stsv_corr stsv_top; do \
	  openroad -python -no_splash scripts/ir_report.py $(build)/signoff/$${level}$(so) signoff/$${level}.sources.toml \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(supply_volts) \
	    > $(checks_dir)/ir_report_$$level.log 2>&1 || status=1; \
	  grep -v '^\[WARNING ORD-0039\]' $(checks_dir)/ir_report_$$level.log | grep -v ' feed .*(' ; \
	done; \
	exit $$status

# Antenna ratios of the top's GDS, partitions included, with diodes counted layer by layer
antenna-strict:
	mkdir -p $(checks_dir)
	python3 scripts/antenna_strict.py --gds $(top_db)/6_final.gds --top stsv_top --out $(checks_dir)/antenna_strict \
	  | tee $(checks_dir)/antenna_strict.log

# Picture of the routed top for the README, partitions included
layout-png:
	$(PYTHON_EXE) scripts/layout_gds_png.py --gds $(top)/6_final.gds --top stsv_top --png $(build)/layout/stsv_top.png --width 1400

# The top's layer values for the flow, fitted to the routed top and sign-off's slow-corner
# extraction of it (flow/stsv_top/layer_rc.tcl is generated by this target and committed)
fit-layer-rc:
	python3 scripts/fit_layer_rc.py --def $(top)/6_final.def \
	  --spef $(build)/signoff/stsv_top/parasitics/slow_1p08V_125C.spef --out flow/stsv_top/layer_rc.tcl \
	  --note "$(FIT_NOTE)"

# CI: sign-off's function checks (coverage and mutants included) of both levels, and every
# run of the project's three benches, beside the flow through placement, the early checks
# and the floorplan check
ci:
	mkdir -p $(build)/signoff
	status=0; \
	signoff run signoff/stsv_corr.toml --only lock,design,bench,coverage,mutants -j 3 --out $(build)/signoff/ci_corr \
	  > $(build)/ci_corr.log 2>&1 & corr_pid=$$!; \
	signoff run signoff/stsv_top.toml --only lock,design,bench,coverage,mutants -j 3 --out $(build)/signoff/ci_top \
	  > $(build)/ci_top.log 2>&1 & top_pid=$$!; \
	{ $(MAKE) --no-print-directory bench && $(MAKE) --no-print-directory corr-bench && \
	  $(MAKE) --no-print-directory link-bench; } > $(build)/ci_benches.log 2>&1 & bench_pid=$$!; \
	scripts/ci_flow.sh || status=1; \
	wait $$corr_pid || status=1; \
	wait $$top_pid || status=1; \
	wait $$bench_pid || status=1; \
	cat $(build)/ci_corr.log $(build)/ci_top.log $(build)/ci_benches.log; \
	exit $$status

# Every level rebuilt to GDS, the partition's kit-update ECO beside the top's flow, then the
# closed design's sign-off beside the top's kit-update ECO and its sign-off. In each, the
# partition is signed off before the top, whose LVS takes the partition's own sign-off, the
# checks that read only the layout run beside the top's sign-off, and those that read
# sign-off's netlists and parasitics after it. A failure of one does not stop the others.
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record records runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
layout_checks := check-floorplan check-power-sources antenna-strict
netlist_checks := xcheck-netlist scan-shift flat-timing ir-report targets

.PHONY: signoff-closed signoff-eco

signoff: corr-abstract
	status=0; \
	$(MAKE) --no-print-directory corr-eco-abstract > $(build)/corr_eco_build.log 2>&1 & corr_eco_pid=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$corr_eco_pid || { status=1; tail -40 $(build)/corr_eco_build.log; }; \
	[ $$status -eq 0 ] || exit $$status; \
	$(MAKE) --no-print-directory signoff-eco > $(build)/signoff_eco.log 2>&1 & eco_pid=$$!; \
	$(MAKE) --no-print-directory signoff-closed || status=1; \
	wait $$eco_pid || status=1; \
	cat $(build)/signoff_eco.log; \
	exit $$status

signoff-closed:
	status=0; \
	signoff run signoff/stsv_corr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/stsv_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(build)/signoff_stsv_top.log 2>&1 & top_pid=$$!; \
	for check in $(layout_checks) xcheck; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	wait $$top_pid || status=1; \
	cat $(build)/signoff_stsv_top.log; \
	for check in $(netlist_checks); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The partition's ECO is signed off while the top's ECO is built
signoff-eco: corr-eco-abstract
	status=0; \
	signoff run signoff/stsv_corr_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(build)/signoff_stsv_corr_eco.log 2>&1 & corr_pid=$$!; \
	$(MAKE) --no-print-directory top-eco > $(build)/eco_build.log 2>&1 || { status=1; tail -40 $(build)/eco_build.log; }; \
	wait $$corr_pid || status=1; \
	cat $(build)/signoff_stsv_corr_eco.log; \
	signoff run signoff/stsv_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(build)/signoff_stsv_top_eco.log 2>&1 & top_pid=$$!; \
	for check in $(layout_checks) banned-cells; do \
	  $(MAKE) --no-print-directory VARIANT=eco $$check || status=1; \
	done; \
	wait $$top_pid || status=1; \
	cat $(build)/signoff_stsv_top_eco.log; \
	for check in $(netlist_checks); do \
	  $(MAKE) --no-print-directory VARIANT=eco $$check || status=1; \
	done; \
	exit $$status

FORCE:

# Testbench
include tb/bench.mk

include flow/kit.mk
include flow/handoff.mk
# Kit-update ECO
include flow/eco.mk
