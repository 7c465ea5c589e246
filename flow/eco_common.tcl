# =============================================================================
# eco_common.tcl : extraction, scan budgets and misses for the ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Parasitics from the routed wires, at both corners
# -----------------------------------------------------------------------------

# Extraction rewrites every wire it reads and drops the router's patch
# shapes, and a database written after it routes again with tens of
# thousands of markers. The wires are therefore extracted in a process of
# its own, from the database file, and only the SPEF is read here.
set ::eco_extract_script [file join [file dirname [info script]] eco_extract.tcl]

proc eco_extract { odb } {
  set spef $::env(RESULTS_DIR)/6_1_eco.spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$spef openroad -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::eco_extract_script >& $::env(LOG_DIR)/6_1_eco_extract.log
  # The flow defines one corner for each name in CORNERS.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Shift-mode hold budgets of the scan inputs, as in the shift-mode SDC: the
# chain heads' hold is then repaired with the rest.
proc eco_scan_budgets { } {
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival clk]  -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[8]}]
}

# -----------------------------------------------------------------------------
# What misses
# -----------------------------------------------------------------------------

proc eco_unbuffered_scan_ports { block } {
  set ports {}
  foreach bterm [$block getBTerms] {
    if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Register and macro clock pins whose slew at the slow corner is over the
# limit. Sign-off holds clock pins to 60 ps at the typical corner; the flow
# has no typical corner, and on this layout a pin's typical slew was about
# 0.73 of its slow one.
proc eco_slow_clock_pins { limit } {
  set over {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if { [get_property $pin slew_max] > $limit } {
      lappend over $pin
    }
  }
  return $over
}

proc eco_figures { block } {
  return [format "setup WNS %.2f ps, hold WNS %.2f ps, %d slew and %d capacitance violations, %d unbuffered scan ports, %d clock pins over %s ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [llength [eco_unbuffered_scan_ports $block]] [llength [eco_slow_clock_pins $::env(ECO_CLOCK_SLEW)]] \
    $::env(ECO_CLOCK_SLEW)]
}

# -----------------------------------------------------------------------------
# Detailed routing, in a process of its own
# -----------------------------------------------------------------------------

# Every net keeps the guides of incremental global routing, and only the
# touched nets have lost their wires. The router can stop on a pin of a net
# that was not touched, with DRT-1231 (no access point), as it did on run
# 09's database. Each route runs in a process of its own, and after such a
# stop that net's wire is destroyed too and the route runs again, up to
# ECO_ROUTE_ROUNDS times. The route writes 6_1_fill.odb when it ends with
# no marker.
set ::eco_route_script [file join [file dirname [info script]] eco_route.tcl]

proc eco_detailed_route { placed_odb } {
  set block [ord::get_db_block]
  set reroute {}
  set openroad [expr { [env_var_exists_and_non_empty ECO_OPENROAD] ? $::env(ECO_OPENROAD) : "openroad" }]
  for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) } { incr round } {
    set log $::env(LOG_DIR)/6_1_eco_route_$round.log
    utl::info FLW 999 "ECO: detailed routing, round $round, [llength $reroute] untouched nets routed again"
    set status [catch {
      exec env ECO_PLACED_ODB=$placed_odb ECO_REROUTE=$reroute $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::eco_route_script >& $log
    }]
    if { $status == 0 } {
      break
    }
    set stopped {}
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        set iterm [$block findITerm $pin]
        if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
          lappend stopped [[$iterm getNet] getName]
        }
      }
    }
    close $stream
    if { $stopped eq {} || $round == $::env(ECO_ROUTE_ROUNDS) } {
      utl::error FLW 996 "ECO: detailed routing failed in round $round, see $log"
    }
    lappend reroute {*}$stopped
  }
  if { [catch { exec grep -q {FLW-0984\] ECO end} $log }] } {
    utl::error FLW 994 "ECO: the route of round $round wrote no result, see $log"
  }
}
