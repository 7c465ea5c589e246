# =============================================================================
# ci_check.tcl : constraints, macros and supplies after global placement
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 50} {
    puts "CI-CHECK FAIL: $message"
  }
}

# -----------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is constrained
# -----------------------------------------------------------------------------

set mode $::env(CHECK_MODE)
set sdc  constraints/rovuma_rast_$mode.sdc
tee -variable sdc_log -quiet "read_sdc $sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    fail "$sdc: $line"
  }
}

# The spare flops' clock pins are on their clusters' tie nets, so they are
# listed as unclocked. A listed pin is dropped only when a tie cell drives
# its net and STA sees it constant, and the count line goes with the last.
proc tied_constant {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
    return 0
  }
  return [expr {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}}]
}

proc report_unclocked {header pins} {
  if {[llength $pins]} {
    fail "check_setup: $header"
    foreach pin $pins {
      fail "check_setup:   $pin"
    }
  }
}

# In shift mode OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so unconstrained endpoints are judged in functional mode.
if {$mode eq "func"} {
  tee -variable setup_log -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -loops"
  set header ""
  set unclocked {}
  set tied 0
  foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} continue
    if {$header ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {[tied_constant $pin]} {
        incr tied
      } else {
        lappend unclocked $pin
      }
      continue
    }
    report_unclocked $header $unclocked
    set header ""
    set unclocked {}
    if {[regexp {unclocked register/latch pin} $line]} {
      set header $line
    } else {
      fail "check_setup: $line"
    }
  }
  report_unclocked $header $unclocked
  puts "CI-CHECK $mode: $tied unclocked pins tied to a constant by a tie cell"
}

# -----------------------------------------------------------------------------
# Macros: placed, inside the core, on grid, legal orientation, no overlap
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set manufacturing [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    fail "$name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    fail "$name: orientation $orient, which its master does not allow"
  }
  if {$orient in {MX R180} && ![$master getSymmetryX]} {
    fail "$name: orientation $orient, which its master does not allow"
  }
  if {$orient in {MY R180} && ![$master getSymmetryY]} {
    fail "$name: orientation $orient, which its master does not allow"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies: every supply pin on a supply net, every supply net on its grid
# -----------------------------------------------------------------------------

# Cells added since the power grid (buffers, scan flops) join their supplies
# by the grid's own connection rules, as they will at every later stage.
global_connect

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach name {VDD VSS VDDA} {
  if {[$block findNet $name] eq "NULL"} {
    fail "supply net $name is missing"
    continue
  }
  set grid_ok [tee -variable grid_log -quiet "check_power_grid -net $name -floorplanning"]
  if {!$grid_ok || [regexp {WARNING|ERROR} $grid_log]} {
    fail "check_power_grid -net $name: [string trim $grid_log]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "CI-CHECK $mode: [llength $failures] failures"
  exit 1
}
puts "CI-CHECK $mode: pass"
