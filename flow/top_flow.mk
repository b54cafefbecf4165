# The top's flow from synthesis to GDS, one stage a script. The six-beam top and the eight-beam derivative run the
# same stages, each in its own build folder with its own settings.

.PHONY: synth-top place-top route-top gds-top synth-top8 place-top8 route-top8 gds-top8

TOP8 := build/pce_top8
TOP8_JSON ?= designs/pce_top8.json

# level, design description, settings files, further inputs of synthesis, clock tree script, post-route ECO
# script, final stage script
define top_flow
build/$(1)/synth.stamp: FORCE
	@files=$$$$($$(PYTHON) flow/design_files.py $(2)); \
	$$(STAMP) $$@ flow/synth.tcl flow/abc.script flow/platform.tcl $(3) $(4) $$$$files tool:yosys

build/$(1)/synth.v: build/$(1)/synth.stamp
	$$(call synth,$(1),$(2))

build/$(1)/floorplan.stamp: FORCE | build/$(1)/synth.v $$(BEAM_VIEWS)
	@$$(STAMP) $$@ build/$(1)/synth.v $$(BEAM_VIEWS) flow/top_floorplan.tcl flow/top_pins.tcl $(3) \
	  constraints/pce_top_func.sdc $$(OPENROAD_INPUTS)

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	$$(call openroad,$(1),top_floorplan,floorplan)

build/$(1)/pdn.stamp: FORCE | build/$(1)/floorplan.odb
	@$$(STAMP) $$@ build/$(1)/floorplan.odb $$(BEAM_VIEWS) flow/top_pdn.tcl $(3) $$(OPENROAD_INPUTS)

build/$(1)/pdn.odb: build/$(1)/pdn.stamp
	$$(call openroad,$(1),top_pdn,pdn)

build/$(1)/scan.stamp: FORCE | build/$(1)/pdn.odb
	@$$(STAMP) $$@ build/$(1)/pdn.odb $$(BEAM_VIEWS) flow/top_scan.tcl $(3) $$(OPENROAD_INPUTS)

build/$(1)/scan.odb: build/$(1)/scan.stamp
	$$(call openroad,$(1),top_scan,scan)

build/$(1)/place.stamp: FORCE | build/$(1)/scan.odb
	@$$(STAMP) $$@ build/$(1)/scan.odb $$(BEAM_VIEWS) flow/place.tcl $(3) constraints/pce_top_func.sdc \
	  $$(OPENROAD_INPUTS)

build/$(1)/place.odb: build/$(1)/place.stamp
	$$(call openroad,$(1),place,place)

build/$(1)/report_%.stamp: FORCE | build/$(1)/place.odb
	@$$(STAMP) $$@ build/$(1)/place.odb $$(BEAM_VIEWS) flow/report.tcl $(3) constraints/pce_top_$$*.sdc \
	  $$(OPENROAD_INPUTS)

build/$(1)/timing_%.rpt: build/$(1)/report_%.stamp
	$$(call openroad,$(1),report,report_$$*,MODE=$$*)

# back end: clock trees, global and detailed routing, the post-route ECO, fill and GDS
build/$(1)/cts.stamp: FORCE | build/$(1)/place.odb
	@$$(STAMP) $$@ build/$(1)/place.odb $$(BEAM_VIEWS) flow/top_cts.tcl constraints/pce_top_func.sdc \
	  flow/top_backend.tcl flow/backend.tcl $(3) $$(OPENROAD_INPUTS) $(if $(filter-out top_cts,$(5)),flow/$(5).tcl)

build/$(1)/cts.odb: build/$(1)/cts.stamp
	$$(call openroad,$(1),$(5),cts)

build/$(1)/groute.stamp: FORCE | build/$(1)/cts.odb
	@$$(STAMP) $$@ build/$(1)/cts.odb $$(BEAM_VIEWS) flow/top_groute.tcl constraints/pce_top_func.sdc \
	  flow/top_backend.tcl flow/backend.tcl $(3) $$(OPENROAD_INPUTS)

build/$(1)/groute.odb: build/$(1)/groute.stamp
	$$(call openroad,$(1),top_groute,groute)

build/$(1)/route.stamp: FORCE | build/$(1)/groute.odb
	@$$(STAMP) $$@ build/$(1)/groute.odb flow/top_route.tcl flow/top_backend.tcl flow/backend.tcl $(3) \
	  $$(OPENROAD_INPUTS)

build/$(1)/route.odb: build/$(1)/route.stamp
	$$(call openroad,$(1),top_route,route)

# Post-route ECO: flavour swaps for the hold and slew misses of the extracted routes, with no wire changed
build/$(1)/eco_find.stamp: FORCE | build/$(1)/route.odb
	@$$(STAMP) $$@ build/$(1)/route.odb $$(BEAM_VIEWS) flow/top_eco_find.tcl constraints/pce_top_func.sdc \
	  flow/top_backend.tcl flow/backend.tcl $(3) $$(OPENROAD_INPUTS)

build/$(1)/eco_edits.tcl: build/$(1)/eco_find.stamp
	$$(call openroad,$(1),top_eco_find,eco_find)

build/$(1)/eco.stamp: FORCE | build/$(1)/eco_edits.tcl
	@$$(STAMP) $$@ build/$(1)/route.odb build/$(1)/eco_edits.tcl flow/top_eco.tcl flow/top_backend.tcl \
	  flow/backend.tcl $(3) $$(OPENROAD_INPUTS) $(if $(filter-out top_eco,$(6)),build/$(1)/route.spef $$(BEAM_VIEWS) constraints/pce_top_func.sdc flow/$(6).tcl)

build/$(1)/eco.odb: build/$(1)/eco.stamp
	$$(call openroad,$(1),$(6),eco)

build/$(1)/final.stamp: FORCE | build/$(1)/eco.odb $(if $(filter-out top_final,$(7)),build/$(1)/hold_swaps.tcl)
	@$$(STAMP) $$@ build/$(1)/eco.odb $$(BEAM_VIEWS) flow/top_final.tcl constraints/pce_top_func.sdc \
	  flow/top_backend.tcl flow/backend.tcl $(3) $$(OPENROAD_INPUTS) \
	  $(if $(filter-out top_final,$(7)),build/$(1)/hold_swaps.tcl flow/$(7).tcl)

build/$(1)/final.odb: build/$(1)/final.stamp
	$$(call openroad,$(1),$(7),final)

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb

# GDS: the kit's cells and the partition's own GDS merged into the routed DEF
build/$(1)/gds.stamp: FORCE | build/$(1)/final.odb $$(BEAM)/final.gds
	@$$(STAMP) $$@ build/$(1)/final.def $$(BEAM)/final.gds $$(BEAM)/views/pce_beam.lef flow/top_gds.tcl $(3) \
	  $$(OPENROAD_INPUTS)

build/$(1)/final.gds: build/$(1)/gds.stamp
	$$(call openroad,$(1),top_gds,gds)
endef

$(eval $(call top_flow,pce_top,$(TOP_JSON),flow/pce_top.tcl,,top_cts,top_eco,top_final))
$(eval $(call top_flow,pce_top8,$(TOP8_JSON),flow/pce_top8.tcl flow/pce_top.tcl,$(TOP8_JSON),top8_cts,top8_eco,top8_final))

# The derivative's ECO routes every net again, so the hold that the new route leaves is read once more on its
# extraction, and the final stage makes the flavour swaps chosen here.
$(TOP8)/hold_find.stamp: FORCE | $(TOP8)/eco.odb
	@$(STAMP) $@ $(TOP8)/eco.odb $(BEAM_VIEWS) flow/top8_hold_find.tcl constraints/pce_top_func.sdc \
	  flow/top_backend.tcl flow/backend.tcl flow/pce_top8.tcl flow/pce_top.tcl $(OPENROAD_INPUTS)

$(TOP8)/hold_swaps.tcl: $(TOP8)/hold_find.stamp
	$(call openroad,pce_top8,top8_hold_find,hold_find)

synth-top: $(TOP)/synth.v

place-top: $(TOP)/timing_func.rpt $(TOP)/timing_shift.rpt
	@cat $(TOP)/scan.rpt
	@head -3 $(TOP)/timing_func.rpt
	@cat $(TOP)/utilization.rpt

route-top: $(TOP)/final.odb
	@head -8 $(TOP)/groute.rpt
	@cat $(TOP)/route.rpt
	@head -3 $(TOP)/post_route_eco.rpt
	@head -8 $(TOP)/final.rpt

gds-top: $(TOP)/final.gds

synth-top8: $(TOP8)/synth.v

place-top8: $(TOP8)/timing_func.rpt $(TOP8)/timing_shift.rpt
	@cat $(TOP8)/floorplan.rpt
	@cat $(TOP8)/scan.rpt
	@head -3 $(TOP8)/timing_func.rpt
	@cat $(TOP8)/utilization.rpt

route-top8: $(TOP8)/final.odb
	@head -8 $(TOP8)/groute.rpt
	@cat $(TOP8)/route.rpt
	@head -3 $(TOP8)/post_route_eco.rpt
	@head -8 $(TOP8)/final.rpt

gds-top8: $(TOP8)/final.gds
