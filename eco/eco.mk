# Timing ECO of the 1.0 GHz revision, in rounds on the base revision's routed databases

ECO_DIR := $(CURDIR)/eco
ECO_WORK := build/eco
ECO_LEVELS := rov_slice rov_ticket rov_top

# A level's ECO runs in a flow variant of its own, so that the base's results stay as they are
eco_make = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) FLOW_VARIANT=eco \
  FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) BUILD_DIR=$(CURDIR)/build RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) \
  NUM_CORES=$(call flow_cores,$(1)) $(FLOW_SETTINGS)

# The base's parasitics, as its sign-off run extracted them. Where that run is missing or
# older than the database, sign-off extracts them alone.
eco_base_parasitics = build/signoff/$(1)/parasitics

build/signoff/%/parasitics/SS.spef: build/%/final.odb
	signoff run signoff/$*.toml --only parasitics

# Setup and hold at 1.0 GHz on the base database and its sign-off parasitics, each mode in
# a session of its own, with the failing and nearly failing paths grouped by class
.PHONY: $(addprefix eco-outlook-,$(ECO_LEVELS))
$(addprefix eco-outlook-,$(ECO_LEVELS)): eco-outlook-%: build/%/final.odb
	@mkdir -p $(ECO_WORK)/$*
	$(foreach mode,func shift,$(call eco_make,$*) run RUN_SCRIPT=$(ECO_DIR)/timing_report.tcl \
	  RUN_LOG_NAME_STEM=outlook_$(mode) ROV_MODE=$(mode) 'CORNERS=slow typical fast' \
	  ECO_REPORT_ODB=$(CURDIR)/$< ECO_REPORT_PARASITICS=$(CURDIR)/$(call eco_base_parasitics,$*) \
	  ECO_REPORT_FILE=$(CURDIR)/$(ECO_WORK)/$*/outlook_$(mode).txt;)

# Rounds of each level. Round 1 starts from the base's final database and its sign-off
# parasitics, and each later round from the one before.
ECO_ROUNDS_rov_slice := 1
# The ticket unit's second round splits the far loads of data nets that the first round's
# route left over the slew threshold on its extracted wires: in ticket_eco1g_1 one round left
# 13 pins of a select net, which the round's repair had changed and judged on its estimate,
# at up to 0.3419 ns at SS.
ECO_ROUNDS_rov_ticket := 2
ECO_ROUNDS_rov_top := 1

# The top's round is eco/round.tcl with the detailed route of flow/eco_route_resume.tcl, and
# it times the partitions by their 1.0 GHz views
eco_round_script = $(or $(wildcard $(ECO_DIR)/$(1)/round.tcl),$(ECO_DIR)/round.tcl)
eco_partition_views := $(foreach level,$(PARTITIONS),$(foreach corner,slow typical fast,$(ECO_WORK)/$(level)/$(level)_$(corner).lib) $(ECO_WORK)/$(level)/$(level).lef)
eco_files_rov_top := $(ECO_DIR)/rov_top/round.tcl $(FLOW_DIR)/eco_route_resume.tcl $(FLOW_DIR)/top_grt_pre.tcl \
  $(FLOW_DIR)/top_full_route.tcl $(FLOW_DIR)/top_detours.py \
  $(eco_partition_views)
eco_gds_needs_rov_top := $(foreach level,$(PARTITIONS),$(ECO_WORK)/$(level)/final.gds)

eco_files = $(ECO_DIR)/round.tcl $(ECO_DIR)/read_extracted.tcl $(ECO_DIR)/electrical.tcl $(ECO_DIR)/finish.tcl \
  $(FLOW_DIR)/eco_route.tcl $(ECO_DIR)/$(1)/config.mk $(FLOW_DIR)/$(1)/config.mk \
  $(wildcard $(ECO_DIR)/$(1)/*.sdc) $(SDC_DIR)/rov_modes.tcl $(eco_files_$(1))
eco_input = $(if $(filter 1,$(2)),build/$(1)/final.odb,$(ECO_WORK)/$(1)/round$(shell expr $(2) - 1)/final.odb)
eco_input_parasitics = $(if $(filter 1,$(2)),$(call eco_base_parasitics,$(1)),$(ECO_WORK)/$(1)/round$(shell expr $(2) - 1)/parasitics)

define eco_round_rules

# Round $(2): edits, legalization and the route of what changed, then fill, extraction
# and the timing of both modes at every corner. The stamp hashes the round's input, so
# that input is built first: a later round's comes from the round before.
$(ECO_WORK)/$(1)/stamps/round$(2): $(call eco_input,$(1),$(2)) $(call eco_input_parasitics,$(1),$(2))/SS.spef FORCE
	$$(call stamp,$(call eco_input,$(1),$(2)) $(call eco_input_parasitics,$(1),$(2))/SS.spef $(call eco_files,$(1)))

$(ECO_WORK)/$(1)/round$(2)/final.odb: $(ECO_WORK)/$(1)/stamps/round$(2) $(call eco_input,$(1),$(2)) \
  $(call eco_input_parasitics,$(1),$(2))/SS.spef $(eco_files_$(1))
	@mkdir -p $$(@D)
	$(call eco_make,$(1)) run RUN_SCRIPT=$(call eco_round_script,$(1)) RUN_LOG_NAME_STEM=eco_round$(2) \
	  ECO_INPUT=$(CURDIR)/$(call eco_input,$(1),$(2)) ECO_PARASITICS=$(CURDIR)/$(call eco_input_parasitics,$(1),$(2)) \
	  ECO_OUTPUT=$(CURDIR)/$$(@D)/routed.odb ECO_FILLERS=$(CURDIR)/$$(@D)/fillers.txt
	$(call eco_make,$(1)) run RUN_SCRIPT=$(ECO_DIR)/finish.tcl RUN_LOG_NAME_STEM=eco_finish$(2) \
	  ECO_OUTPUT=$(CURDIR)/$$(@D)/routed.odb ECO_FILLERS=$(CURDIR)/$$(@D)/fillers.txt \
	  ECO_FINAL=$(CURDIR)/$$@ ECO_PARASITICS=$(CURDIR)/$$(@D)/parasitics
	$(foreach mode,func shift,$(call eco_make,$(1)) run RUN_SCRIPT=$(ECO_DIR)/timing_report.tcl \
	  RUN_LOG_NAME_STEM=eco_timing$(2)_$(mode) ROV_MODE=$(mode) 'CORNERS=slow typical fast' \
	  ECO_REPORT_ODB=$(CURDIR)/$$@ ECO_REPORT_PARASITICS=$(CURDIR)/$$(@D)/parasitics \
	  ECO_REPORT_FILE=$(CURDIR)/$$(@D)/timing_$(mode).txt;)

# The round's finish writes its parasitics beside its database, and the next round reads them
$(ECO_WORK)/$(1)/round$(2)/parasitics/SS.spef: $(ECO_WORK)/$(1)/round$(2)/final.odb
	@test -f $$@ || { echo "$$@: the round's finish wrote no parasitics"; exit 1; }

endef

define eco_level_rules

$(foreach round,$(shell seq $(ECO_ROUNDS_$(1))),$(call eco_round_rules,$(1),$(round)))

# The last round's database and its GDS, which the level's ECO sign-off reads
$(ECO_WORK)/$(1)/final.odb: $(ECO_WORK)/$(1)/round$(ECO_ROUNDS_$(1))/final.odb
	cp $$< $$@

$(ECO_WORK)/$(1)/final.gds: $(ECO_WORK)/$(1)/final.odb $(eco_gds_needs_$(1))
	$(call eco_make,$(1)) run RUN_SCRIPT=$(ECO_DIR)/views.tcl RUN_LOG_NAME_STEM=eco_views \
	  ECO_VIEW_ODB=$(CURDIR)/$$< ECO_VIEW_DEF=$(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/6_final.def
	$(call eco_make,$(1)) do-gds
	cp $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/6_final.gds $$@

# The last round's netlist and its extracted parasitics, as hand-off views (flow/handoff.mk)
$(ECO_WORK)/$(1)/final.v: $(ECO_WORK)/$(1)/final.odb
	$(call eco_make,$(1)) run RUN_SCRIPT=$(ECO_DIR)/views.tcl RUN_LOG_NAME_STEM=eco_netlist \
	  ECO_VIEW_ODB=$(CURDIR)/$$< ECO_VIEW_VERILOG=$(CURDIR)/$$@

$(ECO_WORK)/$(1)/final.spef: $(ECO_WORK)/$(1)/final.odb
	cp $(ECO_WORK)/$(1)/round$(ECO_ROUNDS_$(1))/parasitics/SS.spef $$@

# The base's final netlist, against which equivalence proves the ECO's
$(ECO_WORK)/$(1)/base.v: build/$(1)/final.odb
	@mkdir -p $$(@D)
	$(call eco_make,$(1)) run RUN_SCRIPT=$(ECO_DIR)/views.tcl RUN_LOG_NAME_STEM=eco_base_netlist \
	  ECO_VIEW_ODB=$(CURDIR)/$$< ECO_VIEW_VERILOG=$(CURDIR)/$$@

endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))

# A partition's views at 1.0 GHz for the top's ECO, from its last round's database and
# parasitics, written by flow/abstract.tcl under the ECO's constraints as the base's are: the
# abstract, and Liberty in a session a corner, since with several loaded the fast view gets
# the slow clock-to-output
define eco_view_rules

$(ECO_WORK)/$(1)/$(1).lef: $(ECO_WORK)/$(1)/final.odb $(ECO_WORK)/$(1)/final.spef $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco
	cp $(ECO_WORK)/$(1)/final.odb $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/6_final.odb
	cp $(ECO_WORK)/$(1)/final.spef $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/6_final.spef
	$(foreach corner,slow typical fast,$(call eco_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl \
	  RUN_LOG_NAME_STEM=eco_abstract_$(corner) CORNERS=$(corner) ROV_TIMING_VIEW=1;)
	cp $(foreach corner,slow typical fast,$(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/$(1)_$(corner).lib) $(ECO_WORK)/$(1)/
	cp $(FLOW_WORK)/$(1)/results/asap7/$(1)/eco/$(1).lef $$@

$(foreach corner,slow typical fast,$(ECO_WORK)/$(1)/$(1)_$(corner).lib): $(ECO_WORK)/$(1)/$(1).lef

endef

$(foreach level,$(PARTITIONS),$(eval $(call eco_view_rules,$(level))))

.PHONY: eco-revision
eco-revision: $(foreach level,$(ECO_LEVELS),$(ECO_WORK)/$(level)/final.gds $(ECO_WORK)/$(level)/base.v)

# Cells that each level's ECO changed against its base, Vt swaps included, and its SLVT share
.PHONY: check-eco-changes check-eco-changes-bad $(addprefix check-eco-changes-,$(ECO_LEVELS))
check-eco-changes: $(addprefix check-eco-changes-,$(ECO_LEVELS))

$(addprefix check-eco-changes-,$(ECO_LEVELS)): check-eco-changes-%: $(ECO_WORK)/%/final.odb build/%/final.odb
	$(call logged,openroad -python -exit eco/eco_changes.py $* --start build/$*/final.odb \
	  --odb $(ECO_WORK)/$*/final.odb,$(CHECK_LOGS)/eco_changes_$*.log)

# The count must fail on a copy of the slice's ECO database in which 4% of the cells have
# taken their SLVT twins, and on that alone
check-eco-changes-bad: $(ECO_WORK)/rov_slice/final.odb build/rov_slice/final.odb
	@mkdir -p $(CHECK_LOGS)
	openroad -python -exit tests/cases/eco_vt_flood.py $< $(CHECK_LOGS)/eco_vt_flood.odb
	@if openroad -python -exit eco/eco_changes.py rov_slice --start build/rov_slice/final.odb \
	  --odb $(CHECK_LOGS)/eco_vt_flood.odb > $(CHECK_LOGS)/eco_vt_flood.log 2>&1; then \
	  echo "check-eco-changes-bad: the count passed 4% of the cells swapped"; exit 1; fi
	@grep -q '^FAIL  changed_cells:' $(CHECK_LOGS)/eco_vt_flood.log && grep -q '^PASS  slvt_share:' $(CHECK_LOGS)/eco_vt_flood.log || { \
	  echo "check-eco-changes-bad: the flooded copy failed for another reason"; exit 1; }
	@echo "check-eco-changes-bad: the count failed the copy with 4% of its cells swapped to SLVT"
