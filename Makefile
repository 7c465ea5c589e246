# =============================================================================
# Makefile : rovuma_rast build targets
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= spare
OPENROAD     ?= openroad

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/rovuma_rast/$(FLOW_VARIANT)
LOGS      := $(WORK_HOME)/logs/asap7/rovuma_rast/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS with '=', so only the command line can
# add DFFHQx4, which has no scan twin. ORFS runs one stage at a time, since
# some of its stages write a second file that a parallel make looks for too
# early; each stage takes NUM_CORES threads.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place route final ci-flow signoff core-size
.PHONY: ci ci-model ci-function ci-layout

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------

synth:
	$(ORFS) synth

core-size: synth
	$(MAKE) --no-print-directory $(RESULTS)/core_size.txt

$(RESULTS)/core_size.txt: $(RESULTS)/1_synth.odb flow/core_size.tcl flow/outline.mk
	RESULTS_DIR=$(RESULTS) OUTLINE=flow/outline.mk TAP_CELL_NAME=TAPCELL_ASAP7_75t_L \
	  $(OPENROAD) -exit -no_init -no_splash flow/core_size.tcl

floorplan: core-size
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

route: place
	$(ORFS) route

# In the release variant the final database is the spare ECO's (below).
# FLOW_VARIANT=eco gives release 1.1, and another variant, for example
# FLOW_VARIANT=base, lays out the RTL from scratch.
ifeq ($(FLOW_VARIANT),spare)
final: spares
else ifeq ($(FLOW_VARIANT),eco)
final: eco
else
final: route
	$(ORFS) finish
endif

# -----------------------------------------------------------------------------
# Release 1.0, the base of the ECO
# -----------------------------------------------------------------------------

# Release 1.0 is rebuilt from its own commit in a work tree under build/,
# at the thread count that it was signed off with.
BASE_COMMIT  := 365282f1584f401141a619c54a08f4df1efffbc0
BASE_TREE    := $(CURDIR)/build/base-1.0
BASE_RESULTS := $(BASE_TREE)/build/flow/results/asap7/rovuma_rast/base
BASE_CORES   := 8

.PHONY: base base-signoff
$(BASE_TREE)/Makefile:
	git worktree prune
	git worktree add --detach $(BASE_TREE) $(BASE_COMMIT)

# The commit's files never change, so a finished GDS stands. ORFS itself
# would merge the GDS again on every call (its check-klayout is phony).
base: $(BASE_RESULTS)/6_final.gds

$(BASE_RESULTS)/6_final.gds: | $(BASE_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(BASE_TREE) final NUM_CORES=$(BASE_CORES)

base-signoff: $(BASE_TREE)/Makefile
	$(MAKE) --no-print-directory -C $(BASE_TREE) signoff NUM_CORES=$(BASE_CORES)

# -----------------------------------------------------------------------------
# Release 1.1: the functional ECO on release 1.0's database
# -----------------------------------------------------------------------------

# The new RTL is synthesized in FLOW_VARIANT eco, and flow/eco/patch.py
# copies the changed registers' cones into release 1.0's routed database.
# flow/eco/functional.tcl then places and routes only the patch, and ORFS
# writes the final views. The patch is redone only when the content of
# its inputs changes.
ECO_VARIANT := eco
ECO_RESULTS := $(WORK_HOME)/results/asap7/rovuma_rast/$(ECO_VARIANT)
ECO_LOGS    := $(WORK_HOME)/logs/asap7/rovuma_rast/$(ECO_VARIANT)
ECO_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ECO_SCOPE   := u_apb. u_cdc. u_regs.
ECO_INPUTS   = $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/5_route.sdc \
  $(BASE_RESULTS)/scan_chains.txt $(BASE_RESULTS)/bump_map.txt $(ECO_RESULTS)/1_2_yosys.v \
  flow/eco/netlist.py flow/eco/patch.py flow/eco/edits.tcl flow/eco/functional.tcl \
  flow/eco_common.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/config.mk

.PHONY: eco-synth eco
eco-synth:
	$(ECO_ORFS) synth

eco: base eco-synth
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	sha256sum $(ECO_INPUTS) | sed 's|$(CURDIR)/||' >$(ECO_RESULTS)/eco_inputs.sha256.new
	if cmp -s $(ECO_RESULTS)/eco_inputs.sha256.new $(ECO_RESULTS)/eco_inputs.sha256 \
	    && test -f $(ECO_RESULTS)/6_final.gds; then \
	  echo "ECO inputs unchanged, $(ECO_RESULTS)/6_final.odb stands"; \
	else \
	  rm -f $(ECO_RESULTS)/eco_inputs.sha256 $(ECO_RESULTS)/6_*; \
	  cp $(BASE_RESULTS)/5_route.sdc $(BASE_RESULTS)/bump_map.txt $(ECO_RESULTS)/ && \
	  env ECO_BASE_ODB=$(BASE_RESULTS)/6_final.odb ECO_OLD_NETLIST=$(BASE_RESULTS)/1_2_yosys.v \
	    ECO_NEW_NETLIST=$(ECO_RESULTS)/1_2_yosys.v ECO_BASE_CHAINS=$(BASE_RESULTS)/scan_chains.txt \
	    ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt ECO_TOUCHED=$(ECO_RESULTS)/6_eco_touched.txt \
	    ECO_EDITS=$(ECO_RESULTS)/6_eco_edits.tcl ECO_REPORT=$(ECO_RESULTS)/6_eco_patch.txt \
	    ECO_WORK=$(ECO_RESULTS)/eco_work ECO_SCOPE='$(ECO_SCOPE)' \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/patch.py RUN_LOG_NAME_STEM=6_eco_patch && \
	  env ECO_BASE_ODB=$(BASE_RESULTS)/6_final.odb ECO_TOUCHED=$(ECO_RESULTS)/6_eco_touched.txt \
	    ECO_EDITS=$(ECO_RESULTS)/6_eco_edits.tcl \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/functional.tcl RUN_LOG_NAME_STEM=6_eco_functional && \
	  $(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mv $(ECO_RESULTS)/eco_inputs.sha256.new $(ECO_RESULTS)/eco_inputs.sha256; \
	fi

# -----------------------------------------------------------------------------
# Release 1.2: spare clusters on release 1.1's database
# -----------------------------------------------------------------------------

# flow/eco/add_spares.tcl removes the fill, legalizes the clusters with
# every released cell locked and routes their tie nets. The netlist stays
# release 1.1's.
SPARE_RESULTS := $(WORK_HOME)/results/asap7/rovuma_rast/spare
SPARE_LOGS    := $(WORK_HOME)/logs/asap7/rovuma_rast/spare
SPARE_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=spare NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
SPARE_INPUTS   = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc \
  flow/spares.tcl flow/eco/add_spares.tcl flow/eco_common.tcl flow/eco_route.tcl \
  flow/eco_extract.tcl flow/config.mk

.PHONY: spares
spares: eco
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	sha256sum $(SPARE_INPUTS) | sed 's|$(CURDIR)/||' >$(SPARE_RESULTS)/spare_inputs.sha256.new
	if cmp -s $(SPARE_RESULTS)/spare_inputs.sha256.new $(SPARE_RESULTS)/spare_inputs.sha256 \
	    && test -f $(SPARE_RESULTS)/6_final.gds; then \
	  echo "spare ECO inputs unchanged, $(SPARE_RESULTS)/6_final.odb stands"; \
	else \
	  rm -f $(SPARE_RESULTS)/spare_inputs.sha256 $(SPARE_RESULTS)/6_*; \
	  cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_route.sdc && \
	  cp $(ECO_RESULTS)/scan_chains.txt $(ECO_RESULTS)/bump_map.txt $(SPARE_RESULTS)/ && \
	  env ECO_BASE_ODB=$(ECO_RESULTS)/6_final.odb \
	    $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/add_spares.tcl RUN_LOG_NAME_STEM=6_spares && \
	  $(SPARE_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  mv $(SPARE_RESULTS)/spare_inputs.sha256.new $(SPARE_RESULTS)/spare_inputs.sha256; \
	fi

# Slack changes of the spare ECO in each mode, traced to the paths and to
# the wires that the router moved (flow/eco/trace_slack.tcl)
TRACE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=2 DONT_USE_CELLS='$(DONT_USE)'

.PHONY: trace-spares
trace-spares:
	for mode in func shift; do \
	  env TRACE_BEFORE_ODB=$(ECO_RESULTS)/6_final.odb TRACE_BEFORE_SPEF=$(ECO_RESULTS)/6_final.spef \
	    TRACE_AFTER_ODB=$(SPARE_RESULTS)/6_final.odb TRACE_AFTER_SPEF=$(SPARE_RESULTS)/6_final.spef \
	    TRACE_SDC=$(CURDIR)/constraints/rovuma_rast_$$mode.sdc TRACE_SDC_LAST=1 \
	    TRACE_REPORT=$(SPARE_RESULTS)/trace_slack_$$mode.txt \
	    $(TRACE_ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(CURDIR)/flow/eco/trace_slack.tcl \
	    RUN_LOG_NAME_STEM=trace_slack_$$mode || exit 1; \
	done

# -----------------------------------------------------------------------------
# The fill stage's repair on release 1.0's routed database
# -----------------------------------------------------------------------------

# Design review finding C-4: with a hold margin of 10 ps the fill stage's
# hook adds one hold buffer to release 1.0's routed database, and its route
# must end with no marker. The stage runs on a copy, in FLOW_VARIANT
# eco_hold.
HOLD_DEMO_RESULTS := $(WORK_HOME)/results/asap7/rovuma_rast/eco_hold

.PHONY: eco-hold-demo trace-hold-demo
eco-hold-demo: base
	mkdir -p $(HOLD_DEMO_RESULTS)
	cp $(BASE_RESULTS)/5_route.odb $(BASE_RESULTS)/5_route.sdc $(HOLD_DEMO_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco_hold ECO_HOLD_MARGIN=10 do-6_1_fill

# The demonstration's slack changes in the flow's own session, with the
# scan budgets of the fill stage
trace-hold-demo:
	env TRACE_BEFORE_ODB=$(BASE_RESULTS)/5_route.odb TRACE_BEFORE_SPEF=$(BASE_RESULTS)/6_1_eco.spef \
	  TRACE_AFTER_ODB=$(HOLD_DEMO_RESULTS)/6_1_fill.odb TRACE_AFTER_SPEF=$(HOLD_DEMO_RESULTS)/6_1_eco.spef \
	  TRACE_SDC=$(BASE_RESULTS)/5_route.sdc TRACE_SCAN_BUDGETS=1 TRACE_REPORT=$(HOLD_DEMO_RESULTS)/trace_slack.txt \
	  $(TRACE_ORFS) FLOW_VARIANT=eco_hold run RUN_SCRIPT=$(CURDIR)/flow/eco/trace_slack.tcl RUN_LOG_NAME_STEM=trace_slack

# -----------------------------------------------------------------------------
# CI: synthesis to global placement
# -----------------------------------------------------------------------------

# CI places without the timing- and routability-driven passes, which only
# move cells, so the checks see the same netlist, constraints and floorplan
# in a third of the time.
ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# -----------------------------------------------------------------------------
# CI: model, function checks and the layout through global placement
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/rovuma_rast.toml
PLACED_GP      := $(RESULTS)/3_3_place_gp.odb

# Threads on the 15-core CI machine. Synthesis maps on one thread, so the
# function checks take most of the rest while it runs, and the early sign-off
# most of them at the end.
CI_FUNCTION_CORES ?= 12
CI_EARLY_CORES    ?= 12

# The function checks and the flow share no files, so they run side by side,
# the flow first since it takes longest. flow/config.mk reads design.json
# each time VERILOG_FILES is expanded, some thirty times in every ORFS make,
# so CI takes the list from ORFS once and passes it down.
ci:
	files=$$($(ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p'); \
	test -n "$$files" || { echo "ci: ORFS gives no VERILOG_FILES"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j3 ci-layout ci-function ci-model FLOW_VARIANT=ci VERILOG_FILES="$$files"

ci-model:
	python3 -m pytest -q tests/model

ci-function: macro-views
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# The placed database is only read from here on, so the two constraint
# checks, the early sign-off and the floorplan check run side by side. Each
# writes its own log, printed in turn as the runs end.
ci-layout: ci-flow macro-views
	mkdir -p build/ci
	status=0; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_func CHECK_MODE=func >build/ci/check_func.log 2>&1 & check_func=$$!; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_shift CHECK_MODE=shift >build/ci/check_shift.log 2>&1 & check_shift=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_CORES) --early $(PLACED_GP) --out build/signoff/ci-early >build/ci/early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory check-floorplan >build/ci/floorplan.log 2>&1 & floorplan=$$!; \
	for run in check_func check_shift floorplan early; do \
	  wait $${!run} || status=1; \
	  cat build/ci/$$run.log; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The sign-off configuration's feed points come from the flow's bump map, so
# a new floorplan needs 'make power-sources' and a commit of the result.
.PHONY: power-sources
power-sources: floorplan
	python3 flow/power_sources.py $(RESULTS)/bump_map.txt signoff/rovuma_rast.power.toml

signoff: final macro-views
	python3 flow/power_sources.py $(RESULTS)/bump_map.txt build/power_sources.toml
	cmp build/power_sources.toml signoff/rovuma_rast.power.toml
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/rovuma_rast || status=1; \
	$(MAKE) --no-print-directory -k checks-final $(RELEASE_CHECKS) || status=1; \
	exit $$status

# The ECOs keep release 1.0's floorplan, and their chains are traced on
# the final database.
RELEASE_CHECKS = $(if $(filter eco spare,$(FLOW_VARIANT)),FLOORPLANNED=$(BASE_RESULTS)/2_floorplan.odb PLACED=$(RESULTS)/6_final.odb)

# Sign-off's views of the kit SRAMs: the kit's Liberty without its
# placeholder power, so that each macro counts with the specification's
# figure (power.macro_mw) alone. Timing is unchanged.
SRAM_MASTERS := fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
MACRO_VIEWS  := $(foreach master,$(SRAM_MASTERS),build/views/$(master).lib)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_power_lib.py
	mkdir -p build/views
	python3 flow/macro_power_lib.py $< $@

include checks/checks.mk
include flow/handoff/handoff.mk

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------

.PHONY: report-place
report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=report_place \
	  STAGE_ODB=3_place.odb STAGE_REPORT=3_place_timing.rpt

# Pictures in runs/: the floorplan for the README from the final database,
# and the routed signal layers from the final GDS
PICTURE_RUN ?= run 12

.PHONY: floorplan-png layout-png
floorplan-png:
	$(OPENROAD) -python -no_splash -exit flow/floorplan_png.py $(RESULTS)/6_final.odb \
	  runs/floorplan.png "Rovuma-RAST $(PICTURE_RUN)" 900

layout-png:
	$(PYTHON_EXE) flow/gds_png.py $(RESULTS)/6_final.gds runs/layout.png \
	  "Rovuma-RAST $(PICTURE_RUN), routed signal layers M2 to M7" 900
