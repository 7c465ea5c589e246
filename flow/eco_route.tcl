# =============================================================================
# eco_route.tcl : detailed routing of the ECO's nets
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PLACED_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Untouched nets on which an earlier round stopped
# -----------------------------------------------------------------------------

set destroyed 0
foreach name $::env(ECO_REROUTE) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 960 "ECO route: no net $name"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 961 "ECO route: [llength $::env(ECO_REROUTE)] untouched nets routed again, $destroyed wires destroyed"

# -----------------------------------------------------------------------------
# Route, antennas
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set markers [detailed_route_num_drvs]
if { $markers != 0 } {
  utl::error FLW 962 "ECO route: $markers markers left, see 6_eco_drc.rpt"
}
utl::info FLW 963 "ECO route: 0 markers after $antenna_rounds antenna rounds"

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# -----------------------------------------------------------------------------
# Slack after the ECO, from the written database extracted again
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
eco_extract $::env(RESULTS_DIR)/6_1_fill.odb
eco_scan_budgets
utl::info FLW 984 "ECO end: [eco_figures $block]"
report_tns
