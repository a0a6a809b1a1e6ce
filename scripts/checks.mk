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

# The floorplan check must fail on a copy of the placed slice with its SRAMs,
# a pin and a chain moved out of place
.PHONY: check-floorplan-bad
check-floorplan-bad: build/rov_slice/placed.odb
	@mkdir -p build/checks
	openroad -python -exit tests/cases/floorplan_slice_misplaced.py $< build/checks/slice_misplaced.odb
	@if openroad -python -exit scripts/check_floorplan.py rov_slice --odb build/checks/slice_misplaced.odb > build/checks/slice_misplaced.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a misplaced slice"; exit 1; fi
	@for item in sram_orientation sram_column keepouts pin_sides chain2 stitched; do \
	  grep -q "^FAIL  $$item:" build/checks/slice_misplaced.log || { echo "check-floorplan-bad: $$item did not fail"; exit 1; }; done
	@echo "check-floorplan-bad: the check failed the misplaced slice on every expected item"

# The timing ECO's reading of the router's DRT-1231 lines (flow/eco_route.tcl), on the
# placed slice: a pin of the block is found, and an unknown pin, another error or a
# missing log stop the ECO
.PHONY: check-eco-retry
check-eco-retry: build/rov_slice/placed.odb
	ECO_TEST_ODB=$(CURDIR)/$< ECO_TEST_WORK=$(CURDIR)/build/checks/eco_retry \
	  openroad -no_init -exit tests/cases/eco_access_failures.tcl
