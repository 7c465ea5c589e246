# =============================================================================
# post_route_eco.tcl : timing ECO on the routed database
# =============================================================================

# Sourced after the fill stage has copied 5_route.odb to 6_1_fill.odb. The
# routed wires are extracted and the database is held to what sign-off
# asks of it:
#   - every scan port has a buffer between it and the logic;
#   - scan inputs carry the shift mode's hold budget (at least 0 ps from
#     the mean clock arrival), which the flow's SDC leaves out;
#   - slew and capacitance meet Liberty's limits with the routed wires;
#   - setup and hold meet their margins at both corners.
# What misses is repaired, only new and resized cells are legalized, only
# their nets are routed again, and 6_1_fill.odb is written anew. With
# nothing to repair the copy stands unchanged.

set block [ord::get_db_block]

set ::eco_setup_margin $::env(ECO_SETUP_MARGIN)
set ::eco_hold_margin  $::env(ECO_HOLD_MARGIN)
set ::eco_port_buffer  $::env(ECO_PORT_BUFFER)

source [file join [file dirname [info script]] eco_common.tcl]

set_propagated_clock [all_clocks]
eco_extract $::env(RESULTS_DIR)/5_route.odb
eco_scan_budgets

# -----------------------------------------------------------------------------
# What misses
# -----------------------------------------------------------------------------

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]
set ports_before [llength [eco_unbuffered_scan_ports $block]]
set clocks_before [llength [eco_slow_clock_pins $::env(ECO_CLOCK_SLEW)]]
utl::info FLW 981 "ECO start: setup WNS [format %.2f $setup_before] ps, hold WNS [format %.2f $hold_before] ps, $slew_before slew and $cap_before capacitance violations, $ports_before unbuffered scan ports, $clocks_before clock pins over $::env(ECO_CLOCK_SLEW) ps"
report_tns

if { $setup_before >= $::eco_setup_margin && $hold_before >= $::eco_hold_margin
     && $slew_before == 0 && $cap_before == 0 && $ports_before == 0 && $clocks_before == 0 } {
  utl::info FLW 982 "ECO: nothing to repair, 6_1_fill.odb is the routed database"
  return
}

if { $::env(ECO_REPAIR) != 1 } {
  utl::warn FLW 989 "ECO: repair is off (ECO_REPAIR = $::env(ECO_REPAIR)), 6_1_fill.odb is the routed database with the misses above"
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

remove_fillers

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

global_route -start_incremental

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# A buffer on each unbuffered scan port, beside its pin. On an input it
# drives all the port's loads, on an output the port alone.
set buffer_master [[ord::get_db] findMaster $::eco_port_buffer]
foreach bterm [eco_unbuffered_scan_ports $block] {
  set name [regsub -all {[][]} [$bterm getName] _]
  set port_net [$bterm getNet]
  set inner_net [odb::dbNet_create $block eco_${name}net]
  set buffer [odb::dbInst_create $block $buffer_master eco_${name}buf]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  utl::info FLW 985 "ECO: [$bterm getName] buffered by [$buffer getName]"
}

# Clock slew. A macro clock pin hung on a register leaf net stretches that
# net to the macro: it gets a buffer of its own beside the pin. A leaf
# buffer whose registers are still over the limit is upsized two steps.
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx11 BUFx12 BUFx12f BUFx13 BUFx16f BUFx24}
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach pin [eco_slow_clock_pins $::env(ECO_CLOCK_SLEW)] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set box [$iterm getBBox]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets -of_objects $pin] \
    -load_pins [list $pin] -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  utl::info FLW 986 "ECO: [get_full_name $pin] on its own clock buffer eco_clkbuf_$count"
  incr count
}
set upsized [dict create]
foreach pin [eco_slow_clock_pins $::env(ECO_CLOCK_SLEW)] {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if { [dict exists $upsized $name] } {
    continue
  }
  dict set upsized $name 1
  set master [get_property $inst ref_name]
  if { ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size vt] } {
    utl::warn FLW 987 "ECO: clock driver $name ($master) is not a buffer, left as it is"
    continue
  }
  set step [lsearch $clock_sizes $size]
  if { $step >= 0 && $step < [llength $clock_sizes] - 1 } {
    set bigger [lindex $clock_sizes [expr { min($step + 2, [llength $clock_sizes] - 1) }]]$vt
    replace_cell $inst $bigger
    utl::info FLW 988 "ECO: clock driver $name from $master to $bigger"
  }
}
global_connect

# Slew and capacitance with the routed wires, then the margins. The
# repaired nets are estimated, not extracted, so the slew limit is kept
# with a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -verbose
repair_timing -hold -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -verbose

# Only new and resized cells move: the rest are locked while the placer
# legalizes, so that their routed wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name]
       && [dict get $inst_before $name] eq [eco_inst_key $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb

# -----------------------------------------------------------------------------
# Detailed routing, in a run of its own
# -----------------------------------------------------------------------------

eco_detailed_route $::env(RESULTS_DIR)/6_1_eco_placed.odb
