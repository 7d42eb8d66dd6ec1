# Project checks beside sign-off, included by the top Makefile
# Each runs on what is already built and fails when an input is missing.

.PHONY: check-reset check-scan check-slvt

# Four-state reset check of the RTL, or of a copy with RESET_PATCH applied
check-reset:
	scripts/reset_xcheck.sh $(RESET_PATCH)

# Scan shift through every chain of the level's latest placed database, or of SCAN_DB
check-scan:
	python3 scripts/scan_shift.py $(LEVEL) $(if $(SCAN_DB),--db $(SCAN_DB)) $(if $(SCAN_REVISION),--revision $(SCAN_REVISION))

# Scan shift of the A1 unit and the A1 top, on their final databases
.PHONY: a1-scan
a1-scan:
	python3 scripts/scan_shift.py fwu_consistency --revision a1
	python3 scripts/scan_shift.py fwu_top --revision a1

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

# Static drop of the routed top with the bump array shifted along x by BUMP_SHIFT um (half the bump pitch by
# default, the worst alignment of the two rails), for the margin that integration has against the assumed
# alignment. Sign-off's ir check runs on its own with the shifted sources in place of the assumed ones.
BUMP_SHIFT ?= 40
IR_MARGIN := build/checks/ir_margin
.PHONY: ir-margin
ir-margin: build/fwu_top/6_final.odb scripts/bump_sources.tcl
	@mkdir -p $(IR_MARGIN)
	SOURCES_DB=$(abspath $<) SOURCES_FILE=$(abspath $(IR_MARGIN))/sources.toml BUMP_SHIFT=$(BUMP_SHIFT) \
	  openroad -no_init -exit -threads 1 scripts/bump_sources.tcl > $(IR_MARGIN)/bump_sources.log 2>&1 \
	  || (tail -5 $(IR_MARGIN)/bump_sources.log; false)
	signoff run signoff/fwu_top.toml -D sources=$(IR_MARGIN)/sources.toml --only ir -j $(THREADS) \
	  --out $(IR_MARGIN)/run | tee $(IR_MARGIN)/signoff.log
