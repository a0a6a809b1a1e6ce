# Kitwe-ROV: the rasterizer-ordered write interlock

LEVELS := rov_slice rov_ticket rov_top

.PHONY: all test ci function model model-test signoff

all: test

# Function checks of every level: the top's bench, run where each partition stands.
# Coverage is judged once, at the top, whose bench reaches every module.
FUNCTION_CHECKS ?= lock,design,bench,mutants
TOP_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS),coverage
FUNCTION_TARGETS := $(addprefix function-,$(LEVELS))

.PHONY: $(FUNCTION_TARGETS)

function: $(FUNCTION_TARGETS)

$(FUNCTION_TARGETS): function-%:
	signoff run signoff/$*.toml --only $(if $(filter rov_top,$*),$(TOP_FUNCTION_CHECKS),$(FUNCTION_CHECKS))

test: model-test function

# What CI runs on every landing: the slice through global placement with its
# checks, then legalized for the floorplan check, and the other levels'
# constraints on their synthesized netlists, the four-state reset run and the gating runs
# with their bad cases, the timing ECO's reading of the router's DRT-1231 lines, and the
# slice's shift-mode clocking with its bad case
ci: test ci-place ci-early ci-floorplan check-floorplan-bad check-fourstate check-fourstate-bad check-gating \
  check-gating-bad check-eco-retry ci-shift

.PHONY: ci-early ci-floorplan ci-shift

ci-early: build/rov_slice/placed.odb build/rov_ticket/synth.v build/rov_top/synth.v
	signoff run signoff/rov_slice.toml --early build/rov_slice/placed.odb
	signoff run signoff/rov_ticket.toml --early build/rov_ticket/synth.v
	signoff run signoff/rov_top.toml --early build/rov_top/synth.v

# Cells still overlap the SRAM keep-outs before legalization, so the check reads
# the placed database
ci-floorplan: build/rov_slice/placed.odb
	openroad -python -exit scripts/check_floorplan.py rov_slice --odb build/rov_slice/placed.odb

# Shift-mode clocking of the slice's placed database, and its failure without the mend
ci-shift: build/rov_slice/placed.odb
	$(MAKE) --no-print-directory check-shift-clocks check-shift-clocks-bad CHECK_STAGE=placed SHIFT_LEVELS=rov_slice

# Sign-off: every level built to GDS, then the command on each level, the partitions
# first because the top's check of levels reads their runs; then the ECO revision, whose
# first round reads the base's sign-off parasitics, and the command on each level that has
# an ECO configuration; then the project's own checks. A failing level or check does not
# stop the others. The top's ECO configuration reads the partitions' ECO runs, so it comes
# after them (ECO_LEVELS in eco/eco.mk).
OWN_CHECKS ?= structure-checks timing-checks

signoff: gds abstracts
	@status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml || status=1; done; \
	$(MAKE) --no-print-directory eco-revision || status=1; \
	for level in $(ECO_LEVELS); do signoff run signoff/$${level}_eco.toml || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

include model/model.mk
include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/structure.mk
include scripts/timing.mk
include eco/eco.mk
