# =============================================================================
# spare_check.tcl : spare clusters complete, tied, isolated and in reach
# =============================================================================

set failures 0
proc result { ok item figure } {
  global failures
  puts [format "%s  %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $item [string trimright $figure]]
  if { !$ok } {
    incr failures
  }
}

foreach name {ODB SCAN_CHAINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    result 0 inputs "$name is not set or does not exist"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow spares.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Cells of each cluster by name suffix, as flow/spares.tcl names them
set expected [dict create tie $::spare_tie_master]
foreach {type master count} $::spare_mix {
  for { set n 0 } { $n < $count } { incr n } {
    dict set expected $type$n $master
  }
}

set members [dict create]
set strays {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr logic_cells
  }
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { [regexp {^spare_(\d+)_(\w+)$} $name -> index suffix] && [dict exists $expected $suffix] } {
    dict set members [scan $index %d] $suffix $inst
  } else {
    lappend strays $name
  }
}
set indices [lsort -integer [dict keys $members]]
set cluster_count [llength $indices]

if { $cluster_count == 0 } {
  result 0 spare_clusters "no spare cluster in $::env(ODB)"
  exit 1
}
set missing_numbers {}
for { set index 0 } { $index <= [lindex $indices end] } { incr index } {
  if { ![dict exists $members $index] } {
    lappend missing_numbers $index
  }
}
result [expr { [llength $missing_numbers] == 0 }] spare_clusters \
  [format "%d clusters, numbered 0 to %d, %d numbers missing %s" $cluster_count \
    [lindex $indices end] [llength $missing_numbers] [lrange $missing_numbers 0 5]]

# A cluster is complete with every cell of the mix on its master, placed,
# and its tie net present
set complete {}
set faults {}
foreach index $indices {
  set cells [dict get $members $index]
  set wrong {}
  dict for {suffix master} $expected {
    if { ![dict exists $cells $suffix] } {
      lappend wrong "$suffix missing"
      continue
    }
    set inst [dict get $cells $suffix]
    if { [[$inst getMaster] getName] != $master } {
      lappend wrong "$suffix is [[$inst getMaster] getName]"
    }
    if { ![$inst isPlaced] } {
      lappend wrong "$suffix unplaced"
    }
  }
  if { [$block findNet spare_${index}_low] == "NULL" } {
    lappend wrong "no spare_${index}_low"
  }
  if { [llength $wrong] == 0 } {
    lappend complete $index
  } else {
    lappend faults "spare_$index: [join $wrong {, }]"
  }
}
result [expr { [llength $faults] == 0 && [llength $strays] == 0 }] spare_complete \
  [format "%d of %d clusters complete, %d cells named spare_* outside the mix %s" \
    [llength $complete] $cluster_count [llength $strays] [join [lrange [concat $faults $strays] 0 2] {; }]]

# Count by type
set total_per_cluster 0
set total_found 0
puts [format "      %-8s %-22s %11s %8s" type master "per cluster" found]
foreach {type master count} [concat $::spare_mix [list tie $::spare_tie_master 1]] {
  set found 0
  dict for {index cells} $members {
    for { set n 0 } { $n < $count } { incr n } {
      set suffix [expr { $type == "tie" ? "tie" : "$type$n" }]
      if { [dict exists $cells $suffix] && [[[dict get $cells $suffix] getMaster] getName] == $master } {
        incr found
      }
    }
  }
  puts [format "      %-8s %-22s %11d %8d" $type $master $count $found]
  incr total_per_cluster $count
  incr total_found $found
}
puts [format "      %-8s %-22s %11d %8d (%.2f %% of %d cells other than fill and taps)" \
  total "" $total_per_cluster $total_found [expr { 100.0 * $total_found / $logic_cells }] $logic_cells]

# -----------------------------------------------------------------------------
# Tie nets, inputs and outputs
# -----------------------------------------------------------------------------

# Pins of a net other than the given one
proc other_pins { net iterm } {
  if { $net == "NULL" } {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if { $other != $iterm } {
      incr count
    }
  }
  return $count
}

# The tie net of a cluster is good with the tie cell's L as its only
# driver and no port
set bad_nets {}
foreach index $indices {
  set net [$block findNet spare_${index}_low]
  set cells [dict get $members $index]
  if { $net == "NULL" || ![dict exists $cells tie] } {
    lappend bad_nets "spare_${index}_low missing"
    continue
  }
  set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
  set tie_pin [[dict get $cells tie] findITerm L]
  if { [llength $drivers] != 1 || [lindex $drivers 0] != $tie_pin || [llength [$net getBTerms]] > 0 \
    || [$net getSigType] ni {SIGNAL TIEOFF} } {
    lappend bad_nets "[$net getName]: [llength $drivers] drivers, [llength [$net getBTerms]] ports, [$net getSigType]"
  }
}
result [expr { [llength $bad_nets] == 0 }] spare_tie_nets \
  [format "%d of %d tie nets driven by other than their tie cell alone %s" \
    [llength $bad_nets] $cluster_count [join [lrange $bad_nets 0 2] {; }]]

set inputs 0
set loose_inputs {}
set outputs 0
set loaded_outputs {}
set flop_faults [dict create scan_pins {} clock {} output {}]
set flops {}
foreach index $indices {
  set tie_net [$block findNet spare_${index}_low]
  dict for {suffix inst} [dict get $members $index] {
    if { $suffix == "tie" } {
      continue
    }
    set flop [string match flop* $suffix]
    if { $flop } {
      lappend flops $inst
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isInputSignal] } {
        incr inputs
        if { $net == "NULL" || $net != $tie_net } {
          lappend loose_inputs "[$inst getName]/$pin"
          if { $flop } {
            dict lappend flop_faults [expr { $pin == "CLK" ? "clock" : "scan_pins" }] "[$inst getName]/$pin"
          }
        }
      } elseif { [$iterm isOutputSignal] } {
        incr outputs
        if { [other_pins $net $iterm] > 0 } {
          lappend loaded_outputs "[$inst getName]/$pin"
          if { $flop } {
            dict lappend flop_faults output "[$inst getName]/$pin"
          }
        }
      }
    }
  }
}
result [expr { [llength $loose_inputs] == 0 }] spare_inputs_tied \
  [format "%d of %d spare inputs off their cluster's tie net %s" \
    [llength $loose_inputs] $inputs [lrange $loose_inputs 0 3]]
result [expr { [llength $loaded_outputs] == 0 }] spare_outputs_open \
  [format "%d of %d spare outputs with a load %s" [llength $loaded_outputs] $outputs [lrange $loaded_outputs 0 3]]

# -----------------------------------------------------------------------------
# Scan chains and clock tree
# -----------------------------------------------------------------------------

set listed [dict create]
set chain_count 0
set stream [open $::env(SCAN_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^chain \d+ } $line] } {
    incr chain_count
  } elseif { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    dict set listed $name 1
  }
}
close $stream

set on_chains [lsearch -all -inline -glob [dict keys $listed] spare_*]
set scan_pins [dict get $flop_faults scan_pins]
set flop_outputs [dict get $flop_faults output]
result [expr { $chain_count > 0 && [llength $on_chains] == 0 && [llength $scan_pins] == 0 \
  && [llength $flop_outputs] == 0 && [llength $flops] > 0 }] spare_scan \
  [format "%d spare flops, %d listed on the %d chains, %d SI/SE/D pins off the tie net, %d loaded outputs %s" \
    [llength $flops] [llength $on_chains] $chain_count [llength $scan_pins] [llength $flop_outputs] \
    [lrange [concat $on_chains $scan_pins $flop_outputs] 0 2]]

# The tie net check above leaves the tie cell as the only driver of a
# spare clock pin, so no clock buffer or port reaches it.
set clock_nets {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
set clock_pins [dict get $flop_faults clock]
result [expr { [llength $clock_pins] == 0 && [llength $clock_nets] == 0 && [llength $bad_nets] == 0 }] spare_clock \
  [format "%d of %d spare flops with CLK off the tie net, %d on a clock net, %d tie nets with another driver" \
    [llength $clock_pins] [llength $flops] [llength $clock_nets] [llength $bad_nets]]

# -----------------------------------------------------------------------------
# Dont touch and supplies
# -----------------------------------------------------------------------------

# The flops are left free on purpose, because a dont_touch flop stops the
# clock tree builder.
set fixed_count 0
set free_fixed {}
set free_flops 0
set free_nets {}
set unsupplied {}
foreach index $indices {
  dict for {suffix inst} [dict get $members $index] {
    if { [string match flop* $suffix] } {
      if { ![$inst isDoNotTouch] } {
        incr free_flops
      }
    } else {
      incr fixed_count
      if { ![$inst isDoNotTouch] } {
        lappend free_fixed [$inst getName]
      }
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
        lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set net [$block findNet spare_${index}_low]
  if { $net != "NULL" && ![$net isDoNotTouch] } {
    lappend free_nets [$net getName]
  }
}
result [expr { [llength $free_fixed] == 0 && [llength $free_nets] == 0 }] spare_dont_touch \
  [format "%d of %d gates and tie cells and %d of %d tie nets without dont_touch, %d of %d flops without it by design %s" \
    [llength $free_fixed] $fixed_count [llength $free_nets] $cluster_count $free_flops [llength $flops] \
    [lrange [concat $free_fixed $free_nets] 0 2]]
result [expr { [llength $unsupplied] == 0 }] spare_supplies \
  [format "%d spare supply pins off a supply net of their type %s" [llength $unsupplied] [lrange $unsupplied 0 3]]

# -----------------------------------------------------------------------------
# Sensor keep-out
# -----------------------------------------------------------------------------

# Halo box fields hold the margins on the west, south, east and north sides
set sensors [lmap inst [$block getInsts] { expr { [[$inst getMaster] getName] == "droop_sensor" ? $inst : [continue] } }]
set halo [expr { [llength $sensors] == 1 ? [[lindex $sensors 0] getHalo] : "NULL" }]
if { $halo == "NULL" } {
  result 0 spare_keepout "[llength $sensors] droop_sensor instances, expected 1 with a halo"
} else {
  set sensor [lindex $sensors 0]
  set footprint [$sensor getBBox]
  set keep_x0 [expr { [$footprint xMin] - [$halo xMin] }]
  set keep_y0 [expr { [$footprint yMin] - [$halo yMin] }]
  set keep_x1 [expr { [$footprint xMax] + [$halo xMax] }]
  set keep_y1 [expr { [$footprint yMax] + [$halo yMax] }]
  set inside {}
  foreach index $indices {
    foreach inst [dict values [dict get $members $index]] {
      set box [$inst getBBox]
      if { [$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1 } {
        lappend inside [$inst getName]
      }
    }
  }
  result [expr { [llength $inside] == 0 }] spare_keepout \
    [format "%d spare cells in (%.2f, %.2f) to (%.2f, %.2f) um, %s with its halo %s" [llength $inside] \
      [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1] [$sensor getName] [lrange $inside 0 3]]
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# In u = x + y and v = x - y the Manhattan distance is max(|du|, |dv|), so
# the distance from a point to the farthest cell centre of a cluster is
# exactly max(u - u_min, u_max - u, v - v_min, v_max - v) over its centres.
# On a row at height y that is max(x + a, b - x), with a and b below.
set extremes [dict create]
set centroids [dict create]
foreach index $complete {
  set us {}
  set vs {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [dict values [dict get $members $index]] {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    lappend us [expr { $x + $y }]
    lappend vs [expr { $x - $y }]
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  dict set extremes $index [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
    [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
  dict set centroids $index [list [expr { $sum_x / [llength $us] }] [expr { $sum_y / [llength $us] }]]
}

proc cluster_distance { extreme x y } {
  lassign $extreme u_min u_max v_min v_max
  set u [expr { $x + $y }]
  set v [expr { $x - $y }]
  return [expr { max($u - $u_min, $u_max - $u, $v - $v_min, $v_max - $v) }]
}

# Clusters that can be nearest somewhere in a bin. A cluster whose lowest
# distance over the bin exceeds some cluster's highest cannot be. Both
# bounds are taken at the corners, where each linear term has its extremes.
set bin [expr { 5 * $dbu }]
set core [$block getCoreArea]
set candidates [dict create]
proc bin_candidates { i j } {
  global candidates extremes bin core
  if { [dict exists $candidates $i,$j] } {
    return [dict get $candidates $i,$j]
  }
  set x0 [expr { [$core xMin] + $i * $bin }]
  set y0 [expr { [$core yMin] + $j * $bin }]
  set corners [list $x0 $y0 [expr { $x0 + $bin }] $y0 $x0 [expr { $y0 + $bin }] [expr { $x0 + $bin }] [expr { $y0 + $bin }]]
  set bounds {}
  set best_upper Inf
  dict for {index extreme} $extremes {
    lassign $extreme u_min u_max v_min v_max
    set upper -Inf
    set lower {Inf Inf Inf Inf}
    foreach {x y} $corners {
      set terms [list [expr { $x + $y - $u_min }] [expr { $u_max - $x - $y }] [expr { $x - $y - $v_min }] [expr { $v_max - $x + $y }]]
      set upper [expr { max($upper, [tcl::mathfunc::max {*}$terms]) }]
      set lower [lmap term $terms low $lower { expr { min($term, $low) } }]
    }
    lappend bounds [list $index [tcl::mathfunc::max {*}$lower]]
    set best_upper [expr { min($best_upper, $upper) }]
  }
  set found [lmap bound $bounds { expr { [lindex $bound 1] <= $best_upper ? [lindex $bound 0] : [continue] } }]
  dict set candidates $i,$j $found
  return $found
}

# Sample points on every row's centre line, where cell centres lie, at
# most 0.5 um apart and on both row ends
set reach [expr { $::spare_reach * $dbu }]
set step [expr { 0.5 * $dbu }]
set farthest -1.0
set farthest_at {}
set samples 0
set out_of_reach {}
set sample_points {}
if { [llength $complete] > 0 } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set x0 [$box xMin]
    set width [expr { [$box xMax] - $x0 }]
    set count [expr { max(1, int(ceil($width / $step))) }]
    set j [expr { int(($y - [$core yMin]) / $bin) }]
    set current_bin ""
    for { set k 0 } { $k <= $count } { incr k } {
      set x [expr { $x0 + double($k) * $width / $count }]
      set i [expr { int(($x - [$core xMin]) / $bin) }]
      if { $i != $current_bin } {
        set current_bin $i
        set terms {}
        foreach index [bin_candidates $i $j] {
          lassign [dict get $extremes $index] u_min u_max v_min v_max
          lappend terms $index [expr { max($y - $u_min, -$y - $v_min) }] [expr { max($u_max - $y, $v_max + $y) }]
        }
      }
      set nearest Inf
      set nearest_index ""
      foreach {index a b} $terms {
        set distance [expr { max($x + $a, $b - $x) }]
        if { $distance < $nearest } {
          set nearest $distance
          set nearest_index $index
        }
      }
      incr samples
      if { $nearest > $farthest } {
        set farthest $nearest
        set farthest_at [list $x $y $nearest_index]
      }
      if { $nearest > $reach } {
        lappend out_of_reach [list $x $y]
      }
      if { $k % 4 == 0 || $nearest > $reach } {
        lappend sample_points [list $x $y]
      }
    }
  }
}
if { $samples == 0 } {
  result 0 spare_reach "no complete cluster or no rows to sample"
} else {
  lassign $farthest_at x y index
  result [expr { [llength $out_of_reach] == 0 }] spare_reach \
    [format "farthest %.2f um (limit %.1f) at (%.2f, %.2f) um, from spare_%s, %d of %d points on %d rows out of reach" \
      [um $farthest] $::spare_reach [um $x] [um $y] $index [llength $out_of_reach] $samples \
      [llength [$block getRows]]]

  # The farthest point again, against every cluster without the bins
  set nearest Inf
  dict for {index extreme} $extremes {
    set nearest [expr { min($nearest, [cluster_distance $extreme $x $y]) }]
  }
  if { abs($nearest - $farthest) > 1e-6 } {
    result 0 spare_reach_bins [format "binned %.3f um against %.3f um from every cluster" [um $farthest] [um $nearest]]
  }
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

# Marks by rank: rows, macros, sensor, clusters, incomplete clusters, points
# out of reach
set die [$block getDieArea]
set columns 70
set lines 35
set cell_x [expr { double([$die dx]) / $columns }]
set cell_y [expr { double([$die dy]) / $lines }]
set ranks {" " 0 . 1 # 2 S 3 o 4 x 5 ! 6}
set grid [lrepeat $lines [lrepeat $columns " "]]
proc mark { x y symbol } {
  global grid die cell_x cell_y columns lines ranks
  set column [expr { min($columns - 1, max(0, int(($x - [$die xMin]) / $cell_x))) }]
  set line [expr { min($lines - 1, max(0, $lines - 1 - int(($y - [$die yMin]) / $cell_y))) }]
  set old [lindex $grid $line $column]
  if { [dict get $ranks $symbol] > [dict get $ranks $old] } {
    lset grid $line $column $symbol
  }
}
proc mark_box { box symbol } {
  global cell_x cell_y
  for { set x [expr { [$box xMin] + $cell_x / 2 }] } { $x < [$box xMax] } { set x [expr { $x + $cell_x }] } {
    for { set y [expr { [$box yMin] + $cell_y / 2 }] } { $y < [$box yMax] } { set y [expr { $y + $cell_y }] } {
      mark $x $y $symbol
    }
  }
  mark [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }] $symbol
}

foreach point $sample_points {
  mark {*}$point .
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    mark_box [$inst getBBox] [expr { [[$inst getMaster] getName] == "droop_sensor" ? "S" : "#" }]
  }
}
dict for {index centroid} $centroids {
  mark {*}$centroid o
}
foreach index $indices {
  if { $index ni $complete } {
    set inst [lindex [dict values [dict get $members $index]] 0]
    set box [$inst getBBox]
    mark [$box xMin] [$box yMin] x
  }
}
foreach point $out_of_reach {
  mark {*}$point !
}

puts ""
puts [format "      Die %.1f x %.1f um, one character %.2f x %.2f um, north up" \
  [um [$die dx]] [um [$die dy]] [um $cell_x] [um $cell_y]]
puts "      +[string repeat - $columns]+"
foreach line $grid {
  puts "      |[join $line {}]|"
}
puts "      +[string repeat - $columns]+"
puts "      o cluster   x incomplete cluster   ! out of reach   # macro   S sensor   . rows"
puts ""

exit [expr { $failures > 0 }]
