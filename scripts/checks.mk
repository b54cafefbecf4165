# The project's own checks beside signoff

.PHONY: checks checks-placed check-reset-x check-reset-x-beam check-reset-x-top check-slvt check-scan flat-netlists \
  check-scan-beam check-scan-top check-flat-timing check-flat-clock report-hold-classes \
  report-hold-classes-fails feed-points check-floorplan-top8 checks-top8

CHECKS_DIR := build/checks
STDCELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
VERILATOR_FLAGS := --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style

checks: checks-placed check-flat-timing check-flat-clock report-hold-classes

# The eight-beam derivative's checks, with its databases and chain counts on the command line (TOP8_CHECKS)
checks-top8: check-floorplan-top8 check-slvt check-scan-top check-flat-timing check-flat-clock report-hold-classes

checks-placed: check-reset-x check-slvt check-scan

# The kit's SRAM model ORs each write into the stored word; the copy writes it, and drops the timing
# block that Icarus can't read.
$(CHECKS_DIR)/fakeram7_256x32.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v
	@mkdir -p $(CHECKS_DIR)
	sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' $< >$@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "FAIL models: the SRAM write was not corrected in $@"; exit 1; }

# Kit cells in every flavour: the combinational models without their UDPs, and our sequential ones
$(CHECKS_DIR)/cells.v: scripts/cell_models.v
	@mkdir -p $(CHECKS_DIR)
	for flavour in R L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    $(STDCELL_MODELS)/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v $(STDCELL_MODELS)/empty.v; \
	  sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$$flavour/g" scripts/cell_models.v; \
	done >$@

# four-state reset on the RTL: level, description, define

RESET_MODELS := scripts/cell_models.v $(CHECKS_DIR)/fakeram7_256x32.v

define reset_x
	@echo "== reset_x $(1)"
	@files=$$($(PYTHON) flow/design_files.py $(2)); \
	iverilog -g2012 $(3) -o $(CHECKS_DIR)/reset_x_$(1).vvp -s reset_x_tb scripts/reset_x_tb.sv $(RESET_MODELS) $$files \
	  >$(CHECKS_DIR)/reset_x_$(1).build.log 2>&1 \
	  || { grep -E ': error|error\(s\)' $(CHECKS_DIR)/reset_x_$(1).build.log; echo "FAIL reset_x $(1): Icarus cannot build the RTL"; exit 1; }
	@vvp -n $(CHECKS_DIR)/reset_x_$(1).vvp $(RESET_X_ARGS) | tee $(CHECKS_DIR)/reset_x_$(1).log | grep -E '^(PASS|FAIL|note)'
	@grep -q '^PASS reset_x' $(CHECKS_DIR)/reset_x_$(1).log
endef

check-reset-x: check-reset-x-beam check-reset-x-top

check-reset-x-beam: $(RESET_MODELS)
	$(call reset_x,pce_beam,$(BEAM_JSON),-DPARTITION)

check-reset-x-top: $(RESET_MODELS)
	$(call reset_x,pce_top,$(TOP_JSON),)

# SLVT share of the placed levels, later of the final ones

SLVT_FILES ?= $(BEAM)/place.odb $(TOP)/place.odb

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@status=0; CHECK_FILES="$(SLVT_FILES)" openroad -no_splash -exit scripts/slvt_share.tcl >$(CHECKS_DIR)/slvt.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL|Error)' $(CHECKS_DIR)/slvt.log || status=1; exit $$status

# scan shift through the stitched netlists: level, database, stitch report, chains, chains threaded through
# partitions, extra models

SCAN_BEAM_DB ?= $(BEAM)/place.odb
SCAN_TOP_DB ?= $(TOP)/place.odb
SCAN_BEAM_REPORT ?= $(BEAM)/scan.rpt
SCAN_TOP_REPORT ?= $(TOP)/scan.rpt

define scan_shift
	@echo "== scan_shift $(1) from $(2)"
	@CHECK_DB=$(2) CHECK_NETLIST=$(CHECKS_DIR)/$(1).v openroad -no_splash -exit scripts/write_netlist.tcl \
	  >$(CHECKS_DIR)/$(1).netlist.log 2>&1 || { tail -3 $(CHECKS_DIR)/$(1).netlist.log; exit 1; }
	@$(PYTHON) scripts/scan_lengths.py $(3) $(CHECKS_DIR)/$(1).v $(4) $(5) >$(CHECKS_DIR)/$(1).lengths
	@verilator $(VERILATOR_FLAGS) $(if $(filter pce_beam,$(1)),-DPARTITION) -DSCAN_CHAINS=$(4) --top-module scan_shift_tb \
	  -Mdir $(CHECKS_DIR)/scan_$(1) -o sim scripts/scan_shift_tb.sv $(CHECKS_DIR)/cells.v \
	  $(CHECKS_DIR)/fakeram7_256x32.v $(6) $(CHECKS_DIR)/$(1).v >$(CHECKS_DIR)/scan_$(1).build.log 2>&1 \
	  || { grep -A3 '%Error' $(CHECKS_DIR)/scan_$(1).build.log | head -20; echo "FAIL scan_shift $(1): Verilator cannot build the netlist"; exit 1; }
	@$(CHECKS_DIR)/scan_$(1)/sim $$(cat $(CHECKS_DIR)/$(1).lengths) | tee $(CHECKS_DIR)/scan_$(1).log | grep -E '^(PASS|FAIL)'
	@grep -q '^PASS scan_shift $(1):' $(CHECKS_DIR)/scan_$(1).log
endef

check-scan: check-scan-beam check-scan-top

check-scan-beam: $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/fakeram7_256x32.v
	$(call scan_shift,pce_beam,$(SCAN_BEAM_DB),$(SCAN_BEAM_REPORT),4)

# At the top the partitions are black boxes: a stand-in with one flop a chain shows that data moves, and the
# trace shows that each top chain threads its partition's four chains in turn. The top has four chains more
# than partitions.
SCAN_TOP_CHAINS ?= 10
SCAN_TOP_PARTITIONS ?= 6

check-scan-top: $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/fakeram7_256x32.v
	$(call scan_shift,pce_top,$(SCAN_TOP_DB),$(SCAN_TOP_REPORT),$(SCAN_TOP_CHAINS),$(SCAN_TOP_PARTITIONS),scripts/scan_beam_stub.v)
	@status=0; CHECK_DB=$(SCAN_TOP_DB) CHECK_PARTITIONS=$(SCAN_TOP_PARTITIONS) openroad -no_splash -exit \
	  scripts/scan_trace_top.tcl >$(CHECKS_DIR)/scan_trace.log 2>&1 \
	  || status=1; grep -E '^(PASS|FAIL|Error)' $(CHECKS_DIR)/scan_trace.log || status=1; exit $$status

# flat timing and clock arrival over the hierarchy, from the routed levels

FLAT_TOP_DB ?= $(TOP)/final.odb
FLAT_BEAM_DB ?= $(BEAM)/final.odb
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_BEAM_SPEF ?= $(BEAM)/final.spef
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_FUNC_SDC ?= constraints/pce_top_func.sdc
FLAT_SHIFT_SDC ?= constraints/pce_top_shift.sdc
FLAT_DIR ?= $(CHECKS_DIR)/flat

# A SPEF path may hold KIT, which each corner replaces with its kit corner (SS, FF), as sign-off names its own.
FLAT_ENV = TOP_NETLIST=$(FLAT_DIR)/pce_top.v BEAM_NETLIST=$(FLAT_DIR)/pce_beam.v FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) \
  FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) TOP_SPEF=$(subst KIT,$$kit,$(FLAT_TOP_SPEF)) BEAM_SPEF=$(subst KIT,$$kit,$(FLAT_BEAM_SPEF))
FLAT_KIT = kit=$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac)

flat-netlists:
	@mkdir -p $(FLAT_DIR)
	@CHECK_DB=$(FLAT_TOP_DB) CHECK_NETLIST=$(FLAT_DIR)/pce_top.v openroad -no_splash -exit scripts/write_netlist.tcl \
	  >$(FLAT_DIR)/pce_top.netlist.log 2>&1 || { tail -3 $(FLAT_DIR)/pce_top.netlist.log; exit 1; }
	@CHECK_DB=$(FLAT_BEAM_DB) CHECK_NETLIST=$(FLAT_DIR)/pce_beam.v openroad -no_splash -exit scripts/write_netlist.tcl \
	  >$(FLAT_DIR)/pce_beam.netlist.log 2>&1 || { tail -3 $(FLAT_DIR)/pce_beam.netlist.log; exit 1; }

# Each corner and mode is a session of its own, so that no corner's latencies leak into another's.
check-flat-timing: flat-netlists
	@status=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do $(FLAT_KIT); \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_DIR)/timing_$${mode}_$$corner.rpt \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl >$(FLAT_DIR)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error|note)' $(FLAT_DIR)/timing_$${mode}_$$corner.log || { echo "FAIL flat_timing $$mode $$corner: no verdict"; status=1; }; \
	done; done; exit $$status

# Each partition copy's registers are clocked within 30 ps of the top's on average (plan, section Timing budgets).
FLAT_LEVEL_SKEW_LIMIT_PS ?= 30

check-flat-clock: flat-netlists
	@status=0; for corner in $(FLAT_CORNERS); do $(FLAT_KIT); \
	  $(FLAT_ENV) FLAT_CORNER=$$corner FLAT_MODE=func FLAT_LEVEL_SKEW_LIMIT_PS=$(FLAT_LEVEL_SKEW_LIMIT_PS) \
	    sta -no_init -no_splash -exit scripts/flat_clock.tcl >$(FLAT_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|Error|note|  )' $(FLAT_DIR)/clock_$$corner.log || { echo "FAIL flat_clock $$corner: no verdict"; status=1; }; \
	done; exit $$status

# Hold buffers of the top by the kind of path they delay, at each stage that repairs hold. It fails on a
# database without hold buffers (report-hold-classes-fails, on the placed top) or with one that reaches no pin.
HOLD_TOP ?= $(TOP)
HOLD_STAGES ?= cts groute final

report-hold-classes:
	@mkdir -p $(CHECKS_DIR)/hold
	@status=0; for stage in $(HOLD_STAGES); do \
	  CHECK_DB=$(HOLD_TOP)/$$stage.odb CHECK_OUT=$(CHECKS_DIR)/hold/$$stage.txt \
	    openroad -no_splash -exit scripts/hold_classes.tcl >$(CHECKS_DIR)/hold/$$stage.log 2>&1 || status=1; \
	  echo "$$stage: $$(grep -E '^(PASS|FAIL|Error)' $(CHECKS_DIR)/hold/$$stage.log || echo 'FAIL hold_classes: no verdict')"; \
	done; exit $$status

report-hold-classes-fails:
	@mkdir -p $(CHECKS_DIR)/hold_bad
	@if CHECK_DB=$(HOLD_TOP)/place.odb CHECK_OUT=$(CHECKS_DIR)/hold_bad/place.txt openroad -no_splash -exit \
	  scripts/hold_classes.tcl >$(CHECKS_DIR)/hold_bad/place.log 2>&1; then echo "FAIL hold_classes passed on the placed top"; \
	  exit 1; fi; grep -E '^FAIL' $(CHECKS_DIR)/hold_bad/place.log

# Sign-off's supply feed points for a top, from its power grid
FEED_TOP ?= $(TOP)
FEED_FILE ?= signoff/pce_top_feed.toml

feed-points: $(FEED_TOP)/pdn.odb
	FEED_DB=$(FEED_TOP)/pdn.odb FEED_OUT=$(FEED_FILE) openroad -no_splash -exit scripts/feed_points.tcl

# The eight-beam derivative's floorplan, ports and chains, against its own settings and limits
check-floorplan-top8:
	@DESIGN=pce_top8 OUT=$(TOP8) openroad -no_splash -exit scripts/check_floorplan_top.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'
