# A1 metal-only changes on the routed A0 databases, included by the top Makefile

ECO_THREADS ?= 2
# The A1 changes route at the count that built the recorded A1 databases; views and checks need no fixed count.
A1_THREADS := 8
A1_DIR := build/a1
A1_SOURCES := $(A1_DIR)/src
A1_PATCHES := eco/a1_rtl.patch eco/a1_bench.patch
COMPARE_DB ?= build/fwu_consistency/6_final.odb
COMPARE_DIR ?= build/checks/compare_slack
SPARE_LIMIT ?= 30
# Register of the cache controller that sets the sticky bit
A1_TOP_SET ?= u_tile_cache.demand_miss_waiting

# One OpenROAD session: level, script, log, further variables
define eco_openroad
	@mkdir -p $(dir $(3))
	LEVEL=$(1) FLOW_SDC=$(abspath constraints/$(1)_func.sdc) FLOW_THREADS=$(ECO_THREADS) $(4) \
	openroad -no_init -exit $(2) > $(3) 2>&1 || (tail -20 $(3); false)
endef

.PHONY: a1 a1-sources a1-synth a1-clamp-align a1-spares a1-xor check-compare
.PRECIOUS: $(A1_DIR)/%/6_final.odb $(A1_DIR)/%/6_final.def

a1: $(A1_DIR)/fwu_consistency/6_final.gds $(A1_DIR)/fwu_top/6_final.gds

# Sources
# The A1 patches are applied to a copy, so that A0 still builds from the tree as it is.
a1-sources: $(A1_SOURCES)/design.json

$(A1_SOURCES)/design.json: $(wildcard rtl/*.sv tb/*.sv designs/*.json) design.json $(A1_PATCHES) eco/a1_sources.py
	python3 eco/a1_sources.py $(A1_SOURCES) $(A1_PATCHES)

# Synthesis of the A1 sources, the reference for equivalence of the changed databases
a1_synth_rtl = $(patsubst rtl/%,$(A1_SOURCES)/rtl/%,$(call synth_rtl,$(1)))

a1-synth: $(A1_DIR)/fwu_consistency/1_synth.v $(A1_DIR)/fwu_top/1_synth.v

$(A1_DIR)/fwu_consistency/1_synth.v $(A1_DIR)/fwu_top/1_synth.v: $(A1_DIR)/%/1_synth.v: $(A1_SOURCES)/design.json \
		$(SYNTH_SCRIPTS)
	mkdir -p $(A1_DIR)/$*/synth
	SYNTH_TOP=$* SYNTH_OUT=$(A1_DIR)/$* SYNTH_FILES="$(call a1_synth_rtl,$*)" \
	SYNTH_BLACKBOXES="$(if $(filter fwu_top,$*),$(PARTITIONS))" \
	SYNTH_SCAN_SCRIPT=flow/scan/scan_swap.tcl \
	yosys -q -l $(A1_DIR)/$*/synth/yosys.log -c flow/synth/synth.tcl
	SYNTH_TOP=$* SYNTH_OUT=$(A1_DIR)/$* SYNTH_SDC=constraints/$*_func.sdc SYNTH_VIEWS="" \
	sta -no_splash -exit flow/synth/flavours.tcl > $(A1_DIR)/$*/synth/flavours.log

# Alignment of the out-of-frame flag, in Icarus on the A1 sources
CONSISTENCY_RTL := $(filter-out flow/synth/%,$(call a1_synth_rtl,fwu_consistency)) $(A1_SOURCES)/rtl/fwu_clock_gate.sv

a1-clamp-align: $(A1_SOURCES)/design.json
	@mkdir -p $(A1_DIR)/checks
	iverilog -g2012 -s a1_clamp_align_tb -o $(A1_DIR)/checks/clamp_align.vvp $(CONSISTENCY_RTL) \
	  models/fakeram7_256x32.sv eco/a1_clamp_align_tb.sv
	timeout 600 vvp -n $(A1_DIR)/checks/clamp_align.vvp | tee $(A1_DIR)/checks/clamp_align.log
	@grep -q '^PASS' $(A1_DIR)/checks/clamp_align.log

# The warp slice has no A1 change, so its A1 views and layout are the A0 ones.
$(A1_DIR)/fwu_warp_slice/%: build/fwu_warp_slice/%
	@mkdir -p $(@D)
	ln -sfr $< $@

# Consistency unit: the clamp flag into the occlusion bit
$(A1_DIR)/fwu_consistency/6_final.odb: build/fwu_consistency/6_final.odb build/fwu_consistency/6_final.spef \
		eco/a1_consistency.tcl eco/a1_lib.tcl flow/lib/setup.tcl constraints/fwu_consistency_func.sdc
	$(call eco_openroad,fwu_consistency,eco/a1_consistency.tcl,$(A1_DIR)/fwu_consistency/logs/a1.log,\
	  ECO_DB=$(abspath $<) FLOW_BUILD=$(abspath $(A1_DIR)/fwu_consistency) FLOW_THREADS=$(A1_THREADS))
	@grep '^a1' $(A1_DIR)/fwu_consistency/logs/a1.log | tail -9

# The flow reads every partition's views from one folder name under its build folder, so the A1 views of
# both partitions are gathered in one folder: the unit's own and the slice's A0 ones.
A1_PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach view,.lef _ss.lib _tt.lib _ff.lib,\
	$(A1_DIR)/views/$(partition)$(view)))

$(A1_DIR)/views/fwu_consistency%: $(A1_DIR)/fwu_consistency/6_abstract/fwu_consistency%
	@mkdir -p $(@D)
	ln -sfr $< $@

$(A1_DIR)/views/fwu_warp_slice%: build/fwu_warp_slice/6_abstract/fwu_warp_slice%
	@mkdir -p $(@D)
	ln -sfr $< $@

# Top: the sticky REFILL_QUEUE_FULL bit, on the A1 partition views
$(A1_DIR)/fwu_top/6_final.odb: build/fwu_top/6_final.odb build/fwu_top/6_final.spef $(A1_PARTITION_VIEWS) \
		eco/a1_top.tcl eco/a1_lib.tcl flow/lib/setup.tcl constraints/fwu_top_func.sdc
	$(call eco_openroad,fwu_top,eco/a1_top.tcl,$(A1_DIR)/fwu_top/logs/a1.log,\
	  ECO_DB=$(abspath $<) FLOW_BUILD=$(abspath $(A1_DIR)/fwu_top) FLOW_PARTITION_VIEWS=../a1/views \
	  ECO_SET_REGISTER=$(A1_TOP_SET) ECO_CROSSING_HOLD=$(CROSSING_HOLD_MARGIN) FLOW_THREADS=$(A1_THREADS))
	@grep '^a1' $(A1_DIR)/fwu_top/logs/a1.log | tail -9

$(A1_DIR)/%/6_final.def $(A1_DIR)/%/6_final.v $(A1_DIR)/%/6_final.spef: $(A1_DIR)/%/6_final.odb ;

# Views of the A1 unit, each corner in a session of its own
define a1_views
$(A1_DIR)/fwu_consistency/6_abstract/fwu_consistency_$(1).lib \
		$(if $(filter ss,$(1)),$(A1_DIR)/fwu_consistency/6_abstract/fwu_consistency.lef) &: \
		$(A1_DIR)/fwu_consistency/6_final.odb constraints/fwu_consistency_func.sdc flow/lib/views.tcl
	$$(call eco_openroad,fwu_consistency,flow/lib/views.tcl,$(A1_DIR)/fwu_consistency/logs/6_abstract_$(1).log,\
	  FLOW_CORNERS=$(1) FLOW_BUILD=$(abspath $(A1_DIR)/fwu_consistency))
endef
$(foreach corner,ss tt ff,$(eval $(call a1_views,$(corner))))

# GDS of an A1 level: level, extra LEFs, extra GDS
define a1_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(A1_DIR)/$(1)/6_final.lyt --lef-files $(STREAM_LEFS) $(2) --reference-dir $(A1_DIR)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(A1_DIR)/$(1)/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(3)" -rd seal_file= -rd layer_map= -rd tech_file=$(A1_DIR)/$(1)/6_final.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > $(A1_DIR)/$(1)/logs/6_gds.log 2>&1 \
	  || (tail -20 $(A1_DIR)/$(1)/logs/6_gds.log; false)
	@if grep -qi 'warn.*via\|error' $(A1_DIR)/$(1)/logs/6_gds.log; then \
	  grep -i 'warn.*via\|error' $(A1_DIR)/$(1)/logs/6_gds.log | head; false; fi
endef

A1_STREAM_LEFS := $(foreach partition,$(PARTITIONS),$(A1_DIR)/views/$(partition).lef)
A1_STREAM_GDS := $(foreach partition,$(PARTITIONS),$(A1_DIR)/$(partition)/6_final.gds)

$(A1_DIR)/fwu_consistency/6_final.gds: $(A1_DIR)/fwu_consistency/6_final.def
	$(call a1_stream,fwu_consistency)

$(A1_DIR)/fwu_top/6_final.gds: $(A1_DIR)/fwu_top/6_final.def $(A1_STREAM_LEFS) $(A1_STREAM_GDS)
	$(call a1_stream,fwu_top,$(A1_STREAM_LEFS),$(A1_STREAM_GDS))

# Spare cells that each change takes, at most SPARE_LIMIT a level
a1-spares: $(foreach level,fwu_consistency fwu_top,$(A1_DIR)/$(level)/6_final.odb)
	@mkdir -p $(A1_DIR)/checks
	@failed=0; \
	for level in fwu_consistency fwu_top; do \
	  log=$(A1_DIR)/checks/spare_count_$$level.log; \
	  SPARE_A0=build/$$level/6_final.odb SPARE_A1=$(A1_DIR)/$$level/6_final.odb SPARE_LIMIT=$(SPARE_LIMIT) \
	    openroad -no_init -exit -threads 1 scripts/spare_count.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|spare_count)' $$log || tail -5 $$log; \
	  grep -q '^PASS spare_count' $$log || failed=1; \
	  ! grep -q '^FAIL' $$log || failed=1; \
	done; \
	test $$failed -eq 0

# XOR of A0 and A1 below M1, at each level
a1-xor: $(foreach level,fwu_consistency fwu_top,build/$(level)/6_final.gds $(A1_DIR)/$(level)/6_final.gds)
	@mkdir -p $(A1_DIR)/checks
	@failed=0; \
	for level in fwu_consistency fwu_top; do \
	  $(PYTHON_EXE) scripts/gds_xor.py build/$$level/6_final.gds $(A1_DIR)/$$level/6_final.gds \
	    --top $$level --report $(A1_DIR)/checks/xor_$$level.txt || failed=1; \
	done; \
	test $$failed -eq 0

# Compare-result slack at SS and the spare OR beside that register, on COMPARE_DB and its SPEF
check-compare: $(COMPARE_DB)
	$(call eco_openroad,fwu_consistency,scripts/compare_slack.tcl,$(COMPARE_DIR)/compare_slack.log,\
	  CHECK_DB=$(abspath $<) FLOW_BUILD=$(abspath $(COMPARE_DIR)) FLOW_CORNERS=ss)
	@grep -E '^(PASS|FAIL|compare_slack)' $(COMPARE_DIR)/compare_slack.log
