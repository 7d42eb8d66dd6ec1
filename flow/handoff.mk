# Hand-off views of A0 and A1 for the NPU top, included by the top Makefile

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-a0 handoff-a1

handoff: handoff-a0 handoff-a1

# Views of the top, each corner in a session of its own: revision, routed database, partition views
# views.tcl writes beside the database that it reads, so each revision's database is linked into a folder of
# its own.
define top_views
$(HANDOFF_DIR)/work/$(1)/fwu_top/6_final.odb: $(2)
	@mkdir -p $$(@D)
	ln -sfr $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/work/$(1)/fwu_top/6_abstract/fwu_top_$(corner).lib \
		$(if $(filter ss,$(corner)),$(HANDOFF_DIR)/work/$(1)/fwu_top/6_abstract/fwu_top.lef) &: \
		$(HANDOFF_DIR)/work/$(1)/fwu_top/6_final.odb $(3) constraints/fwu_top_func.sdc flow/lib/views.tcl
	$$(call eco_openroad,fwu_top,flow/lib/views.tcl,$(HANDOFF_DIR)/work/$(1)/fwu_top/logs/views_$(corner).log,\
	  FLOW_CORNERS=$(corner) FLOW_BUILD=$(abspath $(HANDOFF_DIR)/work/$(1)/fwu_top) FLOW_PARTITION_VIEWS=$(4))
)
endef
$(eval $(call top_views,a0,build/fwu_top/6_final.odb,$(PARTITION_VIEWS),6_abstract))
$(eval $(call top_views,a1,$(A1_DIR)/fwu_top/6_final.odb,$(A1_PARTITION_VIEWS),../a1/views))

# One level of a revision: revision, level, folder of its layout and netlist, folder of its views
# A view's SPEF is written in the session of its Liberty.
define handoff_level
HANDOFF_$(1) += $(foreach file,$(2).gds $(2).v $(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(2)/$(file))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(3)/6_final.v
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(4)/$(2).lef
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib: $(4)/$(2)_$(corner).lib
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef: $(4)/$(corner).spef
$(4)/$(corner).spef: $(4)/$(2)_$(corner).lib)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc: constraints/$(2)_$(mode).sdc)
endef

$(eval $(call handoff_level,a0,fwu_top,build/fwu_top,$(HANDOFF_DIR)/work/a0/fwu_top/6_abstract))
$(eval $(call handoff_level,a0,fwu_consistency,build/fwu_consistency,build/fwu_consistency/6_abstract))
$(eval $(call handoff_level,a0,fwu_warp_slice,build/fwu_warp_slice,build/fwu_warp_slice/6_abstract))
$(eval $(call handoff_level,a1,fwu_top,$(A1_DIR)/fwu_top,$(HANDOFF_DIR)/work/a1/fwu_top/6_abstract))
$(eval $(call handoff_level,a1,fwu_consistency,$(A1_DIR)/fwu_consistency,$(A1_DIR)/fwu_consistency/6_abstract))
$(eval $(call handoff_level,a1,fwu_warp_slice,build/fwu_warp_slice,build/fwu_warp_slice/6_abstract))

$(HANDOFF_a0) $(HANDOFF_a1):
	@mkdir -p $(@D)
	cp $< $@

handoff-a0: $(HANDOFF_a0)
handoff-a1: $(HANDOFF_a1)
