# =============================================================================
# add_spares.tcl : spare clusters on the released database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set here [file dirname [info script]]
source [file join $here .. eco_common.tcl]
source [file join $here .. spares.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Slack of the released layout
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
eco_extract $::env(ECO_BASE_ODB)
eco_scan_budgets
utl::info FLW 920 "ECO before: [eco_figures $block]"

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Spares, legalized with every released cell locked
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set centres [spare_plan $block]
spare_insert $block $centres

# A cluster that legalization spread too far can leave points out of
# reach. Each round adds a cluster at the first such point, legalizes it
# and measures again, with the reach less half a micron for the check's
# finer sampling.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set reach [ord::microns_to_dbu [expr { $::spare_reach - 0.5 }]]
for { set round 0 } { 1 } { incr round } {
  detailed_placement
  set left [spare_unreached $block $reach]
  if { [llength $left] == 0 } {
    break
  }
  if { $round == $::env(SPARE_ROUNDS) } {
    utl::error FLW 906 "spares: [llength $left] sample points out of reach after $round added clusters"
  }
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    }
  }
  lassign [lindex $left 0] x y
  utl::info FLW 907 "spares: [llength $left] points out of reach, cluster [llength $centres] added at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
  lappend centres [list $x $y reach]
  spare_insert $block [lrange $centres end end] [expr { [llength $centres] - 1 }]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}
spare_report_plan $centres
check_placement -verbose

set moved 0
set removed 0
dict for {name place} $cells_before {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    if { ![regexp {^(FILLER|DECAP)} [lindex $place 2]] } {
      incr removed
      utl::warn FLW 904 "ECO: released cell $name removed"
    }
  } elseif { $place ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    incr moved
    utl::warn FLW 921 "ECO: released cell $name moved or resized"
  }
}
if { $moved > 0 || $removed > 0 } {
  utl::error FLW 905 "ECO: $moved released cells moved or resized, $removed removed"
}
utl::info FLW 922 "ECO: 0 released cells moved, resized or removed"

# Only the new tie nets have no wires
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb

# -----------------------------------------------------------------------------
# Detailed routing, in a run of its own
# -----------------------------------------------------------------------------

eco_detailed_route $::env(RESULTS_DIR)/6_1_eco_placed.odb
