# =============================================================================
# functional.tcl : functional ECO on the released database
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set here [file dirname [info script]]
source [file join $here .. eco_common.tcl]
source [file join $here edits.tcl]

set block [ord::get_db_block]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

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
# Patch, legalize the new cells
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# Every cell of the released layout is locked, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Timing of the new logic
# -----------------------------------------------------------------------------

# The new netlist comes from synthesis alone, without the flow's repair, so
# the new cells are sized and buffered here. Global-route estimates are
# not used, because the incremental router keeps partial trees on some
# untouched nets (RSZ-0074). The released cells are dont_touch during
# setup repair, so that only new cells change, and stay locked while the
# repair's cells are placed.
estimate_parasitics -placement
utl::info FLW 925 "ECO placed: [eco_figures $block]"
report_checks -path_delay max -through [get_nets eco11_*] -group_path_count 5 -format end
report_checks -path_delay min -through [get_nets eco11_*] -group_path_count 5 -format end

# Setup repair sizes and swaps new cells only.
report_check_types -max_slew -max_capacitance -violators
foreach inst $locked {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(ECO_NEW_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Slew and hold repair then buffer the new nets, and a dont_touch load would
# stop them (RSZ-3006, RSZ-3009), so the released cells are free again. A
# new flop that must go on the west chain drives its scan hop across the
# block, and gets a buffer here.
foreach inst $locked {
  $inst setDoNotTouch 0
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_NEW_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 927 "ECO repaired: [eco_figures $block]"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_nets eco11_*] -group_path_count 5 -format end
report_checks -path_delay min -through [get_nets eco11_*] -group_path_count 5 -format end

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name]
       && [dict get $cells_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    incr moved
    utl::warn FLW 921 "ECO: released cell $name moved or resized"
  }
}
utl::info FLW 922 "ECO: $moved released cells moved or resized"

# -----------------------------------------------------------------------------
# Nets whose pins changed lose their wires
# -----------------------------------------------------------------------------

# The patch's list, and every net of a cell that the repair added or
# changed or whose pins the repair changed
set touched [dict create]
set stream [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set touched $name 1
}
close $stream
foreach inst [$block getInsts] {
  if { [dict exists $cells_before [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::warn FLW 923 "ECO: touched net $name was removed by the repair"
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 924 "ECO: [dict size $touched] nets with changed pins, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb

# -----------------------------------------------------------------------------
# Detailed routing, in a run of its own
# -----------------------------------------------------------------------------

eco_detailed_route $::env(RESULTS_DIR)/6_1_eco_placed.odb
