# Hand-off views for chip integration (scripts/handoff.sh), from the routed databases of
# the closed design (flow variant base), its kit-update ECO (flow variant eco) and its
# functional ECO 2 (flow variant eco2)

.PHONY: handoff handoff-closed handoff-eco handoff-eco2

# Each set builds its databases first when they are not up to date
HANDOFF_SETS ?= closed eco eco2

handoff: final $(if $(filter eco,$(HANDOFF_SETS)),eco) $(if $(filter eco2,$(HANDOFF_SETS)),eco2)
	for set in $(HANDOFF_SETS); do scripts/handoff.sh views $$set $(NUM_CORES); done
	scripts/handoff.sh kit
	scripts/handoff.sh manifest $(HANDOFF_SETS) kit_update

handoff-closed:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=closed

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=eco

handoff-eco2:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=eco2
