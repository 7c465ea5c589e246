# =============================================================================
# Makefile : rovuma_rast build targets
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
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

final: route
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Earlier releases, each in a work tree of its own commit
# -----------------------------------------------------------------------------

# Release 1.2's commit builds releases 1.0 to 1.2: release 1.0 from its own
# commit, release 1.1 as the functional ECO on it, and release 1.2 as the
# spare ECO on that. Release 1.3's commit builds release 1.3, the metal-only
# ECO on release 1.2 (flow/metal/ and flow/eco/patch.py run there). Each
# runs at the thread count that it was built with, and the sub-make gets
# none of this make's variables.
REL12_COMMIT := 1a0fd6c0739262d3e85fbfa7b7345c257652228c
REL13_COMMIT := 14cffdba7a7238aa480e6aa07bcfb6d56a428167
REL12_TREE   := $(CURDIR)/build/release-1.2
REL13_TREE   := $(CURDIR)/build/release-1.3
REL_CORES    := 8
SUB_MAKE      = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory

.PHONY: release-1.0 release-1.1 release-1.2 release-1.2-signoff release-1.3 release-1.3-signoff
.PHONY: trace-spares eco-hold-demo trace-hold-demo trace-metal

$(REL12_TREE)/Makefile:
	git worktree prune
	git worktree add --detach $(REL12_TREE) $(REL12_COMMIT)

$(REL13_TREE)/Makefile:
	git worktree prune
	git worktree add --detach $(REL13_TREE) $(REL13_COMMIT)

release-1.0: | $(REL12_TREE)/Makefile
	$(SUB_MAKE) -C $(REL12_TREE) base NUM_CORES=$(REL_CORES)

release-1.1: | $(REL12_TREE)/Makefile
	$(SUB_MAKE) -C $(REL12_TREE) eco NUM_CORES=$(REL_CORES)

release-1.2: | $(REL12_TREE)/Makefile
	$(SUB_MAKE) -C $(REL12_TREE) final NUM_CORES=$(REL_CORES)

release-1.2-signoff: | $(REL12_TREE)/Makefile
	$(SUB_MAKE) -C $(REL12_TREE) signoff NUM_CORES=$(REL_CORES)

# Release 1.3's tree builds release 1.2 again in its own build folder.
release-1.3: | $(REL13_TREE)/Makefile
	$(SUB_MAKE) -C $(REL13_TREE) final NUM_CORES=$(REL_CORES)

release-1.3-signoff: | $(REL13_TREE)/Makefile
	$(SUB_MAKE) -C $(REL13_TREE) signoff NUM_CORES=$(REL_CORES)

trace-spares eco-hold-demo trace-hold-demo: | $(REL12_TREE)/Makefile
	$(SUB_MAKE) -C $(REL12_TREE) $@ NUM_CORES=$(REL_CORES)

trace-metal: | $(REL13_TREE)/Makefile
	$(SUB_MAKE) -C $(REL13_TREE) $@ NUM_CORES=$(REL_CORES)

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
	$(MAKE) --no-print-directory -k -j3 ci-layout ci-function ci-model ci-four-state FLOW_VARIANT=ci VERILOG_FILES="$$files"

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
	$(MAKE) --no-print-directory -k checks-final || status=1; \
	exit $$status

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
PICTURE_RUN ?= run 14

.PHONY: floorplan-png layout-png
floorplan-png:
	$(OPENROAD) -python -no_splash -exit flow/floorplan_png.py $(RESULTS)/6_final.odb \
	  runs/floorplan.png "Rovuma-RAST $(PICTURE_RUN)" 900

layout-png:
	$(PYTHON_EXE) flow/gds_png.py $(RESULTS)/6_final.gds runs/layout.png \
	  "Rovuma-RAST $(PICTURE_RUN), routed signal layers M2 to M7" 900
