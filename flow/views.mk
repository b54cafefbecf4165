# Hand-off views of each level and revision, in build/views/NAME: GDS, LEF abstract, Liberty at the slow, typical
# and fast corners (one session a corner), Verilog netlist, SPEF and the SDC of each mode. They are built, not
# committed. The kit has one set of extraction rules, so one SPEF serves every corner.

.PHONY: views views-beam views-top views-rev-b views-top8

VIEWS := build/views
VIEW_CORNERS := slow typical fast

# a mode's SDC with its budgets resolved on the routed layout: view name, design, build folder, mode, SDC
define sdc_view
$(VIEWS)/$(1)/sdc_$(4).stamp: FORCE | $(3)/final.odb
	@$$(STAMP) $$@ $(3)/final.odb $(3)/final.spef flow/sdc_view.tcl $(5) $$(OPENROAD_INPUTS)

$(VIEWS)/$(1)/$(1)_$(4).sdc: $(VIEWS)/$(1)/sdc_$(4).stamp
	@echo "== $(1) views $(4) SDC"
	@DESIGN=$(2) OUT=$(3) MODE_SDC=$(5) VIEW_SDC=$$@ openroad -no_splash -exit flow/sdc_view.tcl \
	  >$(VIEWS)/$(1)/sdc_$(4).log 2>&1 || { tail -25 $(VIEWS)/$(1)/sdc_$(4).log; exit 1; }
endef

$(eval $(call sdc_view,pce_beam,pce_beam,$(BEAM),func,constraints/pce_beam_func.sdc))
$(eval $(call sdc_view,pce_beam,pce_beam,$(BEAM),shift,constraints/pce_beam_shift.sdc))
$(eval $(call sdc_view,pce_top,pce_top,$(TOP),func,constraints/pce_top_func.sdc))
$(eval $(call sdc_view,pce_top,pce_top,$(TOP),shift,constraints/pce_top_shift.sdc))
$(eval $(call sdc_view,pce_top_rev_b,pce_top,$(REV_B),func,eco/pce_top_rev_b_func.sdc))
$(eval $(call sdc_view,pce_top_rev_b,pce_top,$(REV_B),shift,constraints/pce_top_shift.sdc))
$(eval $(call sdc_view,pce_top8,pce_top,$(TOP8),func,constraints/pce_top_func.sdc))
$(eval $(call sdc_view,pce_top8,pce_top,$(TOP8),shift,constraints/pce_top_shift.sdc))

VIEW_SDCS = $(foreach mode,func shift,$(VIEWS)/$(1)/$(1)_$(mode).sdc)

# the partition: its own views, as the top reads them, with the final layout's netlist and parasitics
$(VIEWS)/pce_beam/netlist.stamp: FORCE | $(BEAM)/final.odb
	@$(STAMP) $@ $(BEAM)/final.odb scripts/write_netlist.tcl tool:openroad

$(VIEWS)/pce_beam/pce_beam.v: $(VIEWS)/pce_beam/netlist.stamp
	@CHECK_DB=$(BEAM)/final.odb CHECK_NETLIST=$@ openroad -no_splash -exit scripts/write_netlist.tcl \
	  >$(VIEWS)/pce_beam/netlist.log 2>&1 || { tail -5 $(VIEWS)/pce_beam/netlist.log; exit 1; }

views-beam: $(BEAM)/final.gds $(BEAM_VIEWS) $(BEAM)/final.spef $(VIEWS)/pce_beam/pce_beam.v $(call VIEW_SDCS,pce_beam)
	@cp $(BEAM)/final.gds $(VIEWS)/pce_beam/pce_beam.gds
	@cp $(BEAM_VIEWS) $(VIEWS)/pce_beam/
	@cp $(BEAM)/final.spef $(VIEWS)/pce_beam/pce_beam.spef
	@ls $(VIEWS)/pce_beam | grep -v -e '\.log$$' -e '\.stamp$$' -e '\.time$$'

# a top's timing model and abstract at one corner: view name, build folder, functional SDC, corner
define top_view
	@echo "== $(1) views $(4)"
	@mkdir -p $(VIEWS)/$(1); start=$$SECONDS; \
	DESIGN=pce_top OUT=$(2) VIEW_NAME=$(1) VIEW_DIR=$(VIEWS)/$(1) FUNC_SDC=$(3) CORNER=$(4) \
	  openroad -no_splash -exit flow/top_views.tcl >$(VIEWS)/$(1)/views_$(4).log 2>&1 \
	  || { tail -25 $(VIEWS)/$(1)/views_$(4).log; exit 1; }; \
	echo "views_$(4) $$((SECONDS - start)) s" >$(VIEWS)/$(1)/views_$(4).time
endef

# view name, build folder, functional SDC
define top_views
$(VIEWS)/$(1)/views_%.stamp: FORCE | $(2)/final.odb
	@$$(STAMP) $$@ $(2)/final.odb $(2)/final.spef $(BEAM)/views/pce_beam_$$*.lib flow/top_views.tcl $(3) \
	  $$(TOP_BACKEND_INPUTS)

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/views_%.stamp
	$$(call top_view,$(1),$(2),$(3),$$*)

$(VIEWS)/$(1)/$(1).lef: $(VIEWS)/$(1)/$(1)_slow.lib
endef

$(eval $(call top_views,pce_top,$(TOP),constraints/pce_top_func.sdc))
$(eval $(call top_views,pce_top_rev_b,$(REV_B),eco/pce_top_rev_b_func.sdc))
$(eval $(call top_views,pce_top8,$(TOP8),constraints/pce_top_func.sdc))

views-top: $(TOP)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pce_top/pce_top_$(corner).lib) \
  $(call VIEW_SDCS,pce_top)
	@cp $(TOP)/final.gds $(VIEWS)/pce_top/pce_top.gds
	@cp $(TOP)/final.v $(VIEWS)/pce_top/pce_top.v
	@cp $(TOP)/final.spef $(VIEWS)/pce_top/pce_top.spef
	@ls $(VIEWS)/pce_top | grep -v -e '\.log$$' -e '\.stamp$$' -e '\.time$$'

# Revision B's shift mode is the base's: the ECO changes no scan budget.
views-rev-b: $(REV_B)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pce_top_rev_b/pce_top_rev_b_$(corner).lib) \
  $(call VIEW_SDCS,pce_top_rev_b)
	@cp $(REV_B)/final.gds $(VIEWS)/pce_top_rev_b/pce_top_rev_b.gds
	@cp $(REV_B)/final.v $(VIEWS)/pce_top_rev_b/pce_top_rev_b.v
	@cp $(REV_B)/final.spef $(VIEWS)/pce_top_rev_b/pce_top_rev_b.spef
	@ls $(VIEWS)/pce_top_rev_b | grep -v -e '\.log$$' -e '\.stamp$$' -e '\.time$$'

# The eight-beam derivative: the top RTL with BEAMS = 8, so its cell is pce_top like the six-beam top's.
views-top8: $(TOP8)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pce_top8/pce_top8_$(corner).lib) \
  $(call VIEW_SDCS,pce_top8)
	@cp $(TOP8)/final.gds $(VIEWS)/pce_top8/pce_top8.gds
	@cp $(TOP8)/final.v $(VIEWS)/pce_top8/pce_top8.v
	@cp $(TOP8)/final.spef $(VIEWS)/pce_top8/pce_top8.spef
	@ls $(VIEWS)/pce_top8 | grep -v -e '\.log$$' -e '\.stamp$$' -e '\.time$$'

views: views-beam views-top views-rev-b views-top8
