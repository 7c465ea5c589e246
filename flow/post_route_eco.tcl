# =============================================================================
# post_route_eco.tcl : timing ECO on the routed database
# =============================================================================

# Sourced after the fill stage has copied 5_route.odb to 6_1_fill.odb. The
# routed wires are extracted, and if setup or hold misses its margin at
# either corner, the misses are repaired, the new and moved cells are
# legalized, only their nets are routed again, and 6_1_fill.odb is written
# anew. With nothing to repair the copy stands unchanged.

set block [ord::get_db_block]

set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)
set ::eco_hold_margin  $::env(ECO_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Parasitics from the routed wires, at both corners
# -----------------------------------------------------------------------------

proc eco_extract { } {
  set spef $::env(RESULTS_DIR)/6_1_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # The flow defines one corner for each name in CORNERS.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set_propagated_clock [all_clocks]
eco_extract

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 981 "ECO start: setup WNS [format %.2f $setup_before] ps, hold WNS [format %.2f $hold_before] ps"
report_tns

if { $setup_before >= $::eco_setup_margin && $hold_before >= $::eco_hold_margin } {
  utl::info FLW 982 "ECO: both margins met, 6_1_fill.odb is the routed database"
  return
}

# -----------------------------------------------------------------------------
# Record every instance and every net's pins before the repair
# -----------------------------------------------------------------------------

proc eco_inst_key { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_key { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [eco_inst_key $inst]
}
set net_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set net_before [$net getName] [eco_net_key $net]
  }
}

# -----------------------------------------------------------------------------
# Repair, legalize
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_timing -setup -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -verbose
repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -verbose

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Route again only the nets whose pins changed, moved or were resized
# -----------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $inst_before $name] || [dict get $inst_before $name] ne [eco_inst_key $inst] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $net_before $name] || [dict get $net_before $name] ne [eco_net_key $net] } {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 983 "ECO: [dict size $touched] nets touched, $destroyed wires destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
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

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Slack after the ECO, from wires extracted again
# -----------------------------------------------------------------------------

eco_extract
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 984 "ECO end: setup WNS [format %.2f $setup_after] ps, hold WNS [format %.2f $hold_after] ps"
report_tns

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
