# Hand-off views for chip integration (scripts/handoff.sh), from the routed databases of
# the closed design (flow variant base) and its kit-update ECO (flow variant eco)

.PHONY: handoff handoff-closed handoff-eco

# Each set builds its databases first when they are not up to date
HANDOFF_SETS ?= closed eco

handoff: final $(if $(filter eco,$(HANDOFF_SETS)),eco)
	for set in $(HANDOFF_SETS); do scripts/handoff.sh views $$set $(NUM_CORES); done
	scripts/handoff.sh kit
	scripts/handoff.sh manifest $(HANDOFF_SETS) kit_update

handoff-closed:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=closed

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=eco
