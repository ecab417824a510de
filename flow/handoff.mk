# Hand-off views for chip integration (scripts/handoff.sh), from the routed databases of
# the closed design (flow variant base) and of its kit-update ECO (flow variant eco)

.PHONY: handoff handoff-closed handoff-eco

# Neither set rebuilds a database: make signoff and make eco come first
HANDOFF_SETS ?= closed eco

handoff:
	for set in $(HANDOFF_SETS); do scripts/handoff.sh views $$set $(NUM_CORES); done
	scripts/handoff.sh kit
	scripts/handoff.sh manifest $(HANDOFF_SETS) kit_update

handoff-closed:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=closed

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_SETS=eco
