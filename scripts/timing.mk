# Timing and power checks across the hierarchy: flat timing, clock skew, idle power

# The checks read the databases as the flow left them and never start the flow. A missing
# database fails the check. CHECK_STAGE=placed runs them before routing.
CHECK_STAGE ?= final
TIMING_THREADS ?= 2
TIMING_DIR = build/timing/$(CHECK_STAGE)
TIMING_PLATFORM = $(FLOW_HOME)/platforms/asap7
SKEW_LIMIT_PS := 100
IDLE_POWER_LIMIT_PCT := 15
TIMING_LEVELS := rov_slice rov_ticket rov_top

.PHONY: timing-checks timing-checks-bad check-flat-timing check-flat-timing-bad
.PHONY: check-skew check-skew-bad check-idle-power check-idle-power-bad

timing-checks: check-flat-timing check-skew check-idle-power check-shift-clocks
timing-checks-bad: check-flat-timing-bad check-skew-bad check-idle-power-bad check-shift-clocks-bad

# Netlist without physical cells, and parasitics, of each level. The database is no prerequisite,
# so that make never starts the flow for it; the level is written again when its database is
# newer than the last export.
TIMING_EXPORTS := $(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level).export)

$(TIMING_DIR)/%.export: FORCE
	@odb=build/$*/$(CHECK_STAGE).odb; \
	if [ ! -f $$odb ]; then echo "$*: no $$odb"; exit 1; fi; \
	if [ -f $@ ] && [ $@ -nt $$odb ] && [ $@ -nt scripts/export_level.tcl ]; then exit 0; fi; \
	mkdir -p $(@D); \
	echo "export $* from $$odb"; \
	LEVEL=$* LEVEL_ODB=$$odb EXPORT_DIR=$(@D) PLATFORM_DIR=$(TIMING_PLATFORM) \
	  openroad -no_init -threads $(TIMING_THREADS) -exit scripts/export_level.tcl > $(@D)/export_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/export_$*.log; exit 1; }; \
	grep '^export:' $(@D)/export_$*.log > $@

# One OpenSTA session for each mode and corner
flat_session = FLAT_DIR=$(TIMING_DIR) FLAT_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(TIMING_PLATFORM) \
  sta -no_init -no_splash -threads $(TIMING_THREADS) -exit

# Runs a session into its log, shows its verdict and figures, and keeps its status
define timing_logged
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(FIGURE|FAIL|  worst|  earliest|  latest|flat timing|clock skew|idle power|Error)' $(2); \
	echo "log: $(2)"; exit $$status
endef

# Flat timing in both modes at the slow and fast corners. Every session runs, and the target
# fails if any of them fails.
check-flat-timing: $(TIMING_EXPORTS)
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(TIMING_DIR)/flat_$${mode}_$$corner.log; \
	  ROV_MODE=$$mode FLAT_CORNER=$$corner $(flat_session) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|  worst|flat timing|Error)' $$log; echo "log: $$log"; \
	done; done; \
	exit $$status

# It must fail on the top's constraints with clk tightened to 700 ps, for setup
check-flat-timing-bad: $(TIMING_EXPORTS)
	python3 tests/cases/timing_tight_clock.py constraints $(TIMING_DIR)/tight_clock
	@if ROV_MODE=func FLAT_CORNER=slow FLAT_SDC=$(TIMING_DIR)/tight_clock/rov_top.sdc $(flat_session) \
	  scripts/flat_timing.tcl > $(TIMING_DIR)/flat_tight_clock.log 2>&1; then \
	  echo "check-flat-timing-bad: flat timing passed clk at 700 ps"; exit 1; fi
	@grep -q '^FAIL  setup: worst slack -' $(TIMING_DIR)/flat_tight_clock.log || { \
	  echo "check-flat-timing-bad: no setup failure in $(TIMING_DIR)/flat_tight_clock.log"; exit 1; }
	@grep '^FIGURE flat_setup_wns' $(TIMING_DIR)/flat_tight_clock.log
	@echo "check-flat-timing-bad: flat timing failed setup with clk at 700 ps"

# Clock skew and root-gate enable slack, functional mode, at the slow and fast corners
check-skew: $(TIMING_EXPORTS)
	@status=0; \
	for corner in slow fast; do \
	  log=$(TIMING_DIR)/skew_$$corner.log; \
	  ROV_MODE=func FLAT_CORNER=$$corner SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) $(flat_session) \
	    scripts/clock_skew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|  earliest|  latest|  root gate|clock skew|Error)' $$log; echo "log: $$log"; \
	done; \
	exit $$status

# It must fail on clk's spread once slice 2's root gate is 300 ps slow
check-skew-bad: $(TIMING_EXPORTS)
	@if ROV_MODE=func FLAT_CORNER=slow SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_CASE=tests/cases/skew_late_slice.tcl \
	  $(flat_session) scripts/clock_skew.tcl > $(TIMING_DIR)/skew_late_slice.log 2>&1; then \
	  echo "check-skew-bad: the skew check passed a slice clocked 300 ps late"; exit 1; fi
	@grep -q '^skew_late_slice: .* annotated at .* + 300 ps' $(TIMING_DIR)/skew_late_slice.log || { \
	  echo "check-skew-bad: the test case was not applied"; exit 1; }
	@grep -q '^FAIL  skew: clk spreads' $(TIMING_DIR)/skew_late_slice.log || { \
	  echo "check-skew-bad: no clk skew failure in $(TIMING_DIR)/skew_late_slice.log"; exit 1; }
	@grep -E '^FIGURE clock_skew_clk|^  latest|^  u_slice2' $(TIMING_DIR)/skew_late_slice.log
	@echo "check-skew-bad: the skew check failed clk with slice 2 clocked late"

# Shift-mode clocking at each level, under both revisions' constraints: every register's clock
# pin gets both edges of a clock, and every scan register behind a clock gate has its SI timed.
# The top is read with the partitions' netlists.
SHIFT_LEVELS ?= $(TIMING_LEVELS)
SHIFT_EXPORTS := $(foreach level,$(if $(filter rov_top,$(SHIFT_LEVELS)),$(TIMING_LEVELS),$(SHIFT_LEVELS)),$(TIMING_DIR)/$(level).export)
shift_session = FLAT_DIR=$(TIMING_DIR) PLATFORM_DIR=$(TIMING_PLATFORM) sta -no_init -no_splash -threads $(TIMING_THREADS) -exit

.PHONY: check-shift-clocks check-shift-clocks-bad

check-shift-clocks: $(SHIFT_EXPORTS)
	@status=0; \
	for level in $(SHIFT_LEVELS); do for sdc in constraints/$$level.sdc eco/$$level/$${level}_eco.sdc; do \
	  log=$(TIMING_DIR)/shift_clocks_$${level}_$$(basename $$sdc .sdc).log; \
	  SHIFT_LEVEL=$$level SHIFT_SDC=$$sdc $(shift_session) scripts/shift_clocks.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|FAIL|shift clocks|Error)' $$log; echo "log: $$log"; \
	done; done; \
	exit $$status

# It must fail at every level on the constraints without the mend
check-shift-clocks-bad: $(SHIFT_EXPORTS)
	python3 tests/cases/shift_gates_closed.py constraints $(TIMING_DIR)/gates_closed $(SHIFT_LEVELS)
	@for level in $(SHIFT_LEVELS); do \
	  log=$(TIMING_DIR)/shift_clocks_$${level}_gates_closed.log; \
	  if SHIFT_LEVEL=$$level SHIFT_SDC=$(TIMING_DIR)/gates_closed/$$level.sdc $(shift_session) \
	    scripts/shift_clocks.tcl > $$log 2>&1; then \
	    echo "check-shift-clocks-bad: $$level passed with the gates closed"; exit 1; fi; \
	  grep -q '^FAIL  [0-9]* register clock pins without a clock' $$log || { \
	    echo "check-shift-clocks-bad: no unclocked register in $$log"; exit 1; }; \
	  grep -q '^FAIL  [0-9]* scan inputs behind a clock gate without a hold check' $$log || { \
	    echo "check-shift-clocks-bad: no untimed scan input in $$log"; exit 1; }; \
	  grep -E '^FIGURE shift_(unclocked|untimed)' $$log; \
	  echo "check-shift-clocks-bad: $$level failed with the gates closed"; \
	done

# Idle power: the bench on the netlists with cells modelled from Liberty, then OpenSTA on the
# recorded windows. Yosys names most cells and nets with a leading underscore, which Verilator
# traces only when asked, and the models trace their pins alone. The C++ is built without
# optimization, because at -Os one file of the netlist took 40 minutes and the runs take seconds
# either way.
TIMING_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
TIMING_SIM := $(TIMING_DIR)/sim/rov_netlist_sim

$(TIMING_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --platform $(TIMING_PLATFORM) --out $@

$(TIMING_SIM): $(TIMING_EXPORTS) $(TIMING_DIR)/cells.v sim/fakeregfile_64x64.v scripts/power_window.sv $(TIMING_BENCH)
	rm -rf $(TIMING_DIR)/sim
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rov_top_tb --timescale 1ns/1ps -j $(TIMING_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
	  --Mdir $(TIMING_DIR)/sim --prefix Vrov_netlist -o rov_netlist_sim \
	  $(TIMING_DIR)/cells.v sim/fakeregfile_64x64.v $(foreach level,$(TIMING_LEVELS),$(TIMING_DIR)/$(level).v) \
	  $(TIMING_BENCH) scripts/power_window.sv > $(TIMING_DIR)/sim_build.log 2>&1 \
	  || { grep -m 20 -E '%Error|error:' $(TIMING_DIR)/sim_build.log; exit 1; }

idle_power = FLAT_DIR=$(TIMING_DIR) FLAT_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(TIMING_PLATFORM) \
  python3 scripts/idle_power.py --sim $(TIMING_SIM) --limit-pct $(IDLE_POWER_LIMIT_PCT) --jobs $(TIMING_THREADS)

check-idle-power: $(TIMING_SIM)
	$(call timing_logged,$(idle_power) --work $(TIMING_DIR)/power,$(TIMING_DIR)/idle_power.log)

# It must fail when each window is judged with the other's activity. The windows of an earlier
# check-idle-power are taken as they are.
check-idle-power-bad: $(TIMING_SIM)
	@if $(idle_power) --work $(TIMING_DIR)/power --reuse --swap > $(TIMING_DIR)/idle_power_swapped.log 2>&1; then \
	  echo "check-idle-power-bad: the check passed swapped activity files"; exit 1; fi
	@grep -q '^FAIL  idle standard-cell power is' $(TIMING_DIR)/idle_power_swapped.log || { \
	  echo "check-idle-power-bad: no power failure in $(TIMING_DIR)/idle_power_swapped.log"; exit 1; }
	@grep '^FIGURE idle_power_pct' $(TIMING_DIR)/idle_power_swapped.log
	@echo "check-idle-power-bad: the check failed the swapped activity"
