# Revision B: an ECO on the routed base top, in a folder of its own

.PHONY: eco-rev-b route-rev-b gds-rev-b check-eco check-eco-fails

REV_B := build/pce_top_rev_b
REV_B_INPUTS := eco/pce_top_rev_b_func.sdc constraints/pce_top_func.sdc $(BEAM_VIEWS) $(TOP_BACKEND_INPUTS)

# ECO stage: script, log name, environment
define rev_b
	@echo "== pce_top_rev_b $(2)"
	@mkdir -p $(REV_B); start=$$SECONDS; \
	DESIGN=pce_top OUT=$(REV_B) BASE=$(TOP) $(3) openroad -no_splash -exit $(1) >$(REV_B)/$(2).log 2>&1 \
	  || { tail -25 $(REV_B)/$(2).log; exit 1; }; \
	echo "$(2) $$((SECONDS - start)) s" >$(REV_B)/$(2).time
endef

$(REV_B)/eco.stamp: FORCE | $(TOP)/final.odb
	@$(STAMP) $@ $(TOP)/final.odb eco/rev_b.tcl flow/top_pins.tcl $(REV_B_INPUTS)

$(REV_B)/groute.odb: $(REV_B)/eco.stamp
	$(call rev_b,eco/rev_b.tcl,eco)

# detailed route of the base's route script on the ECO's database, with every net routed again from its global
# route, the clock nets too (eco/rev_b_full_route.tcl gives the reason)
$(REV_B)/route.stamp: FORCE | $(REV_B)/groute.odb
	@$(STAMP) $@ $(REV_B)/groute.odb eco/rev_b_full_route.tcl flow/top_route.tcl $(TOP_BACKEND_INPUTS)

$(REV_B)/route.odb: $(REV_B)/route.stamp
	$(call rev_b,eco/rev_b_full_route.tcl,route)

# the base's post-route ECO and setup swaps, on revision B's routes and constraints, with the nets that
# share their name with an instance named apart (eco/rev_b_names.tcl)
$(REV_B)/eco_find.stamp: FORCE | $(REV_B)/route.odb
	@$(STAMP) $@ $(REV_B)/route.odb eco/rev_b_eco_find.tcl eco/rev_b_names.tcl flow/top_eco_find.tcl $(REV_B_INPUTS)

$(REV_B)/eco_edits.tcl: $(REV_B)/eco_find.stamp
	$(call rev_b,eco/rev_b_eco_find.tcl,eco_find,FUNC_SDC=eco/pce_top_rev_b_func.sdc)

$(REV_B)/post_route.stamp: FORCE | $(REV_B)/eco_edits.tcl
	@$(STAMP) $@ $(REV_B)/route.odb $(REV_B)/eco_edits.tcl flow/top_eco.tcl $(REV_B_INPUTS)

$(REV_B)/eco.odb: $(REV_B)/post_route.stamp
	$(call rev_b,flow/top_eco.tcl,post_route)

$(REV_B)/final.stamp: FORCE | $(REV_B)/eco.odb
	@$(STAMP) $@ $(REV_B)/eco.odb eco/rev_b_final.tcl eco/rev_b_names.tcl flow/top_final.tcl $(REV_B_INPUTS)

$(REV_B)/final.odb: $(REV_B)/final.stamp
	$(call rev_b,eco/rev_b_final.tcl,final)

$(REV_B)/final.def $(REV_B)/final.v $(REV_B)/final.spef: $(REV_B)/final.odb

$(REV_B)/report.stamp: FORCE | $(REV_B)/final.odb
	@$(STAMP) $@ $(REV_B)/final.odb $(REV_B)/final.spef eco/rev_b_report.tcl $(REV_B_INPUTS)

$(REV_B)/final_rev_b.rpt: $(REV_B)/report.stamp
	$(call rev_b,eco/rev_b_report.tcl,report)

$(REV_B)/gds.stamp: FORCE | $(REV_B)/final.odb $(BEAM)/final.gds
	@$(STAMP) $@ $(REV_B)/final.def $(BEAM)/final.gds $(BEAM)/views/pce_beam.lef flow/top_gds.tcl flow/pce_top.tcl \
	  $(OPENROAD_INPUTS)

$(REV_B)/final.gds: $(REV_B)/gds.stamp
	$(call rev_b,flow/top_gds.tcl,gds)

eco-rev-b: $(REV_B)/groute.odb
	@head -3 $(REV_B)/eco.rpt

route-rev-b: $(REV_B)/final_rev_b.rpt
	@cat $(REV_B)/route.rpt
	@head -8 $(REV_B)/final_rev_b.rpt

gds-rev-b: $(REV_B)/final.gds

# touched instances and clock tree against the base
check-eco: $(REV_B)/final.odb
	@openroad -python -no_splash -exit scripts/eco_check.py $(TOP)/final.odb $(REV_B)/final.odb 2>&1 | grep -E '^(PASS|FAIL|Error|Traceback)'

# The check must fail on a moved clock buffer, on a clock net routed again and on 7% of the cells moved.
check-eco-fails: $(TOP)/final.odb
	@mkdir -p $(CHECKS_DIR)/eco_bad
	@openroad -python -no_splash -exit scripts/eco_check_bad.py $(TOP)/final.odb $(CHECKS_DIR)/eco_bad 2>&1 | grep -v ORD-0039
	@for bad in clock_moved clock_rerouted over_budget; do \
	  if openroad -python -no_splash -exit scripts/eco_check.py $(TOP)/final.odb $(CHECKS_DIR)/eco_bad/$$bad.odb \
	    >$(CHECKS_DIR)/eco_bad/$$bad.log 2>&1; then echo "FAIL eco_check passed $$bad.odb"; exit 1; fi; \
	  grep '^FAIL' $(CHECKS_DIR)/eco_bad/$$bad.log; done
