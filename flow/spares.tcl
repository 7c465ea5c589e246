# =============================================================================
# spares.tcl : spare-cell clusters for metal-only ECOs
# =============================================================================

# Mix of one cluster: name, master, count. AO22 with one of the inverters
# makes a 2:1 select.
set ::spare_mix {
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   1
  inv    INVx2_ASAP7_75t_R    2
  aoi21  AOI21x1_ASAP7_75t_R  1
  oai21  OAI21x1_ASAP7_75t_R  1
  aoi22  AOI22x1_ASAP7_75t_R  1
  oai22  OAI22x1_ASAP7_75t_R  1
  ao22   AO22x1_ASAP7_75t_R   1
  xor2   XOR2x1_ASAP7_75t_R   1
  xnor2  XNOR2x1_ASAP7_75t_R  1
  buf    BUFx4f_ASAP7_75t_R   1
  flop   SDFHx1_ASAP7_75t_L   1
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

# Grid and reach, in um. Cluster centres stand on a checkerboard of pitch
# spare_pitch, so every point lies within spare_pitch (Manhattan) of a
# centre. The rest of spare_reach is left for the spread of a cluster's
# cells after legalization.
set ::spare_pitch 14.0
set ::spare_reach 20.0

# One more cluster at each place where a late change is likeliest, found
# from the registers that end there. Flat names keep the escaped brackets
# of generate blocks, so the lane index is matched between wildcards.
set ::spare_hot_spots {
  registers     {u_regs.* u_cdc.*}
  apb           {u_apb.*}
  droop         {u_droop.*}
  lane0_gate    {g_lane*0*.u_lane.u_clock_gate.*}
  lane1_gate    {g_lane*1*.u_lane.u_clock_gate.*}
  ctu_push      {u_ctu.push*}
  ctu_stall     {u_ctu.u_stall_*}
}

# -----------------------------------------------------------------------------
# Standard-cell area
# -----------------------------------------------------------------------------

# Rows as x intervals, keyed by the row's lower edge, in DBU
proc spare_rows { block } {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  return $rows
}

proc spare_in_rows { rows x y } {
  dict for {y_min intervals} $rows {
    foreach interval $intervals {
      lassign $interval x_min x_max y_max
      if { $y >= $y_min && $y < $y_max && $x >= $x_min && $x < $x_max } {
        return 1
      }
    }
  }
  return 0
}

# Sample points of the rows, step um apart along a row and on every other row
proc spare_samples { rows step } {
  set points {}
  set dbu_step [ord::microns_to_dbu $step]
  set index 0
  foreach y_min [lsort -integer [dict keys $rows]] {
    if { [incr index] % 2 } {
      continue
    }
    foreach interval [dict get $rows $y_min] {
      lassign $interval x_min x_max y_max
      set y [expr { ($y_min + $y_max) / 2 }]
      for { set x [expr { $x_min + $dbu_step / 2 }] } { $x < $x_max } { incr x $dbu_step } {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_uncovered { points centres reach } {
  set left {}
  foreach point $points {
    lassign $point x y
    set covered 0
    foreach centre $centres {
      if { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      lappend left $point
    }
  }
  return $left
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

# Cluster centres in DBU, each with the reason for it: grid, edge (a point
# that no grid centre reaches) or a hot spot's name
proc spare_plan { block } {
  set rows [spare_rows $block]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $::spare_pitch]

  set points [spare_samples $rows 1.0]

  # A grid point inside a macro moves to the nearest point of the rows
  set centres {}
  set j 0
  for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
    set i [expr { $j % 2 }]
    for { set x [expr { [$core xMin] + $pitch / 2 + $i * $pitch }] } { $x < [$core xMax] } { incr x [expr { 2 * $pitch }] } {
      if { [spare_in_rows $rows $x $y] } {
        lappend centres [list $x $y grid]
        continue
      }
      set best {}
      set best_distance $pitch
      foreach point $points {
        set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
        if { $distance < $best_distance } {
          set best $point
          set best_distance $distance
        }
      }
      if { $best ne {} } {
        lappend centres [list {*}$best grid]
      }
    }
    incr j
  }

  # Points that no grid centre reaches, at row ends beside macros and the
  # core's edge. Of the points within reach of the first such point, the
  # one that reaches the most of them takes a cluster.
  set left [spare_uncovered $points $centres $pitch]
  while { [llength $left] > 0 } {
    lassign [lindex $left 0] x y
    set best {}
    set best_count 0
    foreach candidate $left {
      if { abs($x - [lindex $candidate 0]) + abs($y - [lindex $candidate 1]) > $pitch } {
        continue
      }
      set count [expr { [llength $left] - [llength [spare_uncovered $left [list $candidate] $pitch]] }]
      if { $count > $best_count } {
        set best $candidate
        set best_count $count
      }
    }
    lappend centres [list {*}$best edge]
    set left [spare_uncovered $left [lrange $centres end end] $pitch]
  }

  foreach {name patterns} $::spare_hot_spots {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      foreach pattern $patterns {
        if { [string match $pattern [$inst getName]] } {
          set box [$inst getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
          break
        }
      }
    }
    if { [llength $xs] == 0 } {
      utl::error FLW 900 "spares: no instance matches the hot spot $name ($patterns)"
    }
    set middle [expr { [llength $xs] / 2 }]
    lappend centres [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] $name]
  }
  return $centres
}

# -----------------------------------------------------------------------------
# Insertion
# -----------------------------------------------------------------------------

# Cells of cluster k are spare_k_<type><n>, its tie cell spare_k_tie and
# its net spare_k_low, which every spare input of the cluster is on. The
# cells start stacked around the centre and are legalized by the caller.
# Gates, the tie cell and the net are dont_touch. The flop is not, because
# a dont_touch flop stops the clock tree builder. Its clock, data and scan
# pins are on the dont_touch tie net and its output is left open, so it is
# on no timing path that repair could act on and on no clock net.
proc spare_insert { block centres { index 0 } } {
  set db [ord::get_db]
  set row_height [ord::microns_to_dbu 0.27]
  set tie [$db findMaster $::spare_tie_master]
  set cells 0
  set created {}
  foreach centre $centres {
    lassign $centre x y reason
    set net [odb::dbNet_create $block "spare_${index}_low"]
    $net setSigType SIGNAL
    set tie_inst [odb::dbInst_create $block $tie "spare_${index}_tie"]
    [$tie_inst findITerm L] connect $net
    set members [list $tie_inst]
    foreach {type master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 901 "spares: $master_name is not loaded"
      }
      for { set n 0 } { $n < $count } { incr n } {
        set inst [odb::dbInst_create $block $master "spare_${index}_${type}$n"]
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect $net
          }
        }
        lappend members $inst
      }
    }

    # Four rows of cells around the centre
    set per_row [expr { ([llength $members] + 3) / 4 }]
    for { set row 0 } { $row < 4 } { incr row } {
      set line [lrange $members [expr { $row * $per_row }] [expr { ($row + 1) * $per_row - 1 }]]
      set width 0
      foreach inst $line {
        incr width [[$inst getMaster] getWidth]
      }
      set cursor [expr { $x - $width / 2 }]
      foreach inst $line {
        $inst setLocation $cursor [expr { $y + ($row - 2) * $row_height }]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
      }
    }

    lappend created $net {*}$members
    incr cells [llength $members]
    incr index
  }

  # global_connect skips dont_touch cells, so the supplies come first
  global_connect
  foreach object $created {
    if { ![regexp {_flop\d+$} [$object getName]] } {
      $object setDoNotTouch 1
    }
  }
  utl::info FLW 902 "spares: [llength $centres] clusters, $cells cells"
}

# -----------------------------------------------------------------------------
# Reach of the placed clusters
# -----------------------------------------------------------------------------

# Sample points farther than reach from every cluster. A point's distance
# to a cluster is taken to the far corner of the box around its cells'
# centres, which is no less than the distance to its farthest cell.
proc spare_unreached { block reach } {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_(\d+)_} [$inst getName] -> index] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { ![dict exists $boxes $index] } {
      dict set boxes $index [list $x $y $x $y]
    } else {
      lassign [dict get $boxes $index] x_min y_min x_max y_max
      dict set boxes $index [list [expr { min($x_min, $x) }] [expr { min($y_min, $y) }] \
        [expr { max($x_max, $x) }] [expr { max($y_max, $y) }]]
    }
  }
  set left {}
  foreach point [spare_samples [spare_rows $block] 1.0] {
    lassign $point x y
    set reached 0
    foreach box [dict values $boxes] {
      lassign $box x_min y_min x_max y_max
      if { max(abs($x - $x_min), abs($x - $x_max)) + max(abs($y - $y_min), abs($y - $y_max)) <= $reach } {
        set reached 1
        break
      }
    }
    if { !$reached } {
      lappend left $point
    }
  }
  return $left
}

# Reasons of the plan, for the log
proc spare_report_plan { centres } {
  set reasons [dict create]
  foreach centre $centres {
    dict incr reasons [lindex $centre 2]
  }
  set text {}
  dict for {reason count} $reasons {
    lappend text "$reason $count"
  }
  utl::info FLW 903 "spares: cluster centres by reason: [join $text {, }]"
}
