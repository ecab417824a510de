# Kit-update ECO of the closed partition and top (flow variant eco)

# The updated platform and the top's updated layer values, written by the kit update
KIT_PLATFORM ?= $(build)/kit_update/ihp-sg13g2
KIT_LAYER_RC ?= $(build)/kit_update/layer_rc.tcl
kit_banned_cells := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
	sg13g2_buf_1 sg13g2_inv_1 sg13g2_a21oi_2 sg13g2_a221oi_1
# Pinned like the flow's own count. make signoff builds the partition's ECO beside the top's
# flow, and the top's beside the closed design's sign-off.
CORR_ECO_CORES ?= 4
TOP_ECO_CORES ?= 8
kit_eco = KIT_PLATFORM=$(KIT_PLATFORM) KIT_LAYER_RC=$(KIT_LAYER_RC) KIT_BANNED_CELLS="$(kit_banned_cells)" \
	scripts/kit_eco.sh $(1) $(2) 2>&1 | tee $(build)/$(1)/eco.log

eco_results = $(build)/$(1)/results/ihp-sg13g2/$(1)/eco
corr_eco := $(call eco_results,stsv_corr)
top_eco := $(call eco_results,stsv_top)
eco_scripts := scripts/kit_eco.sh flow/eco/eco.tcl flow/eco/routing.tcl flow/eco/route.tcl flow/eco/extract.tcl \
	flow/eco/report.tcl flow/eco.mk

.PHONY: eco corr-eco corr-eco-abstract top-eco

eco: top-eco

# Each ECO starts from its level's closed database, which `make final` builds
corr-eco: $(corr_eco)/6_final.gds

$(corr_eco)/6_final.gds: $(corr)/6_final.odb $(eco_scripts) $(KIT_PLATFORM)/config.mk
	$(call kit_eco,stsv_corr,$(CORR_ECO_CORES))

# Partition views from the ECO database, one corner a session, as in corr-abstract
corr_eco_views := $(corr_eco)/stsv_corr.lef $(foreach corner,slow fast typ,$(corr_eco)/stsv_corr_$(corner).lib)

corr-eco-abstract: $(corr_eco_views)

$(corr_eco_views) &: $(corr_eco)/6_final.gds flow/lib/abstract.tcl constraints/stsv_corr.func.sdc
	for corner in slow fast typ; do \
	  PLATFORM_DIR=$(realpath $(KIT_PLATFORM)) ODB=$(corr_eco)/6_final.odb SDC=constraints/stsv_corr.func.sdc \
	    CORNER=$$corner OUT=$(corr_eco) \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/lib/abstract.tcl \
	    > $(build)/stsv_corr/eco_abstract_$$corner.log 2>&1 || { tail -20 $(build)/stsv_corr/eco_abstract_$$corner.log; exit 1; }; \
	done

# The top's ECO reads the partition's ECO views (flow/stsv_top/config.mk takes them from
# the same flow variant)
top-eco: $(top_eco)/6_final.gds

$(top_eco)/6_final.gds: $(top)/6_final.odb $(corr_eco_views) $(eco_scripts) $(KIT_PLATFORM)/config.mk $(KIT_LAYER_RC)
	$(call kit_eco,stsv_top,$(TOP_ECO_CORES))
