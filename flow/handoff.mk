# Hand-off views of both revisions for chip integration, under build/handoff/REVISION/LEVEL

HANDOFF_DIR := build/handoff
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2

# Core and register clock periods of each revision in func, in ps; shift runs both at 10 ns
handoff_periods_base := 1041.665 2083.33
handoff_periods_eco := 1000 2000
handoff_shift_period := 10000

# Each revision's final views, a row for each level: database, GDS, netlist, extracted
# parasitics, constraints, and the flow's abstract that the top was built on, whose Liberty
# views lie beside it ('-' where the hand-off writes the abstract and Liberty itself)
handoff_base_rov_slice := build/rov_slice/final.odb build/rov_slice/final.gds $(call flow_results,rov_slice)/6_final.v $(call flow_results,rov_slice)/6_final.spef constraints/rov_slice.sdc build/rov_slice/rov_slice.lef
handoff_base_rov_ticket := build/rov_ticket/final.odb build/rov_ticket/final.gds $(call flow_results,rov_ticket)/6_final.v $(call flow_results,rov_ticket)/6_final.spef constraints/rov_ticket.sdc build/rov_ticket/rov_ticket.lef
handoff_base_rov_top := build/rov_top/final.odb build/rov_top/final.gds $(call flow_results,rov_top)/6_final.v $(call flow_results,rov_top)/6_final.spef constraints/rov_top.sdc -
# The ECO revision's partitions: the last round's database, GDS, netlist and parasitics
# (eco/eco.mk) with the ECO's constraints; the top's likewise, timed through the partitions'
# 1.0 GHz views
handoff_eco_rov_slice := build/eco/rov_slice/final.odb build/eco/rov_slice/final.gds build/eco/rov_slice/final.v build/eco/rov_slice/final.spef eco/rov_slice/rov_slice_eco.sdc -
handoff_eco_rov_ticket := build/eco/rov_ticket/final.odb build/eco/rov_ticket/final.gds build/eco/rov_ticket/final.v build/eco/rov_ticket/final.spef eco/rov_ticket/rov_ticket_eco.sdc -
handoff_eco_rov_top := build/eco/rov_top/final.odb build/eco/rov_top/final.gds build/eco/rov_top/final.v build/eco/rov_top/final.spef eco/rov_top/rov_top_eco.sdc -

handoff_field = $(word $(3),$(handoff_$(1)_$(2)))
handoff_ready = $(filter 6,$(words $(handoff_$(1)_$(2))))
handoff_missing = $(strip $(foreach level,$(LEVELS),$(if $(call handoff_ready,$(1),$(level)),,$(level))))

# One OpenROAD session of flow/handoff.tcl on a level's row
handoff_session = $(call flow_make,$(2)) NUM_CORES=$(HANDOFF_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/handoff.tcl \
  RUN_LOG_NAME_STEM=handoff_$(1)_$(3) HANDOFF_VIEW=$(firstword $(subst _, ,$(3))) \
  HANDOFF_ODB=$(abspath $(call handoff_field,$(1),$(2),1)) HANDOFF_SPEF=$(abspath $(call handoff_field,$(1),$(2),4)) \
  HANDOFF_SDC=$(abspath $(call handoff_field,$(1),$(2),5)) HANDOFF_OUT=$(abspath $(HANDOFF_DIR)/$(1)/$(2))

# The top is timed through its partitions' views of the same revision
handoff_libraries = $(if $(filter rov_top,$(2)),\
  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $(foreach level,$(PARTITIONS),$(abspath $(HANDOFF_DIR)/$(1)/$(level)/$(level)_slow.lib))' \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(foreach level,$(PARTITIONS),$(abspath $(HANDOFF_DIR)/$(1)/$(level)/$(level)_typical.lib))' \
  'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $(foreach level,$(PARTITIONS),$(abspath $(HANDOFF_DIR)/$(1)/$(level)/$(level)_fast.lib))')
handoff_library_needs = $(if $(filter rov_top,$(2)),\
  $(foreach level,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(level)/$(level)_$(corner).lib)))

handoff_views = $(call handoff_level_views,$(1),$(LEVELS))
handoff_level_views = $(foreach level,$(2),$(addprefix $(HANDOFF_DIR)/$(1)/$(level)/$(level),\
  .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

define handoff_level_rules

# GDS, netlist and parasitics as the flow wrote them. The kit's extraction rules have one
# corner, so the three corners' parasitics are one file under three names.
$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(call handoff_field,$(1),$(2),2)
	@mkdir -p $$(@D)
	cp $$< $$@

# The base's netlist and parasitics come with its final database
$(if $(filter base,$(1)),
$(call handoff_field,$(1),$(2),3) $(call handoff_field,$(1),$(2),4): $(call handoff_field,$(1),$(2),1)
	test -s $$@
)

$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(call handoff_field,$(1),$(2),1) $(call handoff_field,$(1),$(2),3)
	@mkdir -p $$(@D)
	cp $(call handoff_field,$(1),$(2),3) $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.spef: $(call handoff_field,$(1),$(2),1) $(call handoff_field,$(1),$(2),4)
	@mkdir -p $$(@D)
	cp $(call handoff_field,$(1),$(2),4) $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_typical.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_fast.spef: $(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.spef
	ln -f $$< $$@

# Constraints of each mode, read over the built tree and written out whole
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc: $(call handoff_field,$(1),$(2),1) $(call handoff_field,$(1),$(2),5) $(call handoff_library_needs,$(1),$(2)) $(FLOW_DIR)/handoff.tcl
	$$(call handoff_session,$(1),$(2),constraints_$(mode)) CORNERS='$(HANDOFF_CORNERS)' ROV_MODE=$(mode) ROV_TIMING_VIEW=0 \
	  $$(call handoff_libraries,$(1),$(2))
)

# Abstract and Liberty: the flow's own where the top was built on them, else one session for
# the abstract and one for each corner
$(if $(filter -,$(call handoff_field,$(1),$(2),6)),
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_field,$(1),$(2),1) $(FLOW_DIR)/handoff.tcl
	$$(call handoff_session,$(1),$(2),abstract)
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib: $(call handoff_field,$(1),$(2),1) $(call handoff_field,$(1),$(2),5) $(call handoff_library_needs,$(1),$(2)) $(FLOW_DIR)/handoff.tcl
	$$(call handoff_session,$(1),$(2),liberty_$(corner)) CORNERS=$(corner) ROV_MODE=func ROV_TIMING_VIEW=1 \
	  $$(call handoff_libraries,$(1),$(2))
),
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(call handoff_field,$(1),$(2),6)
	@mkdir -p $$(@D)
	cp $$< $$@
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib: $(call handoff_field,$(1),$(2),6)
	@mkdir -p $$(@D)
	cp $(dir $(call handoff_field,$(1),$(2),6))$(2)_$(corner).lib $$@
))

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),\
  $(if $(call handoff_ready,$(revision),$(level)),$(eval $(call handoff_level_rules,$(revision),$(level))))))

# Every view of a revision, then the check that none is missing or empty. A revision whose
# rows are not all filled in stops with their names.
handoff_check = python3 scripts/check_handoff.py $(HANDOFF_DIR)/$(1) --levels $(LEVELS) \
  --clk-period $(word 1,$(handoff_periods_$(1))) --aclk-period $(word 2,$(handoff_periods_$(1))) \
  --shift-period $(handoff_shift_period)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) check-handoff-bad

handoff: handoff-base
	@$(MAKE) --no-print-directory handoff-eco

define handoff_revision_rules
ifeq ($(call handoff_missing,$(1)),)
handoff-$(1): $(call handoff_views,$(1))
	$(call handoff_check,$(1))
else
handoff-$(1): $(call handoff_level_views,$(1),$(filter-out $(call handoff_missing,$(1)),$(LEVELS)))
	@echo "handoff-$(1): no final database of $(call handoff_missing,$(1)) in this revision yet; fill in its rows in flow/handoff.mk"; exit 1
endif
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision_rules,$(revision))))

# The check must fail on a copy of the base revision's slice views with its typical Liberty
# emptied, its shift constraints removed and clk at the ECO's period in func
check-handoff-bad: $(filter $(HANDOFF_DIR)/base/rov_slice/%,$(call handoff_views,base))
	@mkdir -p build/checks
	python3 tests/cases/handoff_bad_views.py $(HANDOFF_DIR)/base build/checks/handoff_bad
	@if python3 scripts/check_handoff.py build/checks/handoff_bad --levels rov_slice \
	  --clk-period $(word 1,$(handoff_periods_base)) --aclk-period $(word 2,$(handoff_periods_base)) \
	  --shift-period $(handoff_shift_period) > build/checks/handoff_bad.log 2>&1; then \
	  echo "check-handoff-bad: the check passed the bad views"; exit 1; fi
	@for item in FAIL.liberty_typical FAIL.sdc_shift FAIL.sdc_func PASS.liberty_slow PASS.spef_typical PASS.gds; do \
	  grep -q "^$${item%%.*}  rov_slice/$${item#*.}:" build/checks/handoff_bad.log || { \
	    echo "check-handoff-bad: no $${item%%.*} for $${item#*.}"; cat build/checks/handoff_bad.log; exit 1; }; done
	@echo "check-handoff-bad: the check failed the emptied Liberty, the missing shift constraints and the wrong period"
