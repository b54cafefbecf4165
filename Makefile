# Albatross-PCE implementation flow: content-stamped stages, one script each

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

.PHONY: signoff-base stage-times FORCE synth-beam place-beam pictures trial-rev-b ci-flow check-floorplan \
  check-floorplan-beam check-floorplan-top ci ci-cases ci-signoff-beam ci-signoff-top ci-signoff-top8 ci-early signoff

PYTHON ?= python3
BEAM_JSON ?= designs/pce_beam.json
TOP_JSON ?= design.json
BEAM := build/pce_beam
TOP := build/pce_top

# A stage runs when its stamp, which holds the hashes of its inputs, has changed.
STAMP := flow/stamp.sh
OPENROAD_INPUTS := flow/openroad.tcl flow/platform.tcl tool:openroad

# openroad stage: design, script, log name
define openroad
	@echo "== $(1) $(3)"
	@start=$$SECONDS; \
	DESIGN=$(1) OUT=build/$(1) $(4) openroad -no_splash -exit flow/$(2).tcl >build/$(1)/$(3).log 2>&1 \
	  || { tail -25 build/$(1)/$(3).log; exit 1; }; \
	echo "$(3) $$((SECONDS - start)) s" >build/$(1)/$(3).time
endef

# synthesis: design, description
define synth
	@echo "== $(1) synth"
	@files=$$($(PYTHON) flow/design_files.py $(2)); start=$$SECONDS; \
	defines=$$($(PYTHON) flow/design_files.py $(2) defines | sed 's/^./-D&/'); \
	DESIGN=$(1) OUT=build/$(1) FILES="$$defines $$files" yosys -q -l build/$(1)/synth.log -c flow/synth.tcl >/dev/null \
	  || { tail -25 build/$(1)/synth.log; exit 1; }; \
	echo "synth $$((SECONDS - start)) s" >build/$(1)/synth.time
	@grep -E ' cells$$|Chip area' build/$(1)/synth_stat.txt
endef

# pce_beam

synth-beam: $(BEAM)/synth.v

# Synthesis reads only the file list of the design description, whose files the stamp holds; the bench runs
# listed beside it change no netlist.
$(BEAM)/synth.stamp: FORCE
	@files=$$($(PYTHON) flow/design_files.py $(BEAM_JSON)); \
	$(STAMP) $@ flow/synth.tcl flow/abc.script flow/platform.tcl flow/pce_beam.tcl $$files tool:yosys

$(BEAM)/synth.v: $(BEAM)/synth.stamp
	$(call synth,pce_beam,$(BEAM_JSON))

$(BEAM)/floorplan.stamp: FORCE | $(BEAM)/synth.v
	@$(STAMP) $@ $(BEAM)/synth.v flow/beam_floorplan.tcl flow/pce_beam.tcl constraints/pce_beam_func.sdc $(OPENROAD_INPUTS)

$(BEAM)/floorplan.odb: $(BEAM)/floorplan.stamp
	$(call openroad,pce_beam,beam_floorplan,floorplan)

$(BEAM)/pdn.stamp: FORCE | $(BEAM)/floorplan.odb
	@$(STAMP) $@ $(BEAM)/floorplan.odb flow/beam_pdn.tcl flow/pce_beam.tcl $(OPENROAD_INPUTS)

$(BEAM)/pdn.odb: $(BEAM)/pdn.stamp
	$(call openroad,pce_beam,beam_pdn,pdn)

$(BEAM)/scan.stamp: FORCE | $(BEAM)/pdn.odb
	@$(STAMP) $@ $(BEAM)/pdn.odb flow/scan.tcl flow/pce_beam.tcl $(OPENROAD_INPUTS)

$(BEAM)/scan.odb: $(BEAM)/scan.stamp
	$(call openroad,pce_beam,scan,scan)

$(BEAM)/place.stamp: FORCE | $(BEAM)/scan.odb
	@$(STAMP) $@ $(BEAM)/scan.odb flow/place.tcl flow/pce_beam.tcl constraints/pce_beam_func.sdc $(OPENROAD_INPUTS)

$(BEAM)/place.odb: $(BEAM)/place.stamp
	$(call openroad,pce_beam,place,place)

$(BEAM)/report_%.stamp: FORCE | $(BEAM)/place.odb
	@$(STAMP) $@ $(BEAM)/place.odb flow/report.tcl flow/pce_beam.tcl constraints/pce_beam_$*.sdc $(OPENROAD_INPUTS)

$(BEAM)/timing_%.rpt: $(BEAM)/report_%.stamp
	$(call openroad,pce_beam,report,report_$*,MODE=$*)

place-beam: $(BEAM)/timing_func.rpt $(BEAM)/timing_shift.rpt
	@head -3 $(BEAM)/timing_func.rpt
	@cat $(BEAM)/utilization.rpt

# pce_beam views for the top, one corner a session

$(BEAM)/abstract_%.stamp: FORCE | $(BEAM)/place.odb
	@$(STAMP) $@ $(BEAM)/place.odb flow/abstract.tcl flow/pce_beam.tcl constraints/pce_beam_func.sdc $(OPENROAD_INPUTS)

$(BEAM)/views/pce_beam_%.lib: $(BEAM)/abstract_%.stamp
	$(call openroad,pce_beam,abstract,abstract_$*,CORNER=$*)

$(BEAM)/views/pce_beam.lef: $(BEAM)/views/pce_beam_slow.lib

BEAM_VIEWS := $(BEAM)/views/pce_beam.lef $(foreach corner,slow typical fast,$(BEAM)/views/pce_beam_$(corner).lib)

# pce_top and the eight-beam derivative pce_top8: flow/top_flow.mk

TOP_BACKEND_INPUTS := flow/top_backend.tcl flow/backend.tcl flow/pce_top.tcl $(OPENROAD_INPUTS)

# Revision B's recording exit at 0.7 W, globally routed on a copy of the placed top; not a stage of the flow

trial-rev-b: $(TOP)/place.odb
	$(call openroad,pce_top,trial_rev_b_route,trial_rev_b)
	@cat $(TOP)/trial_rev_b.rpt

# layout pictures of the placed levels

picture_lefs_pce_top := --lef $(BEAM)/views/pce_beam.lef

build/%/picture.stamp: FORCE | build/%/place.odb
	@$(STAMP) $@ build/$*/place.odb flow/write_def.tcl scripts/layout_picture.py $(OPENROAD_INPUTS)

build/%/place.png: build/%/picture.stamp
	$(call openroad,$*,write_def,def)
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/place.def $@ $(picture_lefs_$*)

# the routed levels, as the README and the run records show them
build/%/final.png: build/%/final.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/final.def $@ $(picture_lefs_$*)

pictures: $(BEAM)/place.png $(TOP)/place.png $(TOP)/final.png

# floorplan and scan targets of the placed levels

check-floorplan: check-floorplan-beam check-floorplan-top

check-floorplan-beam: $(BEAM)/place.odb
	@DESIGN=pce_beam OUT=$(BEAM) openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'

check-floorplan-top: $(TOP)/place.odb
	@DESIGN=pce_top OUT=$(TOP) openroad -no_splash -exit scripts/check_floorplan_top.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'

# CI carries the main partition through placement; the top's check runs with the top's flow.
ci-flow: place-beam
	@$(MAKE) --no-print-directory check-floorplan-beam

# Checks of every landing: the README's test command

SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

ci:
	@$(MAKE) --no-print-directory ci-cases
	@$(PYTHON) tests/signoff_step_test.py
	@$(MAKE) --no-print-directory -j3 ci-signoff-beam ci-signoff-top ci-signoff-top8 ci-early

# The committed cases must be what the model writes now.
ci-cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

ci-signoff-beam:
	signoff run signoff/pce_beam.toml --only $(SIGNOFF_CHECKS) -j 4 --out build/ci/pce_beam

ci-signoff-top:
	signoff run signoff/pce_top.toml --only $(SIGNOFF_CHECKS) -j 4 --out build/ci/pce_top

# the eight-beam derivative: its design description and bench on eight beams
ci-signoff-top8:
	signoff run signoff/pce_top8.toml --only lock,design,bench -j 4 --out build/ci/pce_top8

ci-early: ci-flow synth-top synth-top8
	@$(MAKE) --no-print-directory check-reset-x
	signoff run signoff/pce_beam.toml --early $(BEAM)/place.odb --out build/ci/pce_beam.early
	signoff run signoff/pce_top.toml --early $(TOP)/synth.v --out build/ci/pce_top.early
	signoff run signoff/pce_top8.toml --early $(TOP8)/synth.v --out build/ci/pce_top8.early

include scripts/checks.mk
include flow/top_flow.mk
include flow/backend.mk
include eco/rev_b.mk
include flow/views.mk

# Every level from a clean checkout to GDS, the sign-off command on each, then the project's own checks on the
# final databases. It carries on past a failure, so that every miss is measured, and fails at the end. The
# partition's sign-off (three jobs) runs beside the top's back end (six threads, twelve in detailed routing).
# Each stage keeps its content stamp and a sign-off run that passed on unchanged inputs is not run again
# (flow/signoff_step.py), so a make that a session's end stopped goes on from where it stood.
FINAL_CHECKS := SLVT_FILES="$(BEAM)/final.odb $(TOP)/final.odb" SCAN_BEAM_DB=$(BEAM)/final.odb SCAN_TOP_DB=$(TOP)/final.odb \
  FLAT_TOP_SPEF=build/signoff/pce_top/parasitics/KIT.spef FLAT_BEAM_SPEF=build/signoff/pce_beam/parasitics/KIT.spef

# Revision B's flat timing, flat clock, scan shift and SLVT share, on its own layout, functional SDC and the
# parasitics of its record run (sign-off's extraction of the same layout, so that they run beside its release run)
REV_B_CHECKS := CHECKS_DIR=build/checks/rev_b FLAT_TOP_DB=$(REV_B)/final.odb SCAN_TOP_DB=$(REV_B)/final.odb \
  SLVT_FILES=$(REV_B)/final.odb FLAT_TOP_SPEF=build/signoff/record/rev_b/parasitics/KIT.spef \
  FLAT_BEAM_SPEF=build/signoff/pce_beam/parasitics/KIT.spef FLAT_FUNC_SDC=eco/pce_top_rev_b_func.sdc

# a command, timed into build/times/NAME.time (a line a run, so that a make resumed in a later session keeps the
# earlier runs' times); a failure is recorded, and the recipe goes on to the next step
timed = start=$$SECONDS; code=0; $(2) || code=$$?; mkdir -p build/times; \
  echo "$(1) $$((SECONDS - start)) s" >>build/times/$(1).time; test $$code -eq 0

SIGNOFF_STEP := $(PYTHON) flow/signoff_step.py
# The checks whose figures runs/signoff.csv keeps. A release run compares its figures with that record and can't
# write it, so make signoff first records them from the layouts it built, in a run of these checks alone.
RECORD_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions
# sign-off of STEP (1) on CONFIG (2) with JOBS (3): a plain run that records its figures, or in make signoff
# (RELEASE set) the record run and then the release run
SIGNOFF_RUN = $(if $(RELEASE),$(SIGNOFF_STEP) $(1)_record $(2) -j $(3) --only $(RECORD_CHECKS) --record \
  --out build/signoff/record/$(1) && $(SIGNOFF_STEP) $(1)_signoff $(2) -j $(3) --release,$(SIGNOFF_STEP) \
  $(1)_signoff $(2) -j $(3) --record)

# both base levels to GDS, the partition's sign-off beside the top's flow
BASE_FLOW = $(call timed,pce_beam_flow,$(MAKE) --no-print-directory route-beam) || status=1; \
  { $(call SIGNOFF_RUN,pce_beam,signoff/pce_beam.toml,3) & beam=$$!; }; \
  $(call timed,pce_top_flow,$(MAKE) --no-print-directory route-top gds-top) || status=1; \
  wait $$beam || status=1

signoff-base:
	@mkdir -p build/times; status=0; \
	$(BASE_FLOW); \
	$(call SIGNOFF_RUN,pce_top,signoff/pce_top.toml,14) || status=1; \
	$(call timed,base_checks,$(MAKE) --no-print-directory -k checks $(FINAL_CHECKS)) || status=1; \
	$(call timed,base_views,$(MAKE) --no-print-directory views-beam views-top) || status=1; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

# The derivative's flat timing, flat clock, scan shift, SLVT share, floorplan and hold classes, on its own layout
# and the parasitics of its record run
TOP8_CHECKS := CHECKS_DIR=build/checks/top8 FLAT_TOP_DB=$(TOP8)/final.odb SCAN_TOP_DB=$(TOP8)/final.odb \
  SCAN_TOP_REPORT=$(TOP8)/scan.rpt SCAN_TOP_CHAINS=12 SCAN_TOP_PARTITIONS=8 HOLD_TOP=$(TOP8) \
  SLVT_FILES=$(TOP8)/final.odb FLAT_TOP_SPEF=build/signoff/record/pce_top8/parasitics/KIT.spef \
  FLAT_BEAM_SPEF=build/signoff/pce_beam/parasitics/KIT.spef

# The release: the partition, then both tops' flows side by side beside the partition's sign-off, then revision
# B's ECO beside the sign-off of both tops (six jobs each), then revision B's record run, and its release run
# beside the own checks and views of every product. Every sign-off run is a release run (the release bars,
# nothing open), each after a run that records its figures.
# The derivative's sign-off takes six jobs beside the six-beam top's; a make signoff resumed after the other
# products' runs have passed may give it more (TOP8_SIGNOFF_JOBS=10), since its DRC windows run one a job.
TOP8_SIGNOFF_JOBS ?= 6
# DERIVATIVE=0 leaves the derivative out (its flow, sign-off, checks and views): a release of the six-beam
# products alone.
DERIVATIVE ?= 1
TOP8_FLOW := $(if $(filter 1,$(DERIVATIVE)),route-top8 gds-top8)
signoff: RELEASE = 1
signoff:
	@mkdir -p build/times; status=0; \
	$(call timed,pce_beam_flow,$(MAKE) --no-print-directory route-beam) || status=1; \
	{ $(call SIGNOFF_RUN,pce_beam,signoff/pce_beam.toml,3) & beam=$$!; }; \
	$(call timed,top_flows,$(MAKE) --no-print-directory -k -j2 route-top gds-top $(TOP8_FLOW)) || status=1; \
	wait $$beam || status=1; \
	{ $(call SIGNOFF_RUN,pce_top,signoff/pce_top.toml,6) & top=$$!; }; \
	top8=""; if test -n "$(TOP8_FLOW)"; then \
	  { $(call SIGNOFF_RUN,pce_top8,signoff/pce_top8.toml,$(TOP8_SIGNOFF_JOBS)) & top8=$$!; }; fi; \
	$(call timed,rev_b_flow,$(MAKE) --no-print-directory route-rev-b gds-rev-b) || status=1; \
	wait $$top || status=1; \
	rev_b=""; \
	if $(SIGNOFF_STEP) rev_b_record signoff/pce_top_rev_b.toml -j 8 --only $(RECORD_CHECKS) --record \
	  --out build/signoff/record/rev_b; then \
	  { $(SIGNOFF_STEP) rev_b_signoff signoff/pce_top_rev_b.toml -j 8 --release & rev_b=$$!; }; \
	else status=1; fi; \
	$(call timed,base_checks,$(MAKE) --no-print-directory -k checks $(FINAL_CHECKS)) || status=1; \
	$(call timed,base_views,$(MAKE) --no-print-directory views-beam views-top) || status=1; \
	$(MAKE) --no-print-directory -k check-eco check-eco-fails || status=1; \
	$(call timed,rev_b_checks,$(MAKE) --no-print-directory -k check-flat-timing check-flat-clock check-scan-top \
	  check-slvt $(REV_B_CHECKS)) || status=1; \
	$(call timed,rev_b_views,$(MAKE) --no-print-directory views-rev-b) || status=1; \
	if test -n "$$top8"; then \
	  wait $$top8 || status=1; \
	  $(call timed,top8_checks,$(MAKE) --no-print-directory -k checks-top8 $(TOP8_CHECKS)) || status=1; \
	  $(call timed,top8_views,$(MAKE) --no-print-directory views-top8) || status=1; \
	fi; \
	if test -n "$$rev_b"; then wait $$rev_b || status=1; fi; \
	$(MAKE) --no-print-directory stage-times; \
	exit $$status

# wall time of every stage that ran, from the stages' own records
stage-times:
	@for file in $(BEAM)/*.time $(TOP)/*.time $(TOP8)/*.time build/pce_top_rev_b/*.time build/views/*/*.time build/times/*.time; do \
	  test -f $$file || continue; \
	  while read -r line; do printf '%-22s %s\n' "$$(basename $$(dirname $$file))" "$$line"; done <$$file; done; true
