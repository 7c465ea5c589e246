# =============================================================================
# m7_share_check.tcl : block M7 shapes off the reserved tracks
# =============================================================================

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts "FAIL  m7_share                    ODB is not set or does not exist"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# M7 runs vertically on the kit's grid, 0.016 + 0.064 k um from the die's
# west edge. Tracks are counted from the first one inside the die, and every
# third one (k = 0, 3, 6, ...) is reserved. The block's own track grid is
# judged against the same count, since it leaves the reserved ones out.
set first [expr { [$die xMin] + round(0.016 * $dbu) }]
set pitch [expr { round(0.064 * $dbu) }]
set track_count [expr { ([$die xMax] - $first) / $pitch + 1 }]
set width [expr { round(0.032 * $dbu) }]

proc track_of { x } {
  global first pitch track_count
  set offset [expr { $x - $first }]
  if { $offset < 0 || $offset % $pitch != 0 || $offset / $pitch >= $track_count } {
    return -1
  }
  return [expr { $offset / $pitch }]
}

set grid [$block findTrackGrid $m7]
set grid_reserved 0
set grid_tracks 0
if { $grid != "NULL" } {
  foreach x [$grid getGridX] {
    incr grid_tracks
    set index [track_of $x]
    if { $index < 0 || $index % 3 == 0 } {
      incr grid_reserved
    }
  }
}

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------

set shapes 0
set wrong_width {}
set off_track {}
set reserved {}
set used [dict create]
# Boxes of a via on each of its layers: {layer x0 y0 x1 y1}
proc via_rects { tech_via block_via origin } {
  set via [expr { $tech_via != "NULL" ? $tech_via : $block_via }]
  lassign $origin x y
  set rects {}
  foreach box [$via getBoxes] {
    lappend rects [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
      [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $rects
}

proc rect_of { object } {
  return [list [[$object getTechLayer] getName] [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc judge { owner box } {
  global width shapes wrong_width off_track reserved used
  if { [llength $box] == 1 } {
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $box x0 y0 x1 y1
  incr shapes
  set dx [expr { $x1 - $x0 }]
  set center [expr { ($x0 + $x1) / 2 }]
  if { $dx != $width } {
    lappend wrong_width "$owner:[format %.3f [expr { $dx / double($::dbu) }]]"
  }
  set index [track_of $center]
  if { $index < 0 } {
    lappend off_track $owner
    return
  }
  dict set used $index 1
  if { $index % 3 == 0 } {
    lappend reserved $owner
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $path_iterator begin $wire
    while { [$path_iterator getNextPath $path] } {
      while { [$path_iterator getNextShape $item] } {
        set shape [$item cget -shape]
        set rects [expr { [$shape isVia] ? [via_rects [$shape getTechVia] [$shape getVia] [$shape getViaXY]] : [list [rect_of $shape]] }]
        foreach rect $rects {
          if { [lindex $rect 0] == "M7" } {
            judge [$net getName] [lrange $rect 1 end]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set rects [expr { [$sbox isVia] ? [via_rects [$sbox getTechVia] [$sbox getBlockVia] [$sbox getViaXY]] : [list [rect_of $sbox]] }]
      foreach rect $rects {
        if { [lindex $rect 0] == "M7" } {
          judge [$net getName] [lrange $rect 1 end]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $m7 } {
        judge "pin [$bterm getName]" $box
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m7 } {
    judge obstruction $box
  }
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

foreach inst [$block getInsts] {
  foreach box [[$inst getMaster] getObstructions] {
    if { [$box getTechLayer] == $m7 } {
      judge "[$inst getName] obstruction" [placed_box $inst $box]
    }
  }
}

# A miss that signoff/pending lists under m7_share_check.ITEM is printed as
# OPEN and does not fail the check.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if { [file exists $pending_file] } {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^m7_share_check\.(\S+)} $line -> key] } {
      lappend pending $key
    }
  }
  close $handle
}

proc report { ok item figure } {
  global failures pending
  if { $ok } {
    set verdict PASS
  } elseif { $item in $pending } {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%s  %-27s %s" $verdict $item $figure]
}

set failures 0
if { $shapes == 0 } {
  report 0 m7_shapes "no M7 shapes in the block"
  exit 1
}
set reserved_count [expr { ($track_count + 2) / 3 }]
report [expr { $grid_tracks > 0 && $grid_reserved == 0 }] m7_track_grid \
  "$grid_reserved of $grid_tracks routing tracks on M7 at reserved or off-grid positions"
report [expr { [llength $reserved] == 0 }] m7_reserved_tracks \
  "[llength $reserved] of $shapes M7 shapes on reserved tracks [lrange [lsort -unique $reserved] 0 4]"
report [expr { [llength $off_track] == 0 }] m7_on_track \
  "[llength $off_track] M7 shapes not centred on a track [lrange [lsort -unique $off_track] 0 4]"
report [expr { [llength $wrong_width] == 0 }] m7_width \
  "[llength $wrong_width] M7 shapes not 0.032 um wide [lrange [lsort -unique $wrong_width] 0 4]"
report 1 m7_share [format "%.1f %% of %d M7 tracks used, %.1f %% of the %d block tracks" \
  [expr { 100.0 * [dict size $used] / $track_count }] $track_count \
  [expr { 100.0 * [dict size $used] / ($track_count - $reserved_count) }] \
  [expr { $track_count - $reserved_count }]]

exit [expr { $failures > 0 }]
