# Sign-off of every level from its sources, included by the top Makefile

SIGNOFF_DIR := build/signoff-full
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CHECKS := check-reset check-slvt check-compare flat-timing clock-skew \
	$(foreach level,$(LEVELS),check-floorplan-$(level) check-scan-$(level))

.PHONY: signoff signoff-build signoff-runs signoff-checks signoff-levels

# Every step runs even when an earlier one fails, and the verdicts are gathered in one table at the end.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/verdicts.txt
	-@$(MAKE) --no-print-directory signoff-build
	-@$(MAKE) --no-print-directory signoff-runs
	-@$(MAKE) --no-print-directory signoff-checks
	@echo "=== verdicts"
	@cat $(SIGNOFF_DIR)/verdicts.txt
	@! grep -qv -E ' (PASS|SIGNOFF PASS)$$' $(SIGNOFF_DIR)/verdicts.txt

# Partitions first, since the top reads their routed views
signoff-build:
	@for level in $(LEVELS); do \
	  targets=final; \
	  case " $(PARTITIONS) " in *" $$level "*) targets="final views" ;; esac; \
	  if $(MAKE) --no-print-directory $$targets LEVEL=$$level; then \
	    echo "build $$level PASS" >> $(SIGNOFF_DIR)/verdicts.txt; \
	  else \
	    echo "build $$level FAIL" >> $(SIGNOFF_DIR)/verdicts.txt; \
	  fi; \
	done

# One sign-off run a level, each in a folder of its own, with its figures recorded
signoff-runs:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/$$level \
	    > $(SIGNOFF_DIR)/$$level.log 2>&1; \
	  verdict=$$(grep -E '^SIGNOFF ' $(SIGNOFF_DIR)/$$level.log | tail -1); \
	  echo "signoff $$level $${verdict:-SIGNOFF ERROR (no verdict line)}" >> $(SIGNOFF_DIR)/verdicts.txt; \
	done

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
