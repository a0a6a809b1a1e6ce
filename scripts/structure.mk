# Scan shift, four-state reset, utilization, SLVT share and clock gating of every level

# The checks read the databases as the flow left them and never start the flow. A missing
# database fails the check. CHECK_STAGE=placed runs them before routing.
CHECK_STAGE ?= final
SCAN_SIMULATOR ?= icarus
CHECK_LOGS := build/checks

SCAN_TARGETS := $(addprefix check-scan-,$(LEVELS))
STRUCTURE_TARGETS := $(addprefix check-structure-,$(LEVELS))

.PHONY: structure-checks structure-checks-bad check-scan check-scan-bad check-fourstate check-fourstate-bad
.PHONY: check-gating check-gating-bad
.PHONY: check-structure check-structure-bad $(SCAN_TARGETS) $(STRUCTURE_TARGETS)

structure-checks: check-scan check-fourstate check-gating check-structure
structure-checks-bad: check-scan-bad check-fourstate-bad check-gating-bad check-structure-bad

# Runs a check into its log, shows its verdicts and figures, and keeps its status
define logged
	@mkdir -p $(CHECK_LOGS)
	@$(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE|note|[a-z_]+ rov_[a-z]+:|rov_[a-z]+: )' $(2); \
	echo "log: $(2)"; exit $$status
endef

# Scan shift through every chain, the top with its partitions' netlists
check-scan: $(SCAN_TARGETS)

$(SCAN_TARGETS): check-scan-%:
	$(call logged,openroad -python -exit scripts/scan_shift.py $* --odb build/$*/$(CHECK_STAGE).odb \
	  --simulator $(SCAN_SIMULATOR) --work $(CHECK_LOGS)/scan_$*_$(CHECK_STAGE),$(CHECK_LOGS)/scan_$*_$(CHECK_STAGE).log)

# The shift must fail on a copy of the slice with chain 1 cut halfway, and on that chain only,
# and on a copy of the top whose chains 2 (clk) and 3 (aclk) have traded a flop
check-scan-bad:
	@mkdir -p $(CHECK_LOGS)
	openroad -python -exit tests/cases/scan_chain_cut.py build/rov_slice/$(CHECK_STAGE).odb \
	  $(CHECK_LOGS)/slice_chain_cut.odb
	@if openroad -python -exit scripts/scan_shift.py rov_slice --odb $(CHECK_LOGS)/slice_chain_cut.odb \
	  --simulator $(SCAN_SIMULATOR) --work $(CHECK_LOGS)/scan_bad_cut > $(CHECK_LOGS)/scan_bad_cut.log 2>&1; then \
	  echo "check-scan-bad: the shift passed a cut chain"; exit 1; fi
	@for item in FAIL.trace_chain1 FAIL.shift_chain1 PASS.shift_chain0 PASS.shift_chain2 PASS.shift_chain3; do \
	  grep -q "^$${item%%.*}  $${item#*.}:" $(CHECK_LOGS)/scan_bad_cut.log || { \
	    echo "check-scan-bad: no $${item%%.*} for $${item#*.} of the cut slice"; exit 1; }; done
	@echo "check-scan-bad: the shift failed chain 1 of the cut slice and passed the others"
	openroad -python -exit tests/cases/scan_clock_swap.py build/rov_top/$(CHECK_STAGE).odb \
	  $(CHECK_LOGS)/top_clock_swap.odb
	@if openroad -python -exit scripts/scan_shift.py rov_top --odb $(CHECK_LOGS)/top_clock_swap.odb \
	  --slice-odb build/rov_slice/$(CHECK_STAGE).odb --ticket-odb build/rov_ticket/$(CHECK_STAGE).odb \
	  --simulator $(SCAN_SIMULATOR) --work $(CHECK_LOGS)/scan_bad_swap > $(CHECK_LOGS)/scan_bad_swap.log 2>&1; then \
	  echo "check-scan-bad: the shift passed chains that mix clk and aclk"; exit 1; fi
	@for item in FAIL.trace_chain2 FAIL.trace_chain3 FAIL.shift_chain2 FAIL.shift_chain3 PASS.shift_chain1; do \
	  grep -q "^$${item%%.*}  $${item#*.}:" $(CHECK_LOGS)/scan_bad_swap.log || { \
	    echo "check-scan-bad: no $${item%%.*} for $${item#*.} of the swapped top"; exit 1; }; done
	@echo "check-scan-bad: the shift failed chains 2 and 3 of the top once they mixed clk and aclk"

# Four-state run of the top RTL from reset
check-fourstate:
	$(call logged,python3 scripts/fourstate.py,$(CHECK_LOGS)/fourstate.log)

# It must fail on a copy of the RTL whose shader port entries lose their reset
check-fourstate-bad:
	@mkdir -p $(CHECK_LOGS)
	python3 tests/cases/fourstate_reset_removed.py rtl $(CHECK_LOGS)/fourstate_bad_rtl
	@if python3 scripts/fourstate.py --rtl-dir $(CHECK_LOGS)/fourstate_bad_rtl \
	  --work $(CHECK_LOGS)/fourstate_bad > $(CHECK_LOGS)/fourstate_bad.log 2>&1; then \
	  echo "check-fourstate-bad: the run passed RTL with a reset removed"; exit 1; fi
	@for port in sw0_ready sw1_ready sw2_ready sw3_ready; do \
	  grep -q "^FAIL  defined_$$port:" $(CHECK_LOGS)/fourstate_bad.log || { \
	    echo "check-fourstate-bad: $$port did not fail"; exit 1; }; done
	@echo "check-fourstate-bad: the run found the shader port readies unknown after reset"

# The top's clock gates through the bench's idle and latency runs, watched by hierarchical
# reference, which the sign-off bench may not use
GATING_RTL ?= rtl
GATING_WORK ?= $(CHECK_LOGS)/gating
GATING_RUNS := test=idle,seed=12 test=latency,seed=3
GATING_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(" ".join(design["files"] + design["bench"]["files"]))')

check-gating:
	@rm -rf $(GATING_WORK)
	@mkdir -p $(GATING_WORK)
	@python3 scripts/cell_models.py --platform $(FLOW_HOME)/platforms/asap7 --out $(GATING_WORK)/cells.v \
	  > $(GATING_WORK)/cells.log
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -j 3 \
	  --output-groups 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module rov_top_gating_tb --Mdir $(GATING_WORK)/obj -o bench $(GATING_WORK)/cells.v \
	  sim/fakeregfile_64x64.v $(patsubst rtl/%,$(GATING_RTL)/%,$(GATING_SOURCES)) tb/rov_top_gating_tb.sv \
	  > $(GATING_WORK)/build.log 2>&1 || { echo "FAIL  build: see $(GATING_WORK)/build.log"; exit 1; }
	@status=0; for run in $(GATING_RUNS); do \
	  log=$(GATING_WORK)/$$run.log; \
	  $(GATING_WORK)/obj/bench $$(echo +$$run | sed 's/,/ +/g') > $$log 2>&1; \
	  grep '^FIGURE gated_' $$log; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '^ERROR\|^BENCH FAIL\|^%Error' $$log; then \
	    echo "PASS  $$run: see $$log"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 '^ERROR\|^%Error\|^BENCH FAIL' $$log)"; status=1; fi; \
	done; \
	grep -q '^FIGURE gated_idle_edges [1-9]' $(GATING_WORK)/test=idle,seed=12.log || { \
	  echo "FAIL  idle: the idle run judged no edge"; status=1; }; \
	exit $$status

# It must fail on a copy of the RTL whose retire stages' main gates, retire readies and
# slice 2's root gate are held open
check-gating-bad:
	@mkdir -p $(CHECK_LOGS)
	python3 tests/cases/gating_gates_open.py rtl $(CHECK_LOGS)/gating_bad_rtl
	@if $(MAKE) --no-print-directory check-gating GATING_RTL=$(CHECK_LOGS)/gating_bad_rtl \
	  GATING_WORK=$(CHECK_LOGS)/gating_bad > $(CHECK_LOGS)/gating_bad.log 2>&1; then \
	  echo "check-gating-bad: the check passed gates held open"; exit 1; fi
	@for text in "main gate passed an edge" "sees the ticket unit ready" "sees its retire stage ready" \
	  "slice 2's clock ran" "retire stage 0's clock ran"; do \
	  grep -q "$$text" $(CHECK_LOGS)/gating_bad/test=idle,seed=12.log || { \
	    echo "check-gating-bad: no fault '$$text' in the idle run"; exit 1; }; done
	@echo "check-gating-bad: the idle run failed every gate and ready held open"

# Utilization or outline, SLVT share and gated flops; the design's figures come with the top
check-structure: $(STRUCTURE_TARGETS)

$(STRUCTURE_TARGETS): check-structure-%:
	$(call logged,openroad -python -exit scripts/check_structure.py $* --odb build/$*/$(CHECK_STAGE).odb,$(CHECK_LOGS)/structure_$*_$(CHECK_STAGE).log)

# They must fail on a slice turned to SLVT in half its core, and on a top whose slices 2 and 3
# bypass their root gates with slice 3 moved 10 um east
check-structure-bad:
	@mkdir -p $(CHECK_LOGS)/structure_bad
	openroad -python -exit tests/cases/structure_bad.py rov_top build/rov_top/$(CHECK_STAGE).odb \
	  $(CHECK_LOGS)/structure_bad/rov_top.odb
	openroad -python -exit tests/cases/structure_bad.py rov_slice build/rov_slice/$(CHECK_STAGE).odb \
	  $(CHECK_LOGS)/structure_bad/rov_slice.odb
	@if openroad -python -exit scripts/check_structure.py rov_top --odb $(CHECK_LOGS)/structure_bad/rov_top.odb \
	  --slice-odb build/rov_slice/$(CHECK_STAGE).odb --ticket-odb build/rov_ticket/$(CHECK_STAGE).odb \
	  > $(CHECK_LOGS)/structure_bad_top.log 2>&1; then \
	  echo "check-structure-bad: the check passed the bad top"; exit 1; fi
	@if openroad -python -exit scripts/check_structure.py rov_slice --odb $(CHECK_LOGS)/structure_bad/rov_slice.odb \
	  --top-odb $(CHECK_LOGS)/structure_bad/rov_top.odb > $(CHECK_LOGS)/structure_bad_slice.log 2>&1; then \
	  echo "check-structure-bad: the check passed the bad slice"; exit 1; fi
	@for item in top:channels top:gated_flops_design slice:utilization slice:slvt_share slice:gated_flops; do \
	  grep -q "^FAIL  $${item#*:}:" $(CHECK_LOGS)/structure_bad_$${item%%:*}.log || { \
	    echo "check-structure-bad: $${item#*:} did not fail on the bad $${item%%:*}"; exit 1; }; done
	@echo "check-structure-bad: the check failed every expected item of the bad slice and top"
