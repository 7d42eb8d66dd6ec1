# A1 trial on the routed consistency unit and the check of its A0 reserve, included by the top Makefile

ECO_THREADS ?= 2
ECO_DIR ?= build/eco-trial
ECO_INPUT := build/fwu_consistency/6_final.odb
COMPARE_DB ?= $(ECO_INPUT)
COMPARE_DIR ?= build/checks/compare_slack

# One OpenROAD session: level, script, log, further variables
define eco_openroad
	@mkdir -p $(dir $(3))
	LEVEL=$(1) FLOW_SDC=$(abspath constraints/$(1)_func.sdc) FLOW_THREADS=$(ECO_THREADS) $(4) \
	openroad -no_init -exit $(2) > $(3) 2>&1 || (tail -20 $(3); false)
endef

.PHONY: eco-trial check-compare

eco-trial: $(ECO_DIR)/6_final.odb

# Patched database, its parasitics and the timing before and after
$(ECO_DIR)/6_final.odb: $(ECO_INPUT) eco/a1_trial.tcl flow/lib/setup.tcl constraints/fwu_consistency_func.sdc
	$(call eco_openroad,fwu_consistency,eco/a1_trial.tcl,$(ECO_DIR)/logs/a1_trial.log,\
	  ECO_DB=$(abspath $<) FLOW_BUILD=$(abspath $(ECO_DIR)))
	@grep '^a1_trial' $(ECO_DIR)/logs/a1_trial.log | tail -12

# Compare-result slack at SS and the spare OR beside that register, on COMPARE_DB and its SPEF
check-compare: $(COMPARE_DB)
	$(call eco_openroad,fwu_consistency,scripts/compare_slack.tcl,$(COMPARE_DIR)/compare_slack.log,\
	  CHECK_DB=$(abspath $<) FLOW_BUILD=$(abspath $(COMPARE_DIR)) FLOW_CORNERS=ss)
	@grep -E '^(PASS|FAIL|compare_slack)' $(COMPARE_DIR)/compare_slack.log
