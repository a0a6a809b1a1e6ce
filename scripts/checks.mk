# Early sign-off and floorplan checks of every level

EARLY_TARGETS := $(addprefix early-,$(LEVELS))
FLOORPLAN_TARGETS := $(addprefix check-floorplan-,$(LEVELS))

.PHONY: early $(EARLY_TARGETS) check-floorplan $(FLOORPLAN_TARGETS)

# Constraints and taps, on the placed database where the flow has one, else on the netlist
early: $(EARLY_TARGETS)

$(EARLY_TARGETS): early-%:
	signoff run signoff/$*.toml --early $(firstword $(wildcard build/$*/placed.odb) build/$*/synth.v)

# Floorplan and scan targets on every placed level. A level that is not placed yet is named and
# skipped, and the target fails when no level is placed at all.
check-floorplan:
	@placed=""; \
	for level in $(LEVELS); do \
	  if [ -f build/$$level/placed.odb ]; then placed="$$placed $$level"; \
	  else echo "check-floorplan: $$level has no build/$$level/placed.odb, not checked"; fi; \
	done; \
	if [ -z "$$placed" ]; then echo "check-floorplan: no level is placed"; exit 1; fi; \
	status=0; \
	for level in $$placed; do \
	  openroad -python -exit scripts/check_floorplan.py $$level || status=1; \
	done; \
	exit $$status

$(FLOORPLAN_TARGETS): check-floorplan-%:
	openroad -python -exit scripts/check_floorplan.py $*
