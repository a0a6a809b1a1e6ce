# Physical flow of rov_slice, rov_ticket and rov_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(CURDIR)/flow
FLOW_WORK := $(CURDIR)/build/flow
# Threads of each level's runs, pinned, since the router repeats exactly only at a
# fixed count. FLOW_CORES on the command line overrides all three. The top's route gave
# the same violations pass by pass on 12 threads as on 8 (top_route_9 and top_route_10),
# and its late passes spend most of their time in one tile on one thread, so it keeps the
# 8 of its earlier records.
FLOW_CORES_rov_slice ?= 4
FLOW_CORES_rov_ticket ?= 8
FLOW_CORES_rov_top ?= 8
flow_cores = $(if $(FLOW_CORES),$(FLOW_CORES),$(FLOW_CORES_$(1)))
PYTHON ?= python3

# Sources, overridable for bring-up runs on files outside the tree
RTL_DIR ?= $(CURDIR)/rtl
SDC_DIR ?= $(CURDIR)/constraints
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))

PARTITIONS := rov_slice rov_ticket

# Settings of every level. DONT_USE_CELLS must be given here, because the
# platform's config.mk assigns it after the design's. DFFHQx4 has no scan twin.
FLOW_SETTINGS := \
  CORNER=WC \
  'ASAP7_USE_VT=RVT LVT SLVT' \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
  ADDER_MAP_FILE= \
  SKIP_REPORT_METRICS=1

# ORFS's do- targets name no prerequisites, so under make -j its sub-make would run
# a stage beside the one that writes its input. It is held to one job.
flow_results = $(FLOW_WORK)/$(1)/results/asap7/$(1)/base
flow_make = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_WORK)/$(1) \
  FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(CURDIR)/build RTL_DIR=$(RTL_DIR) SDC_DIR=$(SDC_DIR) \
  NUM_CORES=$(call flow_cores,$(1)) $(FLOW_SETTINGS)

# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp lists the hashes of its inputs, upstream stamps included, and is
# rewritten only when that list differs, so a fresh checkout over a kept build
# folder reruns nothing that is still valid. The floorplan hashes the netlists
# and the constraints rather than the synthesis stamps, so that an RTL change
# that leaves a partition's netlist as it was stops at its synthesis.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(FLOW_SETTINGS)"; yosys -V; openroad -version; sha256sum $(patsubst $(CURDIR)/%,%,$(1)); $(2) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis reads only the part of a level's config.mk ahead of its floorplan settings
synth_settings = awk '/^\# Floorplan/ {exit} {print}' $(FLOW_DIR)/$(1)/config.mk | sha256sum | sed 's|-$$|$(1) synthesis settings|';

# The stages after placement read the end of config.mk, one section each under these
# exact headings, in this order. The floorplan and placement take what lies above them.
# A stage's stamp holds its section and the hashes of the hook scripts that it names.
late_stages := Clock tree|Global route|Detailed route|Timing ECO|Finishing
place_settings = awk '/^\# ($(late_stages))$$/ {exit} {print}' $(FLOW_DIR)/$(1)/config.mk | sha256sum | sed 's|-$$|$(1) floorplan and placement settings|';
stage_settings = awk '/^\# ($(late_stages))$$/ {inside = ($$0 == "\# $(2)")} inside' $(FLOW_DIR)/$(1)/config.mk > $@.section; \
  cat $@.section; sha256sum $$(sed -n 's|.*FLOW_DIR)/\([A-Za-z0-9_]*\.tcl\).*|flow/\1|p' $@.section) < /dev/null; rm $@.section;

.PHONY: FORCE
FORCE:

# Inputs beyond a level's own. The ticket unit's height follows the slice's,
# and the top is built around both partitions' abstracts and holds their GDS.
floorplan_needs_rov_slice :=
floorplan_needs_rov_ticket := build/rov_slice/synth.v
floorplan_needs_rov_top := $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef $(FLOW_WORK)/$(level)/stamps/abstract)
synth_hooks_rov_top := $(FLOW_DIR)/synth_top.tcl
pdn_script_rov_slice := $(FLOW_DIR)/pdn_partition.tcl
pdn_script_rov_ticket := $(FLOW_DIR)/pdn_partition.tcl
pdn_script_rov_top := $(FLOW_DIR)/pdn_top.tcl
place_hooks_rov_slice := $(FLOW_DIR)/scan_stitch_gates.tcl
place_hooks_rov_ticket := $(FLOW_DIR)/scan_stitch_gates.tcl
place_hooks_rov_top := $(FLOW_DIR)/reset_place.tcl $(FLOW_DIR)/top_place_release.tcl
gds_needs_rov_top := $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
routed_slew_rov_slice := $(shell grep -l '^export ROUTED_SLEW_SPLIT' $(FLOW_DIR)/rov_slice/config.mk)
routed_slew_rov_ticket := $(shell grep -l '^export ROUTED_SLEW_SPLIT' $(FLOW_DIR)/rov_ticket/config.mk)
routed_timing_rov_top := $(shell grep -l '^export ROUTED_TIMING_SCRIPT' $(FLOW_DIR)/rov_top/config.mk)
eco_script_rov_slice := $(FLOW_DIR)/eco.tcl
eco_script_rov_ticket := $(FLOW_DIR)/eco.tcl
eco_script_rov_top := $(FLOW_DIR)/top_eco.tcl
eco_sources_rov_slice := $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/gate_buffers.tcl $(FLOW_DIR)/top_extract.tcl
eco_sources_rov_ticket := $(eco_sources_rov_slice)
eco_sources_rov_top := $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_route_resume.tcl $(FLOW_DIR)/top_grt_pre.tcl $(FLOW_DIR)/top_clock_procs.tcl $(FLOW_DIR)/rename_nets.tcl $(FLOW_DIR)/top_extract.tcl \
  $(FLOW_DIR)/top_full_route.tcl $(FLOW_DIR)/top_detours.py

define level_rules

# Synthesis
$(FLOW_WORK)/$(1)/stamps/synth: FORCE
	$$(call stamp,$$(RTL_FILES) $(SDC_DIR)/$(1).sdc $(SDC_DIR)/rov_modes.tcl $(synth_hooks_$(1)),$$(call synth_settings,$(1)))

build/$(1)/synth.v: $(FLOW_WORK)/$(1)/stamps/synth
	rm -f $(call flow_results,$(1))/clock_period.txt
	$$(call flow_make,$(1)) do-yosys-canonicalize do-yosys
	@mkdir -p $$(@D)
	cp $(call flow_results,$(1))/1_2_yosys.v $$@

# Floorplan, macros, pins, scan swap and power grid
$(FLOW_WORK)/$(1)/stamps/floorplan: build/$(1)/synth.v $(filter %/synth.v %/stamps/abstract,$(floorplan_needs_$(1))) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $(SDC_DIR)/$(1).sdc $(SDC_DIR)/rov_modes.tcl $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/scan_swap.tcl $(pdn_script_$(1)),$$(call place_settings,$(1)))

build/$(1)/floorplan.odb: $(FLOW_WORK)/$(1)/stamps/floorplan $(filter %.lef,$(floorplan_needs_$(1)))
	$$(call flow_make,$(1)) do-1_synth
	$(PYTHON) $(FLOW_DIR)/floorplan.py $(1) --work $(FLOW_WORK) --build build
	$$(call flow_make,$(1)) do-floorplan
	cp $(call flow_results,$(1))/2_floorplan.odb $$@

# Placement: global placement without pins, scan stitching by location, pins by
# edge, timing-driven global placement, setup repair before legalization,
# detailed placement
$(FLOW_WORK)/$(1)/stamps/place: $(FLOW_WORK)/$(1)/stamps/floorplan FORCE
	$$(call stamp,$$< $(place_hooks_$(1)) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/global_place_post.tcl $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/place_report.tcl)

build/$(1)/global_place.odb: $(FLOW_WORK)/$(1)/stamps/place build/$(1)/floorplan.odb
	$$(call flow_make,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call flow_results,$(1))/3_3_place_gp.odb $$@

build/$(1)/placed.odb: build/$(1)/global_place.odb
	$$(call flow_make,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call flow_results,$(1))/3_place.odb $$@

# Clock tree, then setup and hold repair against the constraints read again over it
$(FLOW_WORK)/$(1)/stamps/cts: $(FLOW_WORK)/$(1)/stamps/place FORCE
	$$(call stamp,$$<,$$(call stage_settings,$(1),Clock tree))

build/$(1)/cts.odb: $(FLOW_WORK)/$(1)/stamps/cts build/$(1)/placed.odb
	$$(call flow_make,$(1)) do-4_1_cts do-4_cts
	cp $(call flow_results,$(1))/4_cts.odb $$@

# Global route, with repair on its parasitics
$(FLOW_WORK)/$(1)/stamps/grt: $(FLOW_WORK)/$(1)/stamps/cts FORCE
	$$(call stamp,$$<,$$(call stage_settings,$(1),Global route))

build/$(1)/grt.odb: $(FLOW_WORK)/$(1)/stamps/grt build/$(1)/cts.odb
	$$(call flow_make,$(1)) do-5_1_grt
	cp $(call flow_results,$(1))/5_1_grt.odb $$@

# Detailed route
$(FLOW_WORK)/$(1)/stamps/route: $(FLOW_WORK)/$(1)/stamps/grt FORCE
	$$(call stamp,$$<,$$(call stage_settings,$(1),Detailed route))

build/$(1)/routed.odb: $(FLOW_WORK)/$(1)/stamps/route build/$(1)/grt.odb
	$$(call flow_make,$(1)) do-5_2_route
	cp $(call flow_results,$(1))/5_2_route.odb $$@

# Timing ECO on the routed database: flow/eco.tcl on a partition (clock buffers under
# the clock gates and ahead of the SRAMs), flow/top_eco.tcl on the top (root gates and
# clock leaves, against the partitions' final views); then slew, setup and hold repair,
# and an incremental route of the nets that changed
$(FLOW_WORK)/$(1)/stamps/eco: $(FLOW_WORK)/$(1)/stamps/route FORCE
	$$(call stamp,$$< $(eco_script_$(1)) $(eco_sources_$(1)),$$(call stage_settings,$(1),Timing ECO))

build/$(1)/eco.odb: $(FLOW_WORK)/$(1)/stamps/eco build/$(1)/routed.odb
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(eco_script_$(1)) RUN_LOG_NAME_STEM=5_2_eco \
	  ECO_INPUT=$(CURDIR)/build/$(1)/routed.odb ECO_OUTPUT=$(call flow_results,$(1))/5_2_eco.odb
	cp $(call flow_results,$(1))/5_2_eco.odb $$@

# Filler cells, extraction and the final report, then the GDS, from the timing ECO. A level
# whose Finishing section sets ROUTED_SLEW_SPLIT first splits the data loads that read over
# it on the ECO's routed and extracted wires (flow/routed_slew.tcl, named in that section);
# the top, whose Finishing section sets ROUTED_TIMING_SCRIPT, first repairs slew, setup and
# hold on those wires (flow/top_routed_timing.tcl).
$(FLOW_WORK)/$(1)/stamps/final: $(FLOW_WORK)/$(1)/stamps/eco FORCE
	$$(call stamp,$$<,$$(call stage_settings,$(1),Finishing))

build/$(1)/final.odb: $(FLOW_WORK)/$(1)/stamps/final build/$(1)/eco.odb
	$(if $(routed_timing_$(1)),$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/top_routed_timing.tcl \
	  RUN_LOG_NAME_STEM=5_2_routed_timing ECO_INPUT=$(CURDIR)/build/$(1)/eco.odb \
	  ECO_OUTPUT=$(call flow_results,$(1))/5_2_route.odb,$(if $(routed_slew_$(1)),$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/routed_slew.tcl \
	  RUN_LOG_NAME_STEM=5_2_routed_slew ECO_INPUT=$(CURDIR)/build/$(1)/eco.odb \
	  ECO_OUTPUT=$(call flow_results,$(1))/5_2_route.odb,cp build/$(1)/eco.odb $(call flow_results,$(1))/5_2_route.odb))
	$$(call flow_make,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc \
	  do-6_final.sdc do-6_report
	cp $(call flow_results,$(1))/6_final.odb $$@

build/$(1)/final.gds: build/$(1)/final.odb $(gds_needs_$(1))
	$$(call flow_make,$(1)) do-gds
	cp $(call flow_results,$(1))/6_final.gds $$@

endef

# Partition views for the top, from the routed and extracted partition. Each corner
# is written in a session of its own, since with several loaded the fast view
# gets the slow clock-to-output.
define abstract_rules

$(FLOW_WORK)/$(1)/stamps/abstract: $(FLOW_WORK)/$(1)/stamps/final FORCE
	$$(call stamp,$$< $(FLOW_DIR)/abstract.tcl)

build/$(1)/$(1).lef: $(FLOW_WORK)/$(1)/stamps/abstract build/$(1)/final.odb
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ROV_TIMING_VIEW=1
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  CORNERS=typical ROV_TIMING_VIEW=1
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  CORNERS=fast ROV_TIMING_VIEW=1
	cp $(foreach corner,slow typical fast,$(call flow_results,$(1))/$(1)_$(corner).lib) build/$(1)/
	cp $(call flow_results,$(1))/$(1).lef $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

.PHONY: synth floorplan place cts grt route eco final gds abstracts
synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),build/$(level)/floorplan.odb)
place: $(foreach level,$(LEVELS),build/$(level)/placed.odb)
cts: $(foreach level,$(LEVELS),build/$(level)/cts.odb)
grt: $(foreach level,$(LEVELS),build/$(level)/grt.odb)
route: $(foreach level,$(LEVELS),build/$(level)/routed.odb)
eco: $(foreach level,$(LEVELS),build/$(level)/eco.odb)
final: $(foreach level,$(LEVELS),build/$(level)/final.odb)
gds: $(foreach level,$(LEVELS),build/$(level)/final.gds)
abstracts: $(foreach level,$(PARTITIONS),build/$(level)/$(level).lef)

# Clock arrival at a partition's registers on its final database, each corner in a session
# of its own, with every register's arrival listed in the level's reports folder
.PHONY: $(addprefix clock-report-,$(PARTITIONS))
$(addprefix clock-report-,$(PARTITIONS)): clock-report-%: build/%/final.odb
	$(foreach corner,slow fast,$(call flow_make,$*) run RUN_SCRIPT=$(FLOW_DIR)/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(corner) CORNERS=$(corner) \
	  CLOCK_REPORT=$(FLOW_WORK)/$*/reports/asap7/$*/base/clock_arrival_$(corner).txt;)

# CI: the slice through global placement, failing on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply
.PHONY: ci-place
ci-place: build/rov_slice/global_place.odb
	$(call flow_make,rov_slice) run RUN_SCRIPT=$(FLOW_DIR)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=3_3_place_gp.odb

# Static drop of the top's grid over its global route, an estimate ahead of routing, fed
# at the sign-off configuration's points with the partitions' recorded power
.PHONY: ir-estimate
ir-estimate: build/rov_top/grt.odb
	$(call flow_make,rov_top) run RUN_SCRIPT=$(FLOW_DIR)/top_ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  ROV_POWER_SOURCES=$(CURDIR)/signoff/rov_top.flow.toml ROV_SIGNOFF_FIGURES=$(CURDIR)/runs/signoff.csv

# Pictures of the placed and routed levels for the run records. The top's also
# serves the README, so it is drawn wider.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

runs/%_placed.png: build/%/placed.odb
	$(call flow_make,$*) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=3_place.odb PICTURE_FILE=$(CURDIR)/$@ PICTURE_WIDTH=$(if $(filter rov_top,$*),600,480)
	magick $@ -colors 32 PNG8:$@

runs/%_routed.png: build/%/final.odb
	$(call flow_make,$*) run RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_ODB=6_final.odb PICTURE_FILE=$(CURDIR)/$@ PICTURE_WIDTH=$(if $(filter rov_top,$*),600,480)
	magick $@ -colors 32 PNG8:$@
