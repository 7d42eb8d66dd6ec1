# Clock tree, routing and finishing of the partitions, included by the top Makefile

LAYOUT_LIB := flow/lib/setup.tcl flow/lib/layout.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A level's own script if it has one, else the common one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/lib/$(2).tcl)

.PHONY: cts global-route route eco final views
.PRECIOUS: build/%/4_cts.inputs build/%/5_1_grt.inputs build/%/5_route.inputs build/%/5_2_eco.inputs \
	build/%/6_final.inputs build/%/4_cts.odb build/%/5_1_grt.odb build/%/5_route.odb build/%/5_2_eco.odb \
	build/%/6_final.odb build/%/6_final.def

cts: build/$(LEVEL)/4_cts.odb

global-route: build/$(LEVEL)/5_1_grt.odb

route: build/$(LEVEL)/5_route.odb

eco: build/$(LEVEL)/5_2_eco.odb

final: build/$(LEVEL)/6_final.gds

views: $(foreach corner,ss tt ff,build/$(LEVEL)/6_abstract/$(LEVEL)_$(corner).lib)

# Clock tree
build/%/4_cts.inputs: build/%/3_place.odb constraints/%_func.sdc $(LAYOUT_LIB) $$(call stage_script,$$*,cts) \
	flow/lib/clock_hang.tcl $$(wildcard flow/$$*/useful_skew.tcl) FORCE
	$(input_list)

build/%/4_cts.odb: build/%/4_cts.inputs
	$(call openroad,$*,$(call stage_script,$*,cts),4_cts)

# The top's stages read the partitions' views
build/fwu_top/4_cts.inputs build/fwu_top/5_1_grt.inputs build/fwu_top/5_route.inputs build/fwu_top/6_final.inputs: \
	$(PARTITION_VIEWS)

# Global routing, which stops the flow unless detailed routing can start
build/%/5_1_grt.inputs: build/%/4_cts.odb constraints/%_func.sdc $(LAYOUT_LIB) $$(call stage_script,$$*,global_route) \
	$$(wildcard flow/$$*/route_reserve.tcl) \
	flow/lib/global_route.tcl FORCE
	$(input_list)

build/%/5_1_grt.odb: build/%/5_1_grt.inputs
	$(call openroad,$*,$(call stage_script,$*,global_route),5_1_grt)

# The top's stage has a second session, which repairs hold once more on the saved database,
build/fwu_top/5_1_grt.inputs: flow/fwu_top/global_route_lib.tcl flow/fwu_top/global_route_hold.tcl \
	flow/fwu_top/global_route_clock.tcl flow/fwu_top/lite_clock.tcl

# and a first one, which trims the lite_clk tree's root chain on the global routes
build/fwu_top/5_1_grt.odb: build/fwu_top/5_1_grt.inputs
	$(call openroad,fwu_top,flow/fwu_top/global_route_clock.tcl,5_1_grt_clock)
	$(call openroad,fwu_top,flow/fwu_top/global_route.tcl,5_1_grt)
	$(call openroad,fwu_top,flow/fwu_top/global_route_hold.tcl,5_1_grt_hold)

# Detailed routing
build/%/5_route.inputs: build/%/5_1_grt.odb constraints/%_func.sdc $(LAYOUT_LIB) $$(call stage_script,$$*,route) \
	flow/lib/route.tcl FORCE
	$(input_list)

build/%/5_route.odb: build/%/5_route.inputs
	$(call openroad,$*,$(call stage_script,$*,route),5_route)

# Timing ECO on extracted parasitics, which come from a session of their own
build/%/5_2_eco.inputs: build/%/5_route.odb constraints/%_func.sdc $(LAYOUT_LIB) flow/lib/extract.tcl flow/lib/eco.tcl \
		$$(wildcard flow/$$*/route_reserve.tcl) \
		flow/lib/eco_swaps.tcl flow/lib/eco_timing.tcl FORCE
	$(input_list)

build/fwu_top/5_2_eco.inputs: $(PARTITION_VIEWS)

build/%/5_2_eco.odb: build/%/5_2_eco.inputs
	$(call openroad,$*,flow/lib/extract.tcl,5_2_eco_extract,FLOW_STAGE=5_route)
	$(call openroad,$*,flow/lib/eco.tcl,5_2_eco)
	$(call openroad,$*,flow/lib/eco_swaps.tcl,5_2_eco_swaps_chosen)
	$(call openroad,$*,flow/lib/eco_swaps.tcl,5_2_eco_swaps,ECO_SWAPS_APPLY=1)

# Fill, final database and DEF
build/%/6_final.inputs: build/%/5_2_eco.odb constraints/%_func.sdc $(LAYOUT_LIB) flow/lib/finish.tcl FORCE
	$(input_list)

# The DEF is written with the database. As a grouped target the pair was remade on every run that asked for
# both the GDS and the views, so the DEF has a rule of its own without a recipe.
build/%/6_final.odb: build/%/6_final.inputs
	$(call openroad,$*,flow/lib/finish.tcl,6_final)

build/%/6_final.def: build/%/6_final.odb ;

# GDS
# KLayout finds the LEFs of a .lyt relative to the DEF, so the copy made here names them from the DEF's folder.
build/%/6_final.gds: build/%/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$*/6_final.lyt --lef-files $(STREAM_LEFS) --reference-dir build/$*
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=build/$*/6_final.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > build/$*/logs/6_gds.log 2>&1 \
	  || (tail -20 build/$*/logs/6_gds.log; false)
	@if grep -qi 'warn.*via\|error' build/$*/logs/6_gds.log; then grep -i 'warn.*via\|error' build/$*/logs/6_gds.log | head; false; fi

# The top's GDS takes in the partitions' own, whose abstracts the DEF reader needs as well
TOP_STREAM_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_abstract/$(partition).lef)
TOP_STREAM_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)

build/fwu_top/6_final.gds: build/fwu_top/6_final.def $(TOP_STREAM_LEFS) $(TOP_STREAM_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/fwu_top/6_final.lyt --lef-files $(STREAM_LEFS) $(TOP_STREAM_LEFS) --reference-dir build/fwu_top
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fwu_top -rd in_def=build/fwu_top/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(TOP_STREAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=build/fwu_top/6_final.lyt \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py > build/fwu_top/logs/6_gds.log 2>&1 \
	  || (tail -20 build/fwu_top/logs/6_gds.log; false)
	@if grep -qi 'warn.*via\|error' build/fwu_top/logs/6_gds.log; then grep -i 'warn.*via\|error' build/fwu_top/logs/6_gds.log | head; false; fi

# Views of the routed partition, each corner in a session of its own
define routed_views
build/$(1)/6_abstract/$(1)_$(2).lib $(if $(filter ss,$(2)),build/$(1)/6_abstract/$(1).lef) &: build/$(1)/6_final.odb \
		constraints/$(1)_func.sdc flow/lib/views.tcl
	$$(call openroad,$(1),flow/lib/views.tcl,6_abstract_$(2),FLOW_CORNERS=$(2))
endef
$(foreach partition,$(PARTITIONS),$(foreach corner,ss tt ff,$(eval $(call routed_views,$(partition),$(corner)))))

# Layout picture of the GDS with its metals, and its copy in runs/
.PHONY: layout-record
build/%/6_final_gds.png: build/%/6_final.gds flow/lib/gds_image.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/lib/gds_image.py

layout-record: build/$(LEVEL)/6_final_gds.png
	cp $< runs/$(LEVEL)_gds.png
