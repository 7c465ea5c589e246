# =============================================================================
# core_size.tcl : starting utilization in the fixed outline
# =============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

# Ceiling of the starting utilization (Specification, Outline)
set ceiling 0.54

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set stream [open $::env(OUTLINE)]
set text [read $stream]
close $stream
if { ![regexp -line {^export CORE_AREA *= *([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+) *$} $text -> core_x0 core_y0 core_x1 core_y1] } {
  utl::error FLW 968 "no CORE_AREA in $::env(OUTLINE)"
}
set core_width  [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# -----------------------------------------------------------------------------
# Synthesized area, cells and macros
# -----------------------------------------------------------------------------

proc area_of {master} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }

  # Scan twins replace the flops right after the floorplan, so their extra
  # area counts from the start.
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + [area_of $twin] - $area}]
  }
}

# The tap rule puts one at each row end and about one every 25 um along a
# row, and the spare clusters join after global placement.
set row_height 0.270
set rows       [expr { round($core_height / $row_height) }]
set tap_area   [expr { $rows * (2 + ceil($core_width / 25.0)) * [area_of [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]] }]

source [file join [file dirname [info script]] spares.tcl]
set spare_area 0.0
foreach {type master_name count} $::spare_mix {
  set spare_area [expr { $spare_area + $count * [area_of [[ord::get_db] findMaster $master_name]] }]
}
set spare_area [expr { $spare_area + [area_of [[ord::get_db] findMaster $::spare_tie_master]] }]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set used_area   [expr { $cell_area + $scan_area + $tap_area + $macro_area }]
set utilization [expr { $used_area / ($core_width * $core_height) }]

set out [open $::env(RESULTS_DIR)/core_size.txt w]
puts $out "# Written by flow/core_size.tcl from 1_synth.odb and $::env(OUTLINE)"
puts $out [format "core           %.3f x %.3f um" $core_width $core_height]
puts $out [format "cells          %.1f um2" $cell_area]
puts $out [format "scan           %.1f um2" $scan_area]
puts $out [format "taps           %.1f um2" $tap_area]
puts $out [format "macros         %.1f um2" $macro_area]
puts $out [format "utilization    %.3f (ceiling %.3f)" $utilization $ceiling]
puts $out [format "spare cluster  %.2f um2 each, not counted above" $spare_area]
close $out

puts [format "core %.3f x %.3f um, starting utilization %.3f, ceiling %.3f" \
  $core_width $core_height $utilization $ceiling]
if { $utilization > $ceiling } {
  utl::error FLW 969 [format "starting utilization %.3f is over the ceiling of %.3f" $utilization $ceiling]
}
