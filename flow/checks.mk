# Project checks beside sign-off, included by the top Makefile
# Each runs on what is already built and fails when an input is missing.

.PHONY: check-reset check-scan check-slvt

# Four-state reset check of the RTL, or of a copy with RESET_PATCH applied
check-reset:
	scripts/reset_xcheck.sh $(RESET_PATCH)

# Scan shift through every chain of the level's latest placed database, or of SCAN_DB
check-scan:
	python3 scripts/scan_shift.py $(LEVEL) $(if $(SCAN_DB),--db $(SCAN_DB))

# SLVT share of every level's netlists, or of SLVT_FILES
check-slvt:
	@mkdir -p build/checks
	$(if $(SLVT_FILES),SLVT_FILES="$(SLVT_FILES)") openroad -no_init -exit -threads 1 scripts/slvt_share.tcl \
	  > build/checks/slvt_share.log 2>&1 || (grep -E '^(PASS|FAIL|slvt_share|Error)' build/checks/slvt_share.log; false)
	@grep -E '^(PASS|FAIL|slvt_share)' build/checks/slvt_share.log

# Supply sources of the top at the assumed bumps, for its sign-off configuration
.PHONY: bump-sources
bump-sources: build/fwu_top/2_floorplan.odb scripts/bump_sources.tcl
	openroad -no_init -exit scripts/bump_sources.tcl
