# =============================================================================
# config.mk : ORFS settings for rovuma_rast
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES    ?= 8

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = rovuma_rast
export DESIGN_NICKNAME = rovuma_rast

DESIGN_JSON  = $(wildcard $(PROJECT_ROOT)/design.json)
DESIGN_FILES = $(if $(DESIGN_JSON),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))

# The post-CTS hook sources the SDC again, and ORFS has cleared SDC_FILE by
# then, so the path is also passed under a name of its own.
export SDC_FILE   = $(PROJECT_ROOT)/constraints/rovuma_rast_func.sdc
export RAST_SDC   = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 938

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeregfile_32x46 fakeregfile_64x64
SRAM_LEFS    = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS    = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

export SENSOR_VIEWS ?= $(PROJECT_ROOT)/views

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SENSOR_VIEWS)/droop_sensor.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SENSOR_VIEWS)/droop_sensor_ss.lib

# The kit SRAMs and the sensor have no layout, so the merge leaves them empty.
export GDS_ALLOW_EMPTY = (fake.*|droop_sensor)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Synthesis maps at the slow corner. Every later stage times slow and fast,
# and the SRAMs have their typical view in both.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_VIEWS)/droop_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SENSOR_VIEWS)/droop_sensor_ff.lib

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# LVT first gives LVT flops and clock buffers, SLVT last keeps its share low.
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export ADDER_MAP_FILE     =

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Every layout has release 1.0's outline. flow/core_size.tcl checks the
# starting utilization that the netlist gives in it.
include $(FLOW_DIR)/outline.mk

# The platform sets MAKE_TRACKS with '=', which the override outlasts.
override MAKE_TRACKS      = $(FLOW_DIR)/make_tracks.tcl
export MAKE_TRACKS
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/vdda.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.58
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_spares.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# -----------------------------------------------------------------------------
# Clock tree and timing repair
# -----------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# -----------------------------------------------------------------------------
# Timing ECO on the routed database
# -----------------------------------------------------------------------------

# The fill stage (the kit has no metal fill rules) copies the routed
# database, and its hook repairs what misses these margins (ps) with the
# routed wires extracted. ECO_REPAIR = 0 only reports what misses.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/post_route_eco.tcl
export ECO_REPAIR            = 1
export ECO_ROUTE_ROUNDS      = 3
# In run 10 the ECO's route of a single hold buffer reported 711,531
# markers 30% into its first pass and was stopped, so the margins are the
# smallest that keep a guard over sign-off's zero; the flow's extraction
# and sign-off's agreed within 0.1 ps on hold in run 09.
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 5
export ECO_PORT_BUFFER       = BUFx2_ASAP7_75t_R
export ECO_CLOCK_BUFFER      = BUFx8_ASAP7_75t_L
export ECO_CLOCK_SLEW        = 70
export ECO_SLEW_MARGIN       = 20
# The functional ECO's own repair of its new cells, on global-route
# estimates, with margins for the difference to extracted wires
export ECO_NEW_SETUP_MARGIN  = 30
export ECO_NEW_HOLD_MARGIN   = 5
# The fill stage erases the route stage's variables, so the hook has its own.
export ECO_FILL_CELLS        = $(FILL_CELLS)
export ECO_ANTENNA_ROUNDS    = 5

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Clusters that the spare ECO may add where legalization spread a cluster
# beyond the reach of some point
export SPARE_ROUNDS = 10

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Stage inputs that ORFS does not track by date
# -----------------------------------------------------------------------------

STAGE_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

$(STAGE_DIR)/2_1_floorplan.odb:       $(FLOW_DIR)/outline.mk $(MAKE_TRACKS) $(POST_FLOORPLAN_TCL) $(LAYER_PARASITICS_FILE)
$(STAGE_DIR)/2_2_floorplan_macro.odb: $(FLOW_DIR)/bump_map.tcl
$(STAGE_DIR)/2_4_floorplan_pdn.odb:   $(FLOW_DIR)/bump_map.tcl $(POST_PDN_TCL)
$(STAGE_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(STAGE_DIR)/3_2_place_iop.odb:       $(PRE_IO_PLACEMENT_TCL)
$(STAGE_DIR)/3_3_place_gp.odb:        $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/spares.tcl
$(STAGE_DIR)/4_1_cts.odb:             $(PRE_CTS_TCL) $(POST_CTS_TCL) $(RAST_SDC)
$(STAGE_DIR)/5_1_grt.odb:             $(PRE_GLOBAL_ROUTE_TCL)
$(STAGE_DIR)/6_1_fill.odb:            $(POST_DENSITY_FILL_TCL) $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_extract.tcl
