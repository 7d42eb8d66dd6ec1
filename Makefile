# Chivilcoy-FWU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

LEVEL ?= fwu_top
LEVELS := fwu_warp_slice fwu_consistency fwu_top
PARTITIONS := fwu_warp_slice fwu_consistency
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
# ABC can hang with a long TMPDIR.
export TMPDIR := /tmp

LEVEL_DIR := build/$(LEVEL)

# Synthesis
# Each level reads the files of its own design JSON. The clock gate is replaced by its kit cell.
design_json = $(if $(filter fwu_top,$(1)),design.json,designs/$(1).json)
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))
synth_rtl = $(filter-out rtl/fwu_clock_gate.sv,$(call rtl_files,$(1))) flow/synth/fwu_clock_gate.v
SYNTH_SCRIPTS := flow/synth/synth.tcl flow/scan/scan_swap.tcl flow/synth/flavours.tcl

.PHONY: synth synth-all
synth: $(LEVEL_DIR)/1_synth.v

synth-all: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)

.SECONDEXPANSION:
build/%/1_synth.v: $$(call synth_rtl,$$*) $$(call design_json,$$*) $(SYNTH_SCRIPTS) constraints/%_func.sdc
	mkdir -p build/$*/synth
	SYNTH_TOP=$* SYNTH_OUT=build/$* SYNTH_FILES="$(call synth_rtl,$*)" \
	SYNTH_BLACKBOXES="$(if $(filter fwu_top,$*),$(PARTITIONS))" \
	SYNTH_SCAN_SCRIPT=flow/scan/scan_swap.tcl \
	yosys -q -l build/$*/synth/yosys.log -c flow/synth/synth.tcl
	SYNTH_TOP=$* SYNTH_OUT=build/$* SYNTH_SDC=constraints/$*_func.sdc \
	SYNTH_VIEWS="" \
	sta -no_splash -exit flow/synth/flavours.tcl > build/$*/synth/flavours.log
	cp constraints/$*_func.sdc build/$*/1_synth.sdc
	@cat build/$*/synth/flavours.txt

# Sign-off
# The slice is judged early on its placed database, the other levels on their netlists.
EARLY_INPUT = $(if $(filter fwu_warp_slice,$(LEVEL)),$(LEVEL_DIR)/3_place.odb,$(LEVEL_DIR)/1_synth.v)

.PHONY: lock design early
lock:
	signoff lock

design:
	signoff run signoff/fwu_top.toml --only lock,design,bench --out build/signoff-design

early: $(EARLY_INPUT)
	signoff run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/signoff-early/$(LEVEL)

# Continuous integration
# Each step runs on its own, so that one failure does not hide the others.
CI_STEPS := ci-design \
	ci-synth-fwu_warp_slice ci-synth-fwu_consistency ci-synth-fwu_top \
	ci-early-fwu_consistency ci-early-fwu_top \
	ci-place-fwu_warp_slice ci-floorplan-check ci-placed-checks ci-early-fwu_warp_slice \
	ci-check-reset ci-check-scan

# Make skips pattern rules for phony targets, so only the fixed steps are declared.
.PHONY: ci ci-design ci-floorplan-check ci-placed-checks ci-check-reset ci-check-scan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-design:
	signoff run signoff/fwu_top.toml --only lock,design,bench,coverage,mutants --out build/ci/design

ci-synth-%:
	$(MAKE) --no-print-directory synth LEVEL=$*

ci-early-%:
	$(MAKE) --no-print-directory early LEVEL=$*

ci-place-%:
	$(MAKE) --no-print-directory place LEVEL=$*

ci-floorplan-check:
	$(MAKE) --no-print-directory check-floorplan LEVEL=fwu_warp_slice

ci-check-reset:
	$(MAKE) --no-print-directory check-reset

ci-check-scan: build/fwu_warp_slice/3_place.odb
	$(MAKE) --no-print-directory check-scan LEVEL=fwu_warp_slice

ci-placed-checks: build/fwu_warp_slice/3_place.odb
	CI_DB=$< openroad -no_init -exit -threads $(THREADS) scripts/ci_checks.tcl > build/fwu_warp_slice/ci_checks.log 2>&1 \
	  || (grep -E '^(PASS|FAIL)' build/fwu_warp_slice/ci_checks.log; false)
	@grep -E '^(PASS|FAIL)' build/fwu_warp_slice/ci_checks.log

.PHONY: clean
clean:
	rm -rf $(LEVEL_DIR)

-include flow/place.mk
-include model/model.mk
-include flow/route.mk
-include flow/checks.mk
-include flow/timing.mk
-include flow/signoff.mk
-include flow/eco.mk
-include flow/handoff.mk
