# Sign-off of every level from its sources, included by the top Makefile

SIGNOFF_DIR := build/signoff-full
SIGNOFF_JOBS ?= $(THREADS)
# Further flags of every sign-off run: the release is 'make signoff SIGNOFF_FLAGS=--release'. A release run
# compares its figures with runs/signoff.csv and may not write them, so it runs without --record.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
SIGNOFF_CHECKS := check-reset check-slvt check-compare flat-timing clock-skew \
	$(foreach level,$(LEVELS),check-floorplan-$(level) check-scan-$(level)) \
	a1-clamp-align a1-spares a1-xor a1-flat-timing a1-clock-skew a1-scan
A1_LEVELS := fwu_consistency fwu_top

.PHONY: signoff signoff-build signoff-runs signoff-checks

# Every step runs even when an earlier one fails, and the verdicts are gathered in one table at the end. The
# levels run side by side (make -j): each partition's sign-off run starts once the partition is built, while
# the top, which reads the partitions' views, is built after them and judged after their runs.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/verdicts.txt
	-@$(MAKE) --no-print-directory -j $(words $(LEVELS)) signoff-runs
	-@$(MAKE) --no-print-directory signoff-checks
	@echo "=== verdicts"
	@sort $(SIGNOFF_DIR)/verdicts.txt
	@$(MAKE) --no-print-directory signoff-verdict

# The target passes only when the table holds one line for each step, each of them a pass: a build or check
# line ends in PASS, a sign-off line carries the command's SIGNOFF PASS verdict line. A missing table, a missing
# step, a FAIL, an ERROR or a line of another form fails.
SIGNOFF_VERDICTS ?= $(SIGNOFF_DIR)/verdicts.txt
SIGNOFF_PASS_LINE := ^((build|check)( a1)? [^ ]+ PASS|signoff( a1)? [^ ]+ SIGNOFF PASS( .*)?)$$
SIGNOFF_STEPS := $(words $(LEVELS) $(A1_LEVELS) $(LEVELS) $(A1_LEVELS) $(SIGNOFF_CHECKS))
.PHONY: signoff-verdict
signoff-verdict:
	@test -s $(SIGNOFF_VERDICTS) || { echo "FAIL signoff: no verdict table $(SIGNOFF_VERDICTS)"; exit 1; }
	@lines=$$(wc -l < $(SIGNOFF_VERDICTS)); \
	passed=$$(grep -cE '$(SIGNOFF_PASS_LINE)' $(SIGNOFF_VERDICTS)); \
	if [ "$$lines" -eq $(SIGNOFF_STEPS) ] && [ "$$passed" -eq $(SIGNOFF_STEPS) ]; then \
	  echo "PASS signoff: $$passed of $(SIGNOFF_STEPS) steps passed"; \
	else \
	  echo "FAIL signoff: $$passed of $(SIGNOFF_STEPS) steps passed, $$lines lines in $(SIGNOFF_VERDICTS)"; \
	  grep -vE '$(SIGNOFF_PASS_LINE)' $(SIGNOFF_VERDICTS); \
	  exit 1; \
	fi

signoff-build: $(foreach level,$(LEVELS),signoff-build-$(level)) $(foreach level,$(A1_LEVELS),signoff-build-a1-$(level))
signoff-runs: $(foreach level,$(LEVELS),signoff-run-$(level)) $(foreach level,$(A1_LEVELS),signoff-run-a1-$(level))
.PHONY: $(foreach level,$(LEVELS),signoff-build-$(level) signoff-run-$(level)) \
	$(foreach level,$(A1_LEVELS),signoff-build-a1-$(level) signoff-run-a1-$(level))

# A level to GDS, a partition with its views
$(foreach level,$(LEVELS),signoff-build-$(level)): signoff-build-%:
	@mkdir -p $(SIGNOFF_DIR)
	@if $(MAKE) --no-print-directory $(if $(filter $*,$(PARTITIONS)),final views,final) LEVEL=$* \
	    > $(SIGNOFF_DIR)/build_$*.log 2>&1; then \
	  echo "build $* PASS" >> $(SIGNOFF_DIR)/verdicts.txt; \
	else \
	  echo "build $* FAIL" >> $(SIGNOFF_DIR)/verdicts.txt; tail -5 $(SIGNOFF_DIR)/build_$*.log; \
	fi
signoff-build-fwu_top: $(foreach partition,$(PARTITIONS),signoff-build-$(partition))

# The top's check of its levels reads each partition's own run of the same GDS, so the top's run starts once
# theirs have ended.
signoff-run-fwu_top: $(foreach partition,$(PARTITIONS),signoff-run-$(partition))

# One sign-off run a level, in a folder of its own, with its figures recorded
$(foreach level,$(LEVELS),signoff-run-$(level)): signoff-run-%: signoff-build-%
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1 || true; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$*.log | tail -1); \
	echo "signoff $* $${verdict:-SIGNOFF ERROR (no verdict line)}" >> $(SIGNOFF_DIR)/verdicts.txt

# A1 of a level, from its A0 database, and its sign-off run. The top's run reads the A1 unit's run and the
# slice's A0 run, and waits for the A0 top's run, since two runs of the top do not fit in memory together.
$(foreach level,$(A1_LEVELS),signoff-build-a1-$(level)): signoff-build-a1-%: signoff-build-%
	@mkdir -p $(SIGNOFF_DIR)
	@if $(MAKE) --no-print-directory $(A1_DIR)/$*/6_final.gds $(A1_DIR)/$*/1_synth.v \
	    $(if $(filter fwu_consistency,$*),$(foreach corner,ss tt ff,$(A1_DIR)/$*/6_abstract/$*_$(corner).lib)) \
	    > $(SIGNOFF_DIR)/build_a1_$*.log 2>&1; then \
	  echo "build a1 $* PASS" >> $(SIGNOFF_DIR)/verdicts.txt; \
	else \
	  echo "build a1 $* FAIL" >> $(SIGNOFF_DIR)/verdicts.txt; tail -5 $(SIGNOFF_DIR)/build_a1_$*.log; \
	fi
signoff-build-a1-fwu_top: signoff-build-a1-fwu_consistency

signoff-run-a1-fwu_top: signoff-run-a1-fwu_consistency signoff-run-fwu_warp_slice signoff-run-fwu_top

$(foreach level,$(A1_LEVELS),signoff-run-a1-$(level)): signoff-run-a1-%: signoff-build-a1-%
	@signoff run signoff/$*_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$*-a1 \
	  > $(SIGNOFF_DIR)/$*-a1.log 2>&1 || true; \
	verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$*-a1.log | tail -1); \
	echo "signoff a1 $* $${verdict:-SIGNOFF ERROR (no verdict line)}" >> $(SIGNOFF_DIR)/verdicts.txt

# The project's own checks on the final databases
signoff-checks:
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    echo "check $$check PASS" >> $(SIGNOFF_DIR)/verdicts.txt; \
	  else \
	    echo "check $$check FAIL" >> $(SIGNOFF_DIR)/verdicts.txt; \
	  fi; \
	done

.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) check-scan-$(level))
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%:
	$(MAKE) --no-print-directory check-floorplan LEVEL=$* CHECK_DB=build/$*/6_final.odb

$(foreach level,$(LEVELS),check-scan-$(level)): check-scan-%:
	$(MAKE) --no-print-directory check-scan LEVEL=$* SCAN_DB=build/$*/6_final.odb
