# Hand-off views of A0 and A1 for the NPU top, included by the top Makefile

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-a0 handoff-a1 handoff-sdc-check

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

# One level of a revision: revision, level, folder of its layout and netlist, folder of its views, and for the
# top the partition views
# A view's SPEF is written in the session of its Liberty.
define handoff_level
HANDOFF_$(1) += $(foreach file,$(2).gds $(2).v $(2).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef),$(HANDOFF_DIR)/$(1)/$(2)/$(file))

$(HANDOFF_DIR)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
$(HANDOFF_DIR)/$(1)/$(2)/$(2).v: $(3)/6_final.v
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(4)/$(2).lef
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib: $(4)/$(2)_$(corner).lib
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef: $(4)/$(corner).spef
$(4)/$(corner).spef: $(4)/$(2)_$(corner).lib)

# Constraints, one file for each mode and corner, because each corner of sign-off picks its own reference pin
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
HANDOFF_SDC_$(1) += $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode)_$(corner).sdc
HANDOFF_CHECK_$(1)_$(2) += $(HANDOFF_DIR)/check/$(1)/$(2)_$(mode)_$(corner).log

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode)_$(corner).sdc: $(3)/6_final.odb $(4)/$(corner).spef \
		$(filter %_$(corner).lib,$(5)) constraints/$(2)_$(mode).sdc flow/lib/handoff_sdc.tcl flow/lib/handoff_liberty.tcl
	@mkdir -p $$(@D)
	$$(call eco_openroad,$(2),flow/lib/handoff_sdc.tcl,$(HANDOFF_DIR)/work/$(1)/$(2)/logs/sdc_$(mode)_$(corner).log,\
	  HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_WORK=$(HANDOFF_DIR)/work/$(1)/$(2)/sdc_$(mode)_$(corner) \
	  HANDOFF_DB=$(3)/6_final.odb HANDOFF_SPEF=$(4)/$(corner).spef HANDOFF_PARTITIONS="$(filter %_$(corner).lib,$(5))" \
	  HANDOFF_SDC=$$@)

$(HANDOFF_DIR)/check/$(1)/$(2)_$(mode)_$(corner).log: $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode)_$(corner).sdc \
		$(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef \
		$(if $(5),$(foreach partition,$(PARTITIONS),$(HANDOFF_DIR)/$(1)/$(partition)/$(partition)_$(corner).lib)) \
		flow/lib/handoff_sdc_check.tcl flow/lib/handoff_liberty.tcl
	$$(call sdc_check,$(2),$(mode),$(corner),$(HANDOFF_DIR)/$(1),$$<)
))

.PHONY: handoff-sdc-check-$(1)-$(2)
handoff-sdc-check-$(1)-$(2): $$(HANDOFF_CHECK_$(1)_$(2))
HANDOFF_CHECK_$(1) += $$(HANDOFF_CHECK_$(1)_$(2))
endef

# Check of a delivered SDC in a plain OpenSTA session: level, mode, corner, revision folder, SDC
# The log is kept only when the session ends with its PASS line.
define sdc_check
	@rm -f $@
	@mkdir -p $(dir $@)
	LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DIR=$(4) CHECK_SDC=$(5) CHECK_WORK=$(basename $@) \
	sta -no_splash -exit flow/lib/handoff_sdc_check.tcl > $@.run 2>&1 || (tail -20 $@.run; false)
	@grep -E '^(PASS|FAIL)' $@.run || echo "FAIL $(5): the session ended without a verdict"
	@grep -q '^PASS' $@.run
	@mv $@.run $@
endef

$(eval $(call handoff_level,a0,fwu_top,build/fwu_top,$(HANDOFF_DIR)/work/a0/fwu_top/6_abstract,$(PARTITION_VIEWS)))
$(eval $(call handoff_level,a0,fwu_consistency,build/fwu_consistency,build/fwu_consistency/6_abstract))
$(eval $(call handoff_level,a0,fwu_warp_slice,build/fwu_warp_slice,build/fwu_warp_slice/6_abstract))
$(eval $(call handoff_level,a1,fwu_top,$(A1_DIR)/fwu_top,$(HANDOFF_DIR)/work/a1/fwu_top/6_abstract,$(A1_PARTITION_VIEWS)))
$(eval $(call handoff_level,a1,fwu_consistency,$(A1_DIR)/fwu_consistency,$(A1_DIR)/fwu_consistency/6_abstract))
$(eval $(call handoff_level,a1,fwu_warp_slice,build/fwu_warp_slice,build/fwu_warp_slice/6_abstract))

$(HANDOFF_a0) $(HANDOFF_a1):
	@mkdir -p $(@D)
	cp $< $@

handoff-a0: $(HANDOFF_a0) $(HANDOFF_SDC_a0) $(HANDOFF_CHECK_a0)
handoff-a1: $(HANDOFF_a1) $(HANDOFF_SDC_a1) $(HANDOFF_CHECK_a1)
handoff-sdc-check: $(HANDOFF_CHECK_a0) $(HANDOFF_CHECK_a1)
