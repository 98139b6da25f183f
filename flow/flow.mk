# ============================================================================
# flow.mk                        physical flow targets
# ============================================================================

# Stages write into build/io_home_agent. A stage reruns when the content of
# its inputs changes: every stage has a stamp holding a hash of its inputs
# and of the stamp before it, and the stamp is rewritten only when that
# hash changes.

FLOW_HOME       ?= /opt/orfs/flow
FLOW_CORES      ?= 12
TRACKER_ENTRIES ?= 32
FLOW_RTL        ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))

FLOW_BUILD   ?= build/io_home_agent
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_OUT     := $(abspath $(FLOW_BUILD))
PLACED_ODB   := $(FLOW_BUILD)/3_3_place_gp.odb

# Flops map to DFFHQN so that every one has a scan twin. The platform sets
# this list itself, so it is passed on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_OUT) \
  RESULTS_DIR=$(FLOW_OUT) \
  LOG_DIR=$(FLOW_OUT)/logs \
  REPORTS_DIR=$(FLOW_OUT)/reports \
  OBJECTS_DIR=$(FLOW_OUT)/objects \
  NUM_CORES=$(FLOW_CORES) \
  TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
  FLOW_RTL="$(FLOW_RTL)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stages from legalization on read the back-end settings as well.
ORFS_BACKEND = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/backend.mk

OPENROAD_RUN = openroad -no_init -no_splash -exit -threads $(FLOW_CORES)

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# $(call flow_stamp,FILES,SETTINGS): hash of the files' content and of the
# settings text, written to the target only when it differs.
define flow_stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

FLOW_SETUP = flow/config.mk

YOSYS_INPUTS = $(FLOW_RTL) flow/synth.tcl flow/scan_flops.v $(FLOW_SETUP)
YOSYS_PERIOD = $(shell sed -nE 's/.*-period +([0-9.]+).*/\1/p' constraints/io_home_agent.sdc | head -1)

SYNTH_INPUTS = $(FLOW_STAMPS)/yosys.sha $(FLOW_BUILD)/1_2_yosys.v constraints/io_home_agent.sdc

FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha $(FLOW_SETUP) \
  flow/outline.tcl flow/floorplan.tcl flow/rules.tcl flow/pins.tcl \
  flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/padding_cells.py flow/setup.tcl \
  doc/interface.rst

PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha $(FLOW_SETUP) flow/place.tcl \
  flow/scan_stitch.tcl flow/report.tcl flow/layout_image.py

LEGAL_INPUTS = $(FLOW_STAMPS)/place.sha $(FLOW_SETUP) flow/backend.mk flow/place.tcl flow/report_nets.tcl

CTS_INPUTS = $(FLOW_STAMPS)/legal.sha flow/backend.mk flow/clock_tree.tcl \
  flow/clock_structure.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/cts_shift.tcl flow/port_buffers.tcl \
  constraints/io_home_agent.sdc constraints/io_home_agent_shift.sdc

ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha flow/route_layers.tcl flow/route_repair.tcl flow/route_rule.tcl \
  flow/trunk_guides.tcl flow/route_trunks.tcl flow/route_signals.tcl flow/trunk_hold.tcl

ECO_INPUTS = $(FLOW_STAMPS)/route.sha flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_check.tcl \
  flow/extract_rc.tcl \
  flow/port_buffers.tcl \
  constraints/io_home_agent.sdc constraints/io_home_agent_shift.sdc

FINAL_INPUTS = $(FLOW_STAMPS)/eco.sha flow/final_rc.tcl flow/extract_rc.tcl

.PHONY: synth floorplan place place-check cts route eco final gds FORCE

$(FLOW_STAMPS)/yosys.sha: FORCE
	$(call flow_stamp,$(YOSYS_INPUTS),$(TRACKER_ENTRIES) $(YOSYS_PERIOD) $(FLOW_DONT_USE))

$(FLOW_STAMPS)/synth.sha: FORCE $(FLOW_BUILD)/1_2_yosys.v
	$(call flow_stamp,$(SYNTH_INPUTS),)

$(FLOW_STAMPS)/floorplan.sha: FORCE $(FLOW_BUILD)/1_synth.odb
	$(call flow_stamp,$(FLOORPLAN_INPUTS),)

$(FLOW_STAMPS)/place.sha: FORCE $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_stamp,$(PLACE_INPUTS),)

$(FLOW_STAMPS)/legal.sha: FORCE $(PLACED_ODB)
	$(call flow_stamp,$(LEGAL_INPUTS),)

$(FLOW_STAMPS)/cts.sha: FORCE $(FLOW_BUILD)/3_place.odb
	$(call flow_stamp,$(CTS_INPUTS),)

$(FLOW_STAMPS)/route.sha: FORCE $(FLOW_BUILD)/4_cts.odb
	$(call flow_stamp,$(ROUTE_INPUTS),$(TRUNK_END_ITER) $(SIGNAL_END_ITER))

$(FLOW_STAMPS)/eco.sha: FORCE $(FLOW_BUILD)/5_2_route.odb
	$(call flow_stamp,$(ECO_INPUTS),)

$(FLOW_STAMPS)/final.sha: FORCE $(FLOW_BUILD)/5_route.odb
	$(call flow_stamp,$(FINAL_INPUTS),)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW_BUILD)/1_synth.odb

# The netlist depends on the constraints only through the clock period.
$(FLOW_BUILD)/1_2_yosys.v: $(FLOW_STAMPS)/yosys.sha
	rm -f $(FLOW_BUILD)/clock_period.txt
	$(ORFS) $(FLOW_OUT)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_BUILD)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-1_synth

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, rules, scan flops, macros, taps, power grid
# ----------------------------------------------------------------------------

floorplan: $(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/padding_cells.txt: $(FLOW_STAMPS)/floorplan.sha
	python3 flow/padding_cells.py $@ $$($(ORFS) print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')

$(FLOW_BUILD)/outline.env: $(FLOW_STAMPS)/floorplan.sha
	OUTLINE_FILE=$(FLOW_OUT)/outline.env $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha $(FLOW_BUILD)/outline.env $(FLOW_BUILD)/padding_cells.txt
	. $(FLOW_BUILD)/outline.env && $(ORFS) DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA" do-floorplan

# ----------------------------------------------------------------------------
# Placement through global placement and scan stitching
# ----------------------------------------------------------------------------

place: $(PLACED_ODB) $(FLOW_BUILD)/reports/place_summary.txt

$(PLACED_ODB): $(FLOW_STAMPS)/place.sha
	$(ORFS) PADDING_CELLS=$(FLOW_OUT)/padding_cells.txt \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_BUILD)/reports/place_summary.txt: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_report

place-check: $(PLACED_ODB)
	CHECK_ODB=$(abspath $(PLACED_ODB)) $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check

# $(call flow_summary,STAGE,ODB,SDC): slack, cells and skew of a database
define flow_summary
	SUMMARY_STAGE=$(1) SUMMARY_ODB=$(2) SUMMARY_SDC=$(3) $(ORFS_BACKEND) run \
	  RUN_SCRIPT=$(CURDIR)/flow/summary.tcl RUN_LOG_NAME_STEM=$(1)_summary
endef

# ----------------------------------------------------------------------------
# Legalization, clock tree and repair
# ----------------------------------------------------------------------------

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/legal.sha
	$(ORFS_BACKEND) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/report_nets.tcl RUN_LOG_NAME_STEM=3_nets

# The tree and the functional repair, then the scan port buffers and the
# shift mode's hold in a session of their own.
$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS_BACKEND) do-4_1_cts
	SHIFT_SDC=$(CURDIR)/constraints/io_home_agent_shift.sdc $(ORFS_BACKEND) run \
	  RUN_SCRIPT=$(CURDIR)/flow/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	cp $(FLOW_BUILD)/4_2_cts_shift.odb $@
	$(call flow_summary,cts,4_cts.odb,4_cts.sdc)

# ----------------------------------------------------------------------------
# Routing, fill and final views
# ----------------------------------------------------------------------------

route: $(FLOW_BUILD)/5_2_route.odb

# $(call trunk_step,STEP,INPUT,OUTPUT): the trunks' access points, then
# their route with the landings held in bands.
TRUNK_END_ITER ?= 8
define trunk_step
	TRUNK_STEP=$(1) TRUNK_INPUT=$(2) TRUNK_OUTPUT=$(3) TRUNK_END_ITER=$(TRUNK_END_ITER) $(ORFS_BACKEND) run \
	  RUN_SCRIPT=$(CURDIR)/flow/route_trunks.tcl RUN_LOG_NAME_STEM=5_1_trunks_$(1)
endef

# The signal route holds every trunk fixed with keep-outs around it,
# because routed freely it moved trunk wires near their pins again (R32:
# 565 long landings after the trunk session, 1,936 after the signal
# route). Its access points come from a session of their own with the
# keep-outs in place.
SIGNAL_END_ITER ?= 30

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_STAMPS)/route.sha
	$(ORFS_BACKEND) do-5_1_grt
	$(call flow_summary,grt,5_1_grt.odb,5_1_grt.sdc)
	cp $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/5_1_1_grt_global.odb
	$(call trunk_step,access,5_1_1_grt_global.odb,5_1_2_trunk_access.odb)
	$(call trunk_step,route,5_1_2_trunk_access.odb,5_1_3_trunk_route.odb)
	SIGNAL_STEP=access SIGNAL_INPUT=5_1_3_trunk_route.odb SIGNAL_OUTPUT=5_1_grt.odb $(ORFS_BACKEND) run \
	  RUN_SCRIPT=$(CURDIR)/flow/route_signals.tcl RUN_LOG_NAME_STEM=5_1_signal_access
	$(ORFS_BACKEND) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_signals.tcl \
	  DETAILED_ROUTE_END_ITERATION=$(SIGNAL_END_ITER) do-5_2_route

# $(call eco_step,SCRIPT,LOG,INPUT,OUTPUT,MODE,SDC[,SPEF]): one session on
# the routed database
define eco_step
	ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_MODE=$(5) ECO_SDC=$(6) ECO_SPEF=$(7) $(ORFS_BACKEND) run \
	  RUN_SCRIPT=$(CURDIR)/flow/$(1) RUN_LOG_NAME_STEM=$(2)
endef

ECO_FUNC_SDC  := $(CURDIR)/constraints/io_home_agent.sdc
ECO_SHIFT_SDC := $(CURDIR)/constraints/io_home_agent_shift.sdc

# $(call eco_round,N,INPUT,SPEF): the functional mode with scan_en free,
# then hold in the shift mode, then routing of the changed nets only and
# fill (5_3_fillcell.odb)
define eco_round
	$(call eco_step,eco_repair.tcl,5_3_eco$(1)_func,$(2),5_3_eco$(1)_func.odb,func,$(ECO_FUNC_SDC),$(3))
	$(call eco_step,eco_repair.tcl,5_3_eco$(1)_shift,5_3_eco$(1)_func.odb,5_3_eco$(1)_shift.odb,shift,$(ECO_SHIFT_SDC),$(3))
	$(call eco_step,eco_route.tcl,5_3_eco$(1)_route,5_3_eco$(1)_shift.odb,,round$(or $(1),1),)
endef

# $(call eco_checks,N): extraction of 5_3_fillcell.odb and each mode's
# misses on it, into eco_misses_N.txt (empty when there is none)
define eco_checks
	$(call eco_step,eco_extract.tcl,5_3_eco_check$(1)_extract,5_3_fillcell.odb,5_3_eco_check$(1).spef,,)
	$(call eco_step,eco_check.tcl,5_3_eco_check$(1)_func,5_3_fillcell.odb,eco_misses_$(1)_func.txt,func,$(ECO_FUNC_SDC),5_3_eco_check$(1).spef)
	$(call eco_step,eco_check.tcl,5_3_eco_check$(1)_shift,5_3_fillcell.odb,eco_misses_$(1)_shift.txt,shift,$(ECO_SHIFT_SDC),5_3_eco_check$(1).spef)
	cat $(FLOW_BUILD)/eco_misses_$(1)_func.txt $(FLOW_BUILD)/eco_misses_$(1)_shift.txt > $(FLOW_BUILD)/eco_misses_$(1).txt
endef

# Repair after detailed routing, in up to three rounds. Each further
# round runs on the last round's route where its extracted wires still
# leave a miss in either mode, because the repair times the nets it
# changes on global routes (R32: round 1 left setup at -25.0 ps, round 2
# met it and left hold at -0.3 ps). The misses after the last round are
# reported (reports/eco_check_*.txt) and left to the sign-off.
eco: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_BUILD)/eco_misses_*.txt
	$(call eco_step,eco_extract.tcl,5_3_eco_extract,5_2_route.odb,5_3_eco.spef,,)
	$(call eco_round,,5_2_route.odb,5_3_eco.spef)
	$(call eco_checks,1)
	if [ -s $(FLOW_BUILD)/eco_misses_1.txt ]; then \
	  echo "eco: second round for $$(tr '\n' ' ' < $(FLOW_BUILD)/eco_misses_1.txt)" && \
	  cp $(FLOW_BUILD)/5_3_fillcell.odb $(FLOW_BUILD)/5_3_eco1_fillcell.odb && \
	  $(MAKE) --no-print-directory eco-round2 && \
	  $(MAKE) --no-print-directory eco-checks2 && \
	  if [ -s $(FLOW_BUILD)/eco_misses_2.txt ]; then \
	    echo "eco: third round for $$(tr '\n' ' ' < $(FLOW_BUILD)/eco_misses_2.txt)" && \
	    cp $(FLOW_BUILD)/5_3_fillcell.odb $(FLOW_BUILD)/5_3_eco2_fillcell.odb && \
	    $(MAKE) --no-print-directory eco-round3 && \
	    $(MAKE) --no-print-directory eco-checks3; \
	  fi; \
	fi
	$(ORFS_BACKEND) do-5_route do-5_route.sdc
	$(call flow_summary,eco,5_route.odb,5_route.sdc)

# Parts of the eco recipe, not run on their own
.PHONY: eco-round2 eco-checks2 eco-round3 eco-checks3
eco-round2:
	$(call eco_round,2,5_3_eco1_fillcell.odb,5_3_eco_check1.spef)

eco-checks2:
	$(call eco_checks,2)

eco-round3:
	$(call eco_round,3,5_3_eco2_fillcell.odb,5_3_eco_check2.spef)

eco-checks3:
	$(call eco_checks,3)

final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/final.sha
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call flow_summary,final,6_final.odb,6_final.sdc)

gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(ORFS_BACKEND) do-gds
