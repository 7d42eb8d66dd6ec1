# Floorplan and placement, included by the top Makefile

FLOW_THREADS ?= $(THREADS)
# Placement and detailed routing repeat exactly only at a fixed thread count, so each level's sessions run at
# the count that built the recorded databases (runs/runs.rst): the slice at 4 with its detailed routing at 8,
# the unit at 4, the top at 8. FLOW_THREADS serves only a level without a pinned count.
STAGE_THREADS_fwu_warp_slice := 4
STAGE_THREADS_fwu_warp_slice_5_route := 8
STAGE_THREADS_fwu_consistency := 4
STAGE_THREADS_fwu_top := 8
stage_threads = $(or $(STAGE_THREADS_$(1)_$(2)),$(STAGE_THREADS_$(1)),$(FLOW_THREADS))
FLOORPLAN_LIB := flow/lib/setup.tcl
PLACE_LIB := flow/lib/setup.tcl flow/lib/place.tcl flow/lib/spares.tcl flow/lib/scan.tcl
PARTITION_VIEWS := $(foreach partition,$(PARTITIONS),$(foreach view,.lef _ss.lib _tt.lib _ff.lib,\
	build/$(partition)/6_abstract/$(partition)$(view)))

# A stage reruns only when the content of one of its inputs changed. Its input list holds their checksums
# and is rewritten only when they differ, so its time stamp moves only then.
define input_list
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD session: level, script, log
define openroad
	@mkdir -p build/$(1)/logs
	LEVEL=$(1) FLOW_SDC=$(abspath constraints/$(1)_func.sdc) FLOW_THREADS=$(call stage_threads,$(1),$(3)) $(4) \
	openroad -no_init -exit $(2) > build/$(1)/logs/$(3).log 2>&1 || (tail -20 build/$(1)/logs/$(3).log; false)
endef

.PHONY: floorplan place check-floorplan place-record FORCE
.PRECIOUS: build/%/2_floorplan.inputs build/%/3_place.inputs build/%/2_floorplan.odb build/%/3_place.odb
FORCE:

floorplan: build/$(LEVEL)/2_floorplan.odb

place: build/$(LEVEL)/3_place.odb build/$(LEVEL)/3_place.png

# Floorplan
build/%/2_floorplan.inputs: build/%/1_synth.v constraints/%_func.sdc $(FLOORPLAN_LIB) \
		flow/%/floorplan.tcl flow/%/power.tcl FORCE
	$(input_list)

build/fwu_top/2_floorplan.inputs: $(PARTITION_VIEWS)

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call openroad,$*,flow/$*/floorplan.tcl,2_floorplan)

# Placement
build/%/3_place.inputs: build/%/2_floorplan.odb constraints/%_func.sdc $(PLACE_LIB) flow/%/place.tcl FORCE
	$(input_list)

build/fwu_top/3_place.inputs: $(PARTITION_VIEWS)

build/%/3_place.odb: build/%/3_place.inputs
	$(call openroad,$*,flow/$*/place.tcl,3_place)

# Layout picture
build/%/3_place.png: build/%/3_place.odb flow/lib/layout_image.py
	$(call openroad,$*,flow/lib/write_def.tcl,3_place_def,FLOW_STAGE=3_place)
	klayout -zz -rd def_file=build/$*/3_place.def -rd png_file=$@ -r flow/lib/layout_image.py

place-record: build/$(LEVEL)/3_place.png
	cp $< runs/$(LEVEL)_place.png

# Floorplan and scan targets on the placed design, or on the database named by CHECK_DB
check-floorplan: build/$(LEVEL)/3_place.odb
	@mkdir -p build/$(LEVEL)/logs
	LEVEL=$(LEVEL) FLOW_SDC=$(abspath constraints/$(LEVEL)_func.sdc) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee build/$(LEVEL)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|check_floorplan)'
