# =============================================================================
# handoff.mk : hand-off views of the routed slice
# =============================================================================

# Included by the Makefile, which sets RESULTS, FLOW_HOME and OPENROAD. Both
# RESULTS and HANDOFF_SIGNOFF may name another run's folders, for example
#   make handoff RESULTS=/path/results HANDOFF_SIGNOFF=/path/signoff/rovuma_rast
HANDOFF          ?= $(CURDIR)/build/handoff
HANDOFF_SIGNOFF  ?= $(CURDIR)/build/signoff/rovuma_rast
HANDOFF_WORK      = $(HANDOFF)/work
HANDOFF_CORNERS   = ss tt ff
HANDOFF_MODES     = func shift
HANDOFF_TECH_LEF  = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_OPENROAD  = $(OPENROAD) -exit -no_init -no_splash -threads 2
HANDOFF_STA       = sta -exit -no_init -no_splash -threads 2

# Bound of the model check at every port, setup and hold, in ps: the
# models' slack may exceed the flat design's by HANDOFF_MODEL_ABOVE and
# fall short of it by HANDOFF_MODEL_BELOW.
HANDOFF_MODEL_ABOVE = 2
HANDOFF_MODEL_BELOW = 10

# Pessimism in ps on every check and clock-to-output delay of the models.
# The top level times its driver into the whole capacitance of a pin as
# one lumped load, and flat timing drives the routed pin net with its
# resistance. On the long clock and input nets of the release 1.0 layout
# that left the models up to 3.1 ps optimistic at the slow corner.
HANDOFF_MODEL_MARGIN = 4

FINAL_ODB = $(RESULTS)/6_final.odb

HANDOFF_VIEWS := rovuma_rast.gds rovuma_rast.lef rovuma_rast.v rovuma_rast_pg.v
HANDOFF_VIEWS += $(foreach corner,$(HANDOFF_CORNERS),rovuma_rast_$(corner)_late.lib rovuma_rast_$(corner)_early.lib)
HANDOFF_VIEWS += $(foreach corner,$(HANDOFF_CORNERS),rovuma_rast_$(corner).spef)
HANDOFF_VIEWS += $(foreach mode,$(HANDOFF_MODES),rovuma_rast_$(mode).sdc)
HANDOFF_VIEWS += sensor/droop_sensor.lef $(foreach corner,$(HANDOFF_CORNERS),sensor/droop_sensor_$(corner).lib)
HANDOFF_VIEWS += sensor/droop_sensor_model.sv sensor/rast_sensor_pkg.sv sensor/droop_sensor_blackbox.sv
HANDOFF_VIEWS += reports/m7_share_database.txt reports/m7_share_abstract.txt reports/model_vs_flat.txt
HANDOFF_VIEWS += $(foreach mode,$(HANDOFF_MODES),reports/sdc_check_$(mode).txt)
HANDOFF_VIEWS += $(foreach corner,$(HANDOFF_CORNERS),reports/clock_latency_$(corner).txt)
HANDOFF_VIEWS += reports/power_corners.txt

.PHONY: handoff handoff-views handoff-bad

# -----------------------------------------------------------------------------
# Views and manifest
# -----------------------------------------------------------------------------

# Two sessions at a time, of at most 3.5 GB each
handoff:
	$(MAKE) --no-print-directory -j2 -f $(firstword $(MAKEFILE_LIST)) handoff-views
	commit=$$(git rev-parse HEAD); \
	state=$$(test -z "$$(git status --porcelain)" && echo clean || echo "with uncommitted changes"); \
	{ \
	  printf '# rovuma_rast hand-off views, written by make handoff\n'; \
	  printf '# commit   %s (%s)\n' "$$commit" "$$state"; \
	  printf '# results  %s\n' '$(RESULTS)'; \
	  printf '# sign-off %s\n' '$(HANDOFF_SIGNOFF)'; \
	  printf '# commands run from %s\n' '$(CURDIR)'; \
	  printf '# file, sha256, command\n'; \
	  for file in $(HANDOFF_VIEWS); do \
	    record=$(HANDOFF_WORK)/commands/$$(echo $$file | tr / .); \
	    test -f $$record || { echo "no command recorded for $$file"; exit 1; }; \
	    printf '\n%s\n  %s\n  %s\n' $$file $$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1) "$$(cat $$record)"; \
	  done; \
	} >$(HANDOFF)/MANIFEST
	@echo "hand-off views and MANIFEST in $(HANDOFF)"

handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))

$(HANDOFF) $(HANDOFF)/sensor $(HANDOFF)/reports $(HANDOFF)/bad $(HANDOFF_WORK)/commands:
	mkdir -p $@

# Runs a command and keeps it under each file it writes, for the manifest
define handoff_run
$(1)
@$(foreach file,$(2),printf '%s\n' '$(1)' >$(HANDOFF_WORK)/commands/$(subst /,.,$(patsubst $(HANDOFF)/%,%,$(file)));) true
endef

HANDOFF_DIRECTORIES = | $(HANDOFF)/sensor $(HANDOFF)/reports $(HANDOFF_WORK)/commands

# -----------------------------------------------------------------------------
# Layout, netlist and parasitics as sign-off read them
# -----------------------------------------------------------------------------

$(HANDOFF)/rovuma_rast.gds: $(RESULTS)/6_final.gds $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

$(HANDOFF)/rovuma_rast.v: $(RESULTS)/6_final.v $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

$(HANDOFF)/rovuma_rast_ss.spef: $(HANDOFF_SIGNOFF)/parasitics/SS.spef $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

$(HANDOFF)/rovuma_rast_tt.spef: $(HANDOFF_SIGNOFF)/parasitics/TT.spef $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

$(HANDOFF)/rovuma_rast_ff.spef: $(HANDOFF_SIGNOFF)/parasitics/FF.spef $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

# -----------------------------------------------------------------------------
# Abstract and the netlist with supplies
# -----------------------------------------------------------------------------

$(HANDOFF)/rovuma_rast.lef $(HANDOFF)/rovuma_rast_pg.v &: $(FINAL_ODB) $(RESULTS)/bump_map.txt \
    flow/handoff/abstract.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,ODB=$(FINAL_ODB) BUMP_MAP=$(RESULTS)/bump_map.txt LEF=$(HANDOFF)/rovuma_rast.lef \
	  STOCK_LEF=$(HANDOFF_WORK)/stock.lef PG_NETLIST=$(HANDOFF)/rovuma_rast_pg.v \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl >$(HANDOFF_WORK)/abstract.log,$(HANDOFF)/rovuma_rast.lef $(HANDOFF)/rovuma_rast_pg.v)

# M7 share on the database and on the abstract
$(HANDOFF)/reports/m7_share_database.txt: $(FINAL_ODB) checks/m7_share_check.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,ODB=$(FINAL_ODB) $(HANDOFF_OPENROAD) checks/m7_share_check.tcl | tee $@.part && mv $@.part $@,$@)

$(HANDOFF)/reports/m7_share_abstract.txt: $(HANDOFF)/rovuma_rast.lef checks/m7_abstract_check.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,LEF=$< TECH_LEF=$(HANDOFF_TECH_LEF) $(HANDOFF_OPENROAD) checks/m7_abstract_check.tcl | tee $@.part && mv $@.part $@,$@)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Succeeds only when each check fails on its spoiled copy: an abstract with
# one M7 strip moved onto the reserved track beside it, a functional SDC
# whose west edge budget is 10 ps larger, and a slow late model whose first
# setup check is 100 ps shorter at every table index.
handoff-bad: $(HANDOFF)/rovuma_rast.lef $(HANDOFF)/reports/sdc_check_func.txt $(HANDOFF)/reports/model_vs_flat.txt \
    | $(HANDOFF)/bad
	awk '/^  OBS/ { obstruction = 1 } \
	  obstruction && $$1 == "LAYER" { m7 = ($$2 == "M7") } \
	  obstruction && m7 && $$1 == "RECT" && !moved { \
	    track = int(($$2 + $$4) / 2 / 0.064 - 0.25 + 0.5); \
	    shift = (track % 3 == 1) ? -0.064 : 0.064; \
	    printf "        RECT %.3f %s %.3f %s ;\n", $$2 + shift, $$3, $$4 + shift, $$5; \
	    moved = 1; next } \
	  { print }' $(HANDOFF)/rovuma_rast.lef >$(HANDOFF)/bad/rovuma_rast_m7_reserved.lef
	! LEF=$(HANDOFF)/bad/rovuma_rast_m7_reserved.lef TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(HANDOFF_OPENROAD) checks/m7_abstract_check.tcl
	sed 's/^set gs_budget  375$$/set gs_budget  385/' $(HANDOFF)/rovuma_rast_func.sdc >$(HANDOFF)/bad/rovuma_rast_func.sdc
	! MODE=func SDC=$(HANDOFF)/bad/rovuma_rast_func.sdc SLACK=$(HANDOFF_WORK)/func_slack.tsv ODB=$(FINAL_ODB) \
	  SPEF=$(HANDOFF)/rovuma_rast_ss.spef REPORT=$(HANDOFF)/bad/sdc_check_func.txt \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc_check.tcl >$(HANDOFF)/bad/sdc_check_func.log
	cat $(HANDOFF)/bad/sdc_check_func.txt
	awk 'setup && /_constraint \(constraint\)/ { \
	    line = $$0; text = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	      text = text substr(line, 1, RSTART - 1) sprintf("%.3f", substr(line, RSTART, RLENGTH) - 100); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = text line } \
	  setup && /^ *}$$/ { setup = 0; done = 1 } \
	  /timing_type : setup_rising;/ && !done { setup = 1 } \
	  { print }' $(HANDOFF)/rovuma_rast_ss_late.lib >$(HANDOFF)/bad/rovuma_rast_ss_late.lib
	! cmp -s $(HANDOFF)/rovuma_rast_ss_late.lib $(HANDOFF)/bad/rovuma_rast_ss_late.lib
	! CORNER=ss LATE_LIB=$(HANDOFF)/bad/rovuma_rast_ss_late.lib EARLY_LIB=$(HANDOFF)/rovuma_rast_ss_early.lib \
	  WORK=$(HANDOFF_WORK) TABLE=$(HANDOFF)/bad/model_vs_flat_ss.tsv \
	  ABOVE=$(HANDOFF_MODEL_ABOVE) BELOW=$(HANDOFF_MODEL_BELOW) $(HANDOFF_STA) flow/handoff/model_check.tcl \
	  >$(HANDOFF)/bad/model_check_ss.log
	cat $(HANDOFF)/bad/model_vs_flat_ss.tsv
	grep -q FAIL $(HANDOFF)/bad/model_vs_flat_ss.tsv

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_slack.tsv)

# Each mode's constraints with its sourced files and the sign-off helper's
# reference registers written out, and the worst slack they give
$(HANDOFF)/rovuma_rast_%.sdc $(HANDOFF_WORK)/%_slack.tsv: constraints/rovuma_rast_%.sdc \
    constraints/rovuma_rast_ports.sdc constraints/rovuma_rast_crossings.sdc $(FINAL_ODB) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rovuma_rast_$(corner).spef) \
    flow/handoff/write_sdc.tcl flow/handoff/load_corner.tcl flow/handoff/port_groups.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,MODE=$* SDC=$< OUTPUT=$(HANDOFF)/rovuma_rast_$*.sdc SLACK=$(HANDOFF_WORK)/$*_slack.tsv \
	  ODB=$(FINAL_ODB) SPEF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl \
	  >$(HANDOFF_WORK)/write_sdc_$*.log,$(HANDOFF)/rovuma_rast_$*.sdc)

# Each stand-alone file read alone on the design at the slow corner
$(HANDOFF)/reports/sdc_check_%.txt: $(HANDOFF)/rovuma_rast_%.sdc $(HANDOFF_WORK)/%_slack.tsv \
    $(HANDOFF)/rovuma_rast_ss.spef $(FINAL_ODB) flow/handoff/sdc_check.tcl flow/handoff/load_corner.tcl \
    flow/handoff/port_groups.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,MODE=$* SDC=$< SLACK=$(HANDOFF_WORK)/$*_slack.tsv ODB=$(FINAL_ODB) \
	  SPEF=$(HANDOFF)/rovuma_rast_ss.spef REPORT=$@.part $(HANDOFF_OPENROAD) flow/handoff/sdc_check.tcl \
	  >$(HANDOFF_WORK)/sdc_check_$*.log; status=$$?; cat $@.part; test $$status = 0 && mv $@.part $@,$@)

# -----------------------------------------------------------------------------
# Timing models, one corner a session
# -----------------------------------------------------------------------------

# The session also times the flat design, writes the model check's wrapper
# and reports the clock latency at the port registers.
$(HANDOFF)/rovuma_rast_%_late.lib $(HANDOFF)/rovuma_rast_%_early.lib $(HANDOFF)/reports/clock_latency_%.txt \
    $(HANDOFF_WORK)/flat_%.tsv: $(HANDOFF)/rovuma_rast_func.sdc $(HANDOFF)/rovuma_rast_%.spef \
    $(FINAL_ODB) flow/handoff/timing_model.tcl flow/handoff/clock_latency.tcl \
    flow/handoff/port_groups.tcl flow/handoff/load_corner.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,CORNER=$* ODB=$(FINAL_ODB) SPEF=$(HANDOFF)/rovuma_rast_$*.spef \
	  SDC=$(HANDOFF)/rovuma_rast_func.sdc LATE_LIB=$(HANDOFF)/rovuma_rast_$*_late.lib \
	  EARLY_LIB=$(HANDOFF)/rovuma_rast_$*_early.lib LATENCY_REPORT=$(HANDOFF)/reports/clock_latency_$*.txt \
	  MARGIN=$(HANDOFF_MODEL_MARGIN) WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl >$(HANDOFF_WORK)/timing_model_$*.log,$(HANDOFF)/rovuma_rast_$*_late.lib $(HANDOFF)/rovuma_rast_$*_early.lib $(HANDOFF)/reports/clock_latency_$*.txt)

# Both models in a wrapper against the flat design, port by port. The
# table is kept as a .part file when a corner fails.
HANDOFF_MODEL_CHECK = CORNER=$$corner LATE_LIB=$(HANDOFF)/rovuma_rast_$${corner}_late.lib \
  EARLY_LIB=$(HANDOFF)/rovuma_rast_$${corner}_early.lib WORK=$(HANDOFF_WORK) \
  TABLE=$(HANDOFF_WORK)/model_vs_flat_$$corner.tsv ABOVE=$(HANDOFF_MODEL_ABOVE) BELOW=$(HANDOFF_MODEL_BELOW) \
  $(HANDOFF_STA) flow/handoff/model_check.tcl

$(HANDOFF)/reports/model_vs_flat.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rovuma_rast_$(corner)_late.lib \
    $(HANDOFF)/rovuma_rast_$(corner)_early.lib $(HANDOFF_WORK)/flat_$(corner).tsv) \
    flow/handoff/model_check.tcl flow/handoff/port_groups.tcl
	$(call handoff_run,status=0; for corner in $(HANDOFF_CORNERS); do rm -f $(HANDOFF_WORK)/model_vs_flat_$$corner.tsv; \
	  $(HANDOFF_MODEL_CHECK) >$(HANDOFF_WORK)/model_check_$$corner.log || status=1; done; \
	  { printf "# Model minus flat slack in ps within +$(HANDOFF_MODEL_ABOVE) and -$(HANDOFF_MODEL_BELOW) at every port\n"; \
	  printf "group\tdirection\tports\tcorner\tcheck\tflat_ps\tmodel_ps\thighest_ps\tlowest_ps\tverdict\n"; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_vs_flat_$(corner).tsv); } >$@.part; \
	  cat $@.part; test $$status = 0 && mv $@.part $@,$@)

# -----------------------------------------------------------------------------
# Sensor views
# -----------------------------------------------------------------------------

$(HANDOFF)/sensor/droop_sensor%: views/droop_sensor% $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

$(HANDOFF)/sensor/%.sv: tb/%.sv $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

# The ports with the supply pins, as the block's netlists instantiate it
$(HANDOFF)/sensor/droop_sensor_blackbox.sv: rtl/droop_sensor.sv $(HANDOFF_DIRECTORIES)
	$(call handoff_run,cp $< $@,$@)

# -----------------------------------------------------------------------------
# Power, one corner a session
# -----------------------------------------------------------------------------

# Vectorless, from the stand-alone functional constraints and sign-off's
# parasitics, with each macro at its figure in the limits. The table is
# kept as a .part file when a corner fails.
HANDOFF_POWER = CORNER=$$corner ODB=$(FINAL_ODB) SPEF=$(HANDOFF)/rovuma_rast_$$corner.spef \
  SDC=$(HANDOFF)/rovuma_rast_func.sdc LIMITS=signoff/rovuma_rast.limits.toml ROW=$(HANDOFF_WORK)/power_$$corner.tsv \
  $(HANDOFF_OPENROAD) flow/handoff/power_corners.tcl

$(HANDOFF)/reports/power_corners.txt: $(HANDOFF)/rovuma_rast_func.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rovuma_rast_$(corner).spef) $(FINAL_ODB) \
    signoff/rovuma_rast.limits.toml flow/handoff/power_corners.tcl flow/handoff/load_corner.tcl $(HANDOFF_DIRECTORIES)
	$(call handoff_run,status=0; for corner in $(HANDOFF_CORNERS); do rm -f $(HANDOFF_WORK)/power_$$corner.tsv; \
	  $(HANDOFF_POWER) >$(HANDOFF_WORK)/power_$$corner.log || status=1; done; \
	  { printf "# Vectorless power in mW; cells from STA and each macro at its figure in the limits\n"; \
	  printf "corner\tinput_activity\tinternal_mw\tswitching_mw\tleakage_mw\tcells_mw\tsram_mw\tsensor_mw\ttotal_mw\n"; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/power_$(corner).tsv); } >$@.part; \
	  cat $@.part; test $$status = 0 && mv $@.part $@,$@)
