# =============================================================================
# clock_leaf.tcl : latency and skew of one clock leaf net, per corner
# =============================================================================

# Environment: LEAF_ODB, LEAF_SPEF (the flow's SPEF, read for both
# corners), LEAF_NET, LEAF_SDC, LEAF_REPORT, and the ORFS run target's
# platform variables. The latency at a sink is the capture clock delay of
# the setup and hold checks at the flop's data pin, so every sink must be
# a flop with a timed data pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LEAF_ODB)
read_sdc $::env(LEAF_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEAF_SPEF)
}

set block [ord::get_db_block]
set net [$block findNet $::env(LEAF_NET)]
if { $net == "NULL" } {
  utl::error FLW 950 "clock leaf: no net $::env(LEAF_NET)"
}

set stream [open $::env(LEAF_REPORT) w]
puts $stream "# Clock leaf $::env(LEAF_NET) in [file tail $::env(LEAF_ODB)], written by flow/metal/clock_leaf.tcl"
puts $stream "# corner  sink  capture clock delay of the setup (max) and hold (min) check at the data pin, ps"
foreach corner $::env(CORNERS) {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # The capture clock's delay at the flop, from the check at its data pin
    set data_pin "[[$iterm getInst] getName]/D"
    set max ""
    set min ""
    foreach {check name} {max max min min} {
      set ends [find_timing_paths -to [get_pins $data_pin] -corner $corner -path_delay $check]
      if { [llength $ends] >= 1 } {
        set $name [sta::time_sta_ui [[lindex $ends 0] target_clk_delay]]
      }
    }
    if { $max eq "" || $min eq "" } {
      utl::error FLW 951 "clock leaf: no timed check at $data_pin ([llength [get_pins $data_pin]] pins)"
    }
    lappend arrivals [list $pin_name $max $min]
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 952 "clock leaf: $::env(LEAF_NET) has no sink"
  }
  set values {}
  foreach item [lsort -index 0 $arrivals] {
    lassign $item pin_name max min
    puts $stream [format "%-6s %-60s max %8.2f min %8.2f" $corner $pin_name $max $min]
    lappend values $max
  }
  set values [lsort -real $values]
  puts $stream [format "%-6s skew over %d sinks %.2f ps (latency %.2f to %.2f)" $corner \
    [llength $values] [expr { [lindex $values end] - [lindex $values 0] }] [lindex $values 0] [lindex $values end]]
}
close $stream
utl::info FLW 953 "clock leaf: report in $::env(LEAF_REPORT)"
