# Functional ECO 2 on the kit-update databases (flow variant eco2): the partition changes
# bank only after a complete frame. The released sources stay as they are, and the patch
# applies to a copy of them.

eco2_patch := eco/stsv_corr_eco2.patch
eco2_src := $(build)/eco2/src
eco2_sources := rtl tb model tests
eco2_results = $(build)/$(1)/results/ihp-sg13g2/$(1)/eco2
corr_eco2 := $(call eco2_results,stsv_corr)
top_eco2 := $(call eco2_results,stsv_top)
eco2_scripts := scripts/eco2.sh scripts/eco2_restore.py scripts/functional_patch.py flow/eco2/patch.tcl flow/eco/extract.tcl \
	flow/eco/report.tcl flow/eco2.mk

.PHONY: eco2-sources corr-eco2-synth corr-eco2 corr-eco2-abstract top-eco2 eco2

eco2: top-eco2

# Released sources with the patch applied, in build/eco2/src
eco2-sources: $(eco2_src)/.patched

$(eco2_src)/.patched: $(eco2_patch) $(shell find $(eco2_sources) -type f)
	rm -rf $(eco2_src)
	mkdir -p $(eco2_src)
	cp -r $(eco2_sources) $(eco2_src)/
	patch -d $(eco2_src) -p1 --no-backup-if-mismatch < $(eco2_patch)
	touch $@

# The patched RTL through the flow's own synthesis, for its changed cones and for sign-off's
# equivalence check
eco2_verilog = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' designs/stsv_corr_eco2.json $(CURDIR))

corr-eco2-synth: $(corr_eco2)/1_2_yosys.v

$(corr_eco2)/1_2_yosys.v: $(eco2_src)/.patched designs/stsv_corr_eco2.json flow/stsv_corr/config.mk flow/common.mk
	rm -f $@
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(CORR_ECO_CORES) WORK_HOME=$(build)/stsv_corr \
	  DESIGN_CONFIG=$(CURDIR)/flow/stsv_corr/config.mk FLOW_VARIANT=eco2 VERILOG_FILES="$(eco2_verilog)" \
	  $@ > $(build)/stsv_corr/eco2_synth.log 2>&1 || { tail -30 $(build)/stsv_corr/eco2_synth.log; exit 1; }

# The partition's ECO starts from its kit-update database
eco2_run = KIT_PLATFORM=$(KIT_PLATFORM) KIT_BANNED_CELLS="$(kit_banned_cells)" $(2) \
	scripts/eco2.sh $(1) $(3) 2>&1 | tee $(build)/$(1)/eco2.log

corr-eco2: $(corr_eco2)/6_final.gds

$(corr_eco2)/6_final.gds: $(corr_eco)/6_final.gds $(corr_eco2)/1_2_yosys.v $(eco2_scripts) $(KIT_PLATFORM)/config.mk
	$(call eco2_run,stsv_corr,,$(CORR_ECO_CORES))

# Partition views from the ECO 2 database, one corner a session
corr_eco2_views := $(corr_eco2)/stsv_corr.lef $(foreach corner,slow fast typ,$(corr_eco2)/stsv_corr_$(corner).lib)

corr-eco2-abstract: $(corr_eco2_views)

$(corr_eco2_views) &: $(corr_eco2)/6_final.gds flow/lib/abstract.tcl constraints/stsv_corr.func.sdc
	for corner in slow fast typ; do \
	  PLATFORM_DIR=$(realpath $(KIT_PLATFORM)) ODB=$(corr_eco2)/6_final.odb SDC=constraints/stsv_corr.func.sdc \
	    CORNER=$$corner OUT=$(corr_eco2) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/lib/abstract.tcl \
	    > $(build)/stsv_corr/eco2_abstract_$$corner.log 2>&1 || { tail -20 $(build)/stsv_corr/eco2_abstract_$$corner.log; exit 1; }; \
	done

# The top keeps its kit-update database and takes the partition's ECO 2 views and GDS
top-eco2: $(top_eco2)/6_final.gds

$(top_eco2)/6_final.gds: $(top_eco)/6_final.gds $(corr_eco2_views) $(eco2_scripts) $(KIT_PLATFORM)/config.mk $(KIT_LAYER_RC)
	$(call eco2_run,stsv_top,KIT_LAYER_RC=$(KIT_LAYER_RC),$(TOP_ECO_CORES))
