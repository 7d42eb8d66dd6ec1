# Flat timing of the top with its partitions, and the skew between clk and lite_clk, included by the top Makefile

# TIMING_REVISION=a1 times the A1 sign-off runs, in a folder of their own
TIMING_REVISION ?= a0
TIMING_DIR := build/timing$(if $(filter a1,$(TIMING_REVISION)),-a1)
TIMING_THREADS ?= 4
# Least hold slack between clk and lite_clk at FF, and the largest insertion skew between them (ps)
CROSSING_HOLD_MARGIN ?= 60
CLOCK_SKEW_LIMIT ?= 40

.PHONY: flat-timing clock-skew timing-inputs a1-flat-timing a1-clock-skew

# Netlist and parasitics of each level, from its sign-off run or else the flow's latest database
timing-inputs:
	@mkdir -p $(TIMING_DIR)/logs
	@for level in $(LEVELS); do \
	  log=$(TIMING_DIR)/logs/inputs_$$level.log; \
	  TIMING_REVISION=$(TIMING_REVISION) TIMING_STEP=inputs TIMING_LEVEL=$$level openroad -no_init -no_splash -exit -threads $(TIMING_THREADS) \
	    scripts/flat_timing.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  grep -E '^(note|fwu_)' $$log || true; \
	done

# Setup at SS and hold at FF in both modes, each in a session of its own
flat-timing: timing-inputs
	@failed=0; \
	for mode in func shift; do \
	  for corner in ss ff; do \
	    log=$(TIMING_DIR)/logs/$${mode}_$$corner.log; \
	    TIMING_REVISION=$(TIMING_REVISION) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_HOLD_MARGIN=$(CROSSING_HOLD_MARGIN) \
	      sta -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL)' $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# Insertion skew at every corner
clock-skew: timing-inputs
	@failed=0; \
	for corner in ss tt ff; do \
	  log=$(TIMING_DIR)/logs/clock_skew_$$corner.log; \
	  TIMING_REVISION=$(TIMING_REVISION) TIMING_CORNER=$$corner TIMING_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    sta -no_splash -threads $(TIMING_THREADS) -exit scripts/clock_skew.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)' $$log || { tail -5 $$log; failed=1; }; \
	done; \
	test $$failed -eq 0

# The same on A1
a1-flat-timing a1-clock-skew: a1-%:
	$(MAKE) --no-print-directory $* TIMING_REVISION=a1
