# Late kit release: the updated platform and the banned-cell check

.PHONY: kit-update banned-cells

# The platform copy for PLATFORM_DIR, sign-off's raised rules and the top's raised
# layer values, with summary.txt beside them
kit_update := $(build)/kit_update
kit_platform := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_inputs := eco/kit_update.toml scripts/kit_update.py flow/common.mk flow/stsv_top/layer_rc.tcl \
	$(addprefix $(kit_platform)/,config.mk setRC.tcl IHP_rcx_patterns.rules lef/sg13g2_tech.lef) \
	$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

kit-update: $(kit_update)/summary.txt

$(kit_update)/summary.txt $(kit_update)/ihp-sg13g2/config.mk $(kit_update)/layer_rc.tcl \
	$(kit_update)/openrcx/IHP_rcx_patterns.rules &: $(kit_inputs)
	$(PYTHON_EXE) scripts/kit_update.py --out $(kit_update)

# The closed netlists hold banned cells by design, so their counts are printed for
# reference and only the ECO's netlists decide. An unreadable netlist fails either way.
final_netlist = $(wildcard $(build)/$(1)/results/ihp-sg13g2/$(1)/$(2)/6_final.v)
closed_netlists = $(call final_netlist,stsv_corr,base) $(call final_netlist,stsv_top,base)
eco_variant := $(if $(filter eco2,$(VARIANT)),eco2,eco)
eco_netlists = $(call final_netlist,stsv_corr,$(eco_variant)) $(call final_netlist,stsv_top,$(eco_variant))

banned-cells:
	mkdir -p $(checks_dir)
	status=0; \
	for netlist in $(closed_netlists); do \
	  $(PYTHON_EXE) scripts/banned_cells.py $$netlist || [ $$? -eq 1 ] || status=1; \
	done; \
	if [ -z "$(strip $(eco_netlists))" ]; then echo "banned-cells: no ECO netlist under $(build)"; exit 1; fi; \
	$(PYTHON_EXE) scripts/banned_cells.py $(eco_netlists) --list $(checks_dir)/banned_cells.tsv || status=1; \
	exit $$status
