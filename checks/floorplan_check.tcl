# =============================================================================
# floorplan_check.tcl : placed design against the floorplan and scan targets
# =============================================================================

# A miss that signoff/pending lists under floorplan_check.ITEM is printed
# as OPEN and does not fail the check.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^floorplan_check\.(\S+)} $line -> key] } {
      lappend pending $key
    }
  }
  close $handle
}

set failures 0
proc result { ok item figure } {
  global failures pending
  set key [string map {" " _} $item]
  if { $ok } {
    puts [format "PASS  %-28s %s" $item $figure]
  } elseif { $key in $pending } {
    puts [format "OPEN  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr failures
  }
}

foreach name {FLOORPLAN_ODB PLACED_ODB SCAN_CHAINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    result 0 inputs "$name is not set or does not exist"
    exit 1
  }
}
source [file join [file dirname [info script]] used_spares.tcl]
if { [catch { used_spares_read } used_spares] } {
  result 0 inputs $used_spares
  exit 1
}

# -----------------------------------------------------------------------------
# Starting utilization, at the floorplan
# -----------------------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr { $used + [um [$box getDX]] * [um [$box getDY]] }]
}
set utilization [expr { 100.0 * $used / $core_area }]
result [expr { $utilization <= 54.0 }] utilization \
  [format "%.1f %% (%.0f of %.0f um2, ceiling 54 %%)" $utilization $used $core_area]
odb::dbDatabase_destroy $floorplan

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
foreach {item box} [list core_aspect $core die_aspect $die] {
  set ratio [expr { double([$box dx]) / [$box dy] }]
  result [expr { abs($ratio / 1.3 - 1.0) <= 0.02 }] $item \
    [format "%.3f (%.2f x %.2f um, target 1.3 +/- 2 %%)" $ratio [um [$box dx]] [um [$box dy]]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Edge of the macro that its signal pins lie along
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr { $sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  set x [expr { $sum_x / $count }]
  set y [expr { $sum_y / $count }]
  set distances [list \
    west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }] \
    south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc place_text { inst } {
  set box [$inst getBBox]
  return [format "%s at (%.1f, %.1f) %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
set before $failures
foreach {master count} {fakeram_256x128 2 fakeram7_256x32 2 fakeregfile_32x46 12 droop_sensor 1} {
  set found [expr { [dict exists $macros $master] ? [llength [dict get $macros $master]] : 0 }]
  result [expr { $found == $count }] "count $master" "$found (expected $count)"
}
set lanes [expr { [dict exists $macros fakeregfile_64x64] ? [llength [dict get $macros fakeregfile_64x64]] : 0 }]
result [expr { $lanes == 2 || $lanes == 4 }] "count fakeregfile_64x64" "$lanes (expected 2 or 4, one a lane)"
if { $failures > $before } {
  exit 1
}

set core_width [$core dx]
set core_middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Feature macros: two columns in the west band, the western one with its pins
# facing east and the other facing west, the channel between them
set features [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } \
  [dict get $macros fakeram_256x128]]
lassign $features west_feature east_feature
foreach inst $features facing {east west} {
  set in_band [expr { [[$inst getBBox] xMax] - [$core xMin] <= 0.5 * $core_width }]
  set side [pin_side $inst]
  result [expr { $in_band && $side == $facing }] "feature [$inst getName]" \
    "[place_text $inst], pins $side (expected west half, pins $facing)"
}
set channel_west [[$west_feature getBBox] xMax]
set channel_east [[$east_feature getBBox] xMin]

# Index macros: side by side in the south of the channel, each with its pins
# towards the cells under its own feature column
set indexes [lsort -command { apply {{a b} { expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }}} } \
  [dict get $macros fakeram7_256x32]]
foreach inst $indexes facing {west east} {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set ok [expr { [$box xMin] >= $channel_west && [$box xMax] <= $channel_east \
    && [$box yMax] <= $core_middle_y && $side == $facing }]
  result $ok "index [$inst getName]" \
    "[place_text $inst], pins $side (expected between the feature columns, south half, pins $facing)"
}

# FIFOs: four rows of three, east of the west band, pins facing west
set rows [dict create]
set fifo_east 0
foreach inst [dict get $macros fakeregfile_32x46] {
  set box [$inst getBBox]
  dict lappend rows [expr { round([um [$box yMin]] * 10) }] $inst
  set fifo_east [expr { max($fifo_east, [$box xMax]) }]
  result [expr { [$box xMin] >= [[$east_feature getBBox] xMax] && [pin_side $inst] == "west" }] \
    "fifo [$inst getName]" "[place_text $inst], pins [pin_side $inst] (expected east of the feature columns, pins west)"
}
set row_sizes [lmap {key members} $rows { llength $members }]
result [expr { [dict size $rows] == 4 && [lsort -unique $row_sizes] == 3 }] fifo_rows \
  "[dict size $rows] rows of [join $row_sizes {, }] (expected 4 rows of 3)"

# Accumulators: east of the FIFOs, pins facing east into their lanes
foreach inst [dict get $macros fakeregfile_64x64] {
  set box [$inst getBBox]
  result [expr { [$box xMin] >= $fifo_east && [pin_side $inst] == "east" }] "accumulator [$inst getName]" \
    "[place_text $inst], pins [pin_side $inst] (expected east of the FIFOs at [format %.1f [um $fifo_east]], pins east)"
}

# -----------------------------------------------------------------------------
# Sensor keep-out
# -----------------------------------------------------------------------------

set sensor [lindex [dict get $macros droop_sensor] 0]
set footprint [$sensor getBBox]
# After global placement the cells are not legal yet, so the halo is judged
# by what legalization can use: no row site within 2 um of the sensor may be
# left open by a hard placement blockage or a macro.
set halo [expr { 2 * $dbu }]
set keep_x0 [expr { [$footprint xMin] - $halo }]
set keep_y0 [expr { [$footprint yMin] - $halo }]
set keep_x1 [expr { [$footprint xMax] + $halo }]
set keep_y1 [expr { [$footprint yMax] + $halo }]
set covers_rows {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend covers_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend covers_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr { max([$box xMin], $keep_x0) }]
  set x1 [expr { min([$box xMax], $keep_x1) }]
  if { $x0 >= $x1 || [$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 } {
    continue
  }
  set spans {}
  foreach cover $covers_rows {
    lassign $cover cx0 cy0 cx1 cy1
    if { $cy0 < [$box yMax] && $cy1 > [$box yMin] && $cx1 > $x0 && $cx0 < $x1 } {
      lappend spans [list $cx0 $cx1]
    }
  }
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    if { [lindex $span 0] > $reach } {
      incr open_length [expr { [lindex $span 0] - $reach }]
    }
    set reach [expr { max($reach, [lindex $span 1]) }]
  }
  if { $reach < $x1 } {
    incr open_length [expr { $x1 - $reach }]
  }
}
result [expr { $open_length == 0 }] sensor_halo \
  [format "%.2f um of open row within 2 um of [$sensor getName]" [um $open_length]]

# Rectangles of one layer that cover the footprint between them
proc covers { rects box } {
  set xs [list [$box xMin] [$box xMax]]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if { $x0 > [$box xMin] && $x0 < [$box xMax] } { lappend xs $x0 }
    if { $x1 > [$box xMin] && $x1 < [$box xMax] } { lappend xs $x1 }
  }
  set xs [lsort -integer -unique $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set middle [expr { ($left + $right) / 2.0 }]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if { $x0 <= $middle && $x1 >= $middle } {
        lappend spans [list $y0 $y1]
      }
    }
    set reach [$box yMin]
    foreach span [lsort -integer -index 0 $spans] {
      if { [lindex $span 0] > $reach } {
        break
      }
      set reach [expr { max($reach, [lindex $span 1]) }]
    }
    if { $reach < [$box yMax] } {
      return 0
    }
  }
  return 1
}

# Master rectangle in die coordinates
proc placed_box { inst box } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set corners {}
  foreach {u v} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0     { lappend corners [expr { $x + $u }] [expr { $y + $v }] }
      MY     { lappend corners [expr { $x + $width - $u }] [expr { $y + $v }] }
      MX     { lappend corners [expr { $x + $u }] [expr { $y + $height - $v }] }
      R180   { lappend corners [expr { $x + $width - $u }] [expr { $y + $height - $v }] }
      R90    { lappend corners [expr { $x + $height - $v }] [expr { $y + $u }] }
      R270   { lappend corners [expr { $x + $v }] [expr { $y + $width - $u }] }
      MXR90  { lappend corners [expr { $x + $v }] [expr { $y + $u }] }
      MYR90  { lappend corners [expr { $x + $height - $v }] [expr { $y + $width - $u }] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
}

foreach layer {M1 M2 M3 M4} {
  set rects {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == $layer } {
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach box [[$sensor getMaster] getObstructions] {
    if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == $layer } {
      lappend rects [placed_box $sensor $box]
    }
  }
  result [covers $rects $footprint] "sensor_blockage $layer" "[llength $rects] blockage rectangles on $layer over [$sensor getName]"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set sides {gs_ west px_ east apb_ north pclk north presetn north pm_ south scan_ south clk south rst_n south}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {prefix side} $sides {
    if { [string first $prefix $name] == 0 && ($prefix != "clk" || $name == "clk") } {
      set expected $side
      break
    }
  }
  incr counted
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend misplaced "$name:unplaced"
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if { $side != $expected } {
    lappend misplaced "$name:$side"
  }
}
result [expr { [llength $misplaced] == 0 }] pin_sides \
  "[llength $misplaced] of $counted signal pins off their edge [lrange $misplaced 0 5]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set config [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk" }]
set top_layer ""
if { [file exists $config] } {
  set stream [open $config]
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> top_layer
  }
  close $stream
}
result [expr { $top_layer == "M7" }] max_routing_layer "'$top_layer' in $config (expected M7)"

set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [lsearch {M8 M9 Pad} [[$box getTechLayer] getName]] >= 0 } {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr { [llength $high] == 0 }] signal_pins_m8_m9 "[llength $high] signal pins on M8 or M9 [lrange $high 0 4]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

proc through_pin { inst } {
  if { [regexp {^ICG} [master_of $inst]] } {
    return [$inst findITerm CLK]
  }
  if { ![regexp {^(BUF|INV|HB)} [master_of $inst]] } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Port or flop behind a pin, through buffers, inverters and clock gates
proc origin { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(SDFH|DFF)} [master_of $inst]] } {
      return "flop:[$inst getName]"
    }
    set input [through_pin $inst]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Loads of a net past buffers and inverters
proc loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [master_of $inst]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Unused spare flops are tied off, apart from the chains and the clock
# tree. A used one is a scan flop like any other.
set domain [dict create]
set source [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]] } {
    continue
  }
  set master [master_of $inst]
  if { [regexp {^(DFF|SDFL)} $master] && ![regexp {^DFFASRHQNx1_} $master] } {
    lappend unscanned [$inst getName]
  }
  if { ![regexp {^SDFH} $master] } {
    continue
  }
  dict set domain [$inst getName] [origin [$inst findITerm CLK]]
  dict set source [$inst getName] [origin [$inst findITerm D]]
}
result [expr { [llength $unscanned] == 0 }] scan_flops \
  "[dict size $domain] scan flops, [llength $unscanned] other flops [lrange $unscanned 0 3]"

set first_stage [dict create]
dict for {name from} $source {
  if { [string match flop:* $from] } {
    set from [string range $from 5 end]
    if { [dict exists $domain $from] && [dict get $domain $from] != [dict get $domain $name] } {
      dict set first_stage $name 1
    }
  }
}

# Chain list from the flow
set listed [dict create]
set header [dict create]
set unparsed {}
set stream [open $::env(SCAN_CHAINS)]
set number 0
set index ""
foreach line [split [read $stream] "\n"] {
  incr number
  if { [regexp {^(#.*)?$} $line] } {
    continue
  }
  if { [regexp {^chain (\d+) (\S+) (\d+) (\S+)$} $line -> index clock length gate] } {
    set index [scan $index %d]
    if { [dict exists $header $index] } {
      lappend unparsed "line $number repeats chain $index"
    }
    dict set header $index [list $clock [scan $length %d]]
    dict set listed $index {}
  } elseif { $index != "" && [regexp {^\s+(\S+)\s*$} $line -> name] } {
    dict lappend listed $index $name
  } else {
    lappend unparsed "line $number '[string range $line 0 40]'"
  }
}
close $stream
dict for {index fields} $header {
  if { [lindex $fields 1] != [llength [dict get $listed $index]] } {
    lappend unparsed "chain $index header gives [lindex $fields 1] flops, lists [llength [dict get $listed $index]]"
  }
}
set chain_indices [lsort -integer [dict keys $header]]
result [expr { [llength $unparsed] == 0 && $chain_indices == {0 1 2 3 4 5 6 7 8} }] scan_chain_list \
  "[llength $chain_indices] chains ([join $chain_indices { }]), [llength $unparsed] errors [lrange $unparsed 0 2]"

# Length rule: the eight clk chains share the clk scan flops within one
# flop of each other, and chain 8 carries every pclk scan flop.
set clock_lengths {}
for { set index 0 } { $index < 8 } { incr index } {
  lappend clock_lengths [expr { [dict exists $listed $index] ? [llength [dict get $listed $index]] : 0 }]
}
set clock_flops [tcl::mathop::+ {*}$clock_lengths]
set clock_bound [expr { ($clock_flops + 7) / 8 }]
set shortest [tcl::mathfunc::min {*}$clock_lengths]
set longest [tcl::mathfunc::max {*}$clock_lengths]
set pclk_flops [llength [lsearch -all -exact [dict values $domain] pclk]]

set scan_enable_loads 0
set on_chains 0
for { set index 0 } { $index < 9 } { incr index } {
  set expected_clock [expr { $index < 8 ? "clk" : "pclk" }]
  set chain {}
  set problem ""
  set port [$block findBTerm "scan_in\[$index\]"]
  set sinks [expr { $port == "NULL" ? {} : [loads [$port getNet]] }]
  while { $problem == "" } {
    set scan_inputs [lsearch -all -inline -regexp [lmap sink $sinks { list [[$sink getMTerm] getName] $sink }] {^SI }]
    if { [llength $scan_inputs] == 0 } {
      break
    }
    if { [llength $scan_inputs] > 1 } {
      set problem "fans out to [llength $scan_inputs] scan inputs"
      break
    }
    set inst [[lindex $scan_inputs 0 1] getInst]
    if { [lsearch -exact $chain [$inst getName]] >= 0 || [llength $chain] > 20000 } {
      set problem "loops"
      break
    }
    lappend chain [$inst getName]
    set sinks [loads [[$inst findITerm QN] getNet]]
  }

  # Output gate: AND of the last flop and scan_en, driving scan_out
  set gate_ok 0
  foreach sink $sinks {
    set gate [$sink getInst]
    if { ![regexp {^AND2} [master_of $gate]] } {
      continue
    }
    set inputs {}
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs [origin $iterm]
      }
    }
    set outputs [lmap iterm [$gate getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getNet] : [continue] } }]
    set reaches_port 0
    set net [lindex $outputs 0]
    while { $net != "NULL" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] == "scan_out\[$index\]" } {
          set reaches_port 1
        }
      }
      set next {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^BUF} [master_of [$iterm getInst]]] } {
          lappend next [$iterm getInst]
        }
      }
      if { [llength $next] != 1 } {
        break
      }
      set buffer [lindex $next 0]
      set net [[lindex [lmap iterm [$buffer getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getNet]
    }
    if { [lsearch $inputs scan_en] >= 0 && $reaches_port } {
      set gate_ok 1
    }
  }

  set clocks [lsort -unique [lmap name $chain { expr { [dict exists $domain $name] ? [dict get $domain $name] : "none" } }]]
  set length [llength $chain]
  incr on_chains $length
  set ends_on_first [expr { $length > 0 && [dict exists $first_stage [lindex $chain end]] }]
  set matches [expr { [dict exists $listed $index] && [dict get $listed $index] == $chain }]
  set ok [expr { $problem == "" && $length > 0 && $clocks == $expected_clock \
    && !$ends_on_first && $gate_ok && $matches }]
  set listed_length [expr { [dict exists $listed $index] ? [llength [dict get $listed $index]] : 0 }]
  set listed_clock [expr { [dict exists $header $index] ? [lindex [dict get $header $index] 0] : "none" }]
  if { $index < 8 } {
    set length_ok [expr { $listed_length <= $clock_bound && $longest - $shortest <= 1 }]
    set rule [format "at most %d = ceil(%d / 8), clk chains %d to %d" $clock_bound $clock_flops $shortest $longest]
  } else {
    set length_ok [expr { $listed_length == $pclk_flops }]
    set rule "all $pclk_flops pclk scan flops"
  }
  set length_ok [expr { $length_ok && [llength $unparsed] == 0 && $listed_clock == $expected_clock }]
  result $length_ok "scan_chain_length $index" "$listed_length flops, $listed_clock ($rule)"
  result $ok "scan_chain $index" [format "%d flops, clock %s, gate %s, last %s, list %s %s" \
    $length [join $clocks /] [expr { $gate_ok ? "AND with scan_en" : "missing" }] \
    [expr { $ends_on_first ? "synchronizer first stage" : "ok" }] \
    [expr { $matches ? "matches" : "differs" }] $problem]
}
result [expr { $on_chains == [dict size $domain] }] scan_coverage \
  "$on_chains of [dict size $domain] scan flops on the nine chains"

set loose {}
dict for {name clock} $domain {
  if { [origin [[$block findInst $name] findITerm SE]] != "scan_en" } {
    lappend loose $name
  }
}
result [expr { [llength $loose] == 0 }] scan_enable "[llength $loose] scan flops with SE off scan_en [lrange $loose 0 3]"

exit [expr { $failures > 0 }]
