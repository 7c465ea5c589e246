# =============================================================================
# spare_check.tcl : spare clusters complete, tied or used, and in reach
# =============================================================================

set failures 0
proc result { ok item figure } {
  global failures
  puts [format "%s  %-28s %s" [expr { $ok ? "PASS" : "FAIL" }] $item [string trimright $figure]]
  if { !$ok } {
    incr failures
  }
}

proc figure { item text } {
  puts [format "FIGURE %-27s %s" $item [string trimright $text]]
}

foreach name {ODB SCAN_CHAINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    result 0 inputs "$name is not set or does not exist"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow spares.tcl]
source [file join [file dirname [info script]] used_spares.tcl]
if { [catch { used_spares_read } used_spares] } {
  result 0 spare_used_list $used_spares
  exit 1
}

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

# -----------------------------------------------------------------------------
# List of used spares
# -----------------------------------------------------------------------------

# Every listed name must be a gate or flop of the mix, on the listed master
# and in the listed cluster. The tie cells are never listed.
set absent {}
set wrong_master {}
set wrong_cluster {}
dict for {name fields} $used_spares {
  lassign $fields master cluster role
  regexp {^spare_(\d+)_(\w+)$} $name -> index suffix
  set index [scan $index %d]
  if { $suffix == "tie" || ![dict exists $members $index $suffix] } {
    lappend absent $name
  } elseif { [[[dict get $members $index $suffix] getMaster] getName] != $master } {
    lappend wrong_master "$name is [[[dict get $members $index $suffix] getMaster] getName]"
  } elseif { $cluster != $index } {
    lappend wrong_cluster "$name listed in $cluster"
  }
}
if { ![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) == "" } {
  result 1 spare_used_list "USED_SPARES not set, every spare taken as unused"
} else {
  result [expr { [llength $absent] + [llength $wrong_master] + [llength $wrong_cluster] == 0 }] spare_used_list \
    [format "%d used spares in %s, %d not spares of the mix, %d on another master, %d in another cluster %s" \
      [dict size $used_spares] [file tail $::env(USED_SPARES)] [llength $absent] [llength $wrong_master] [llength $wrong_cluster] \
      [join [lrange [concat $absent $wrong_master $wrong_cluster] 0 2] {; }]]
}

proc is_used { inst } {
  global used_spares
  return [dict exists $used_spares [$inst getName]]
}

# Clusters with a spare still unused
set open_clusters [dict create]
dict for {index cells} $members {
  dict for {suffix inst} $cells {
    if { $suffix != "tie" && ![is_used $inst] } {
      dict set open_clusters $index 1
    }
  }
}

# A cluster is complete with every cell of the mix on its master, placed,
# and its tie net present while a spare of the cluster is unused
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
  if { [$block findNet spare_${index}_low] == "NULL" && [dict exists $open_clusters $index] } {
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
set total_used 0
set spares_found 0
set left [dict create]
puts [format "      %-8s %-22s %11s %8s %6s %6s" type master "per cluster" found used left]
foreach {type master count} [concat $::spare_mix [list tie $::spare_tie_master 1]] {
  set found 0
  set used_count 0
  dict for {index cells} $members {
    for { set n 0 } { $n < $count } { incr n } {
      set suffix [expr { $type == "tie" ? "tie" : "$type$n" }]
      if { [dict exists $cells $suffix] && [[[dict get $cells $suffix] getMaster] getName] == $master } {
        incr found
        if { [is_used [dict get $cells $suffix]] } {
          incr used_count
        }
      }
    }
  }
  puts [format "      %-8s %-22s %11d %8d %6d %6d" $type $master $count $found $used_count [expr { $found - $used_count }]]
  incr total_per_cluster $count
  incr total_found $found
  incr total_used $used_count
  if { $type != "tie" } {
    dict set left $type [expr { $found - $used_count }]
    incr spares_found $found
  }
}
puts [format "      %-8s %-22s %11d %8d %6d %6d (%.2f %% of %d cells other than fill and taps)" \
  total "" $total_per_cluster $total_found $total_used [expr { $total_found - $total_used }] \
  [expr { 100.0 * $total_found / $logic_cells }] $logic_cells]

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
# driver and no port. A cluster whose spares are all used needs none.
set bad_nets {}
foreach index $indices {
  set net [$block findNet spare_${index}_low]
  set cells [dict get $members $index]
  if { $net == "NULL" && ![dict exists $open_clusters $index] } {
    continue
  }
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
    [llength $bad_nets] [dict size $open_clusters] [join [lrange $bad_nets 0 2] {; }]]

# Unused spares stay on the tie net with their outputs open, and the used
# ones are judged further down
set inputs 0
set loose_inputs {}
set outputs 0
set loaded_outputs {}
set flop_faults [dict create scan_pins {} clock {} output {}]
set flops {}
set flop_count 0
set used_cells {}
set used_flops {}
foreach index $indices {
  set tie_net [$block findNet spare_${index}_low]
  dict for {suffix inst} [dict get $members $index] {
    if { $suffix == "tie" } {
      continue
    }
    set flop [string match flop* $suffix]
    if { $flop } {
      incr flop_count
    }
    if { [is_used $inst] } {
      lappend used_cells $inst
      if { $flop } {
        lappend used_flops $inst
      }
      continue
    }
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
  [format "%d of %d inputs of unused spares off their cluster's tie net %s" \
    [llength $loose_inputs] $inputs [lrange $loose_inputs 0 3]]
result [expr { [llength $loaded_outputs] == 0 }] spare_outputs_open \
  [format "%d of %d outputs of unused spares with a load %s" [llength $loaded_outputs] $outputs [lrange $loaded_outputs 0 3]]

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

set on_chains [lmap name [lsearch -all -inline -glob [dict keys $listed] spare_*] {
  expr { [dict exists $used_spares $name] ? [continue] : $name }
}]
set scan_pins [dict get $flop_faults scan_pins]
set flop_outputs [dict get $flop_faults output]
result [expr { $chain_count > 0 && [llength $on_chains] == 0 && [llength $scan_pins] == 0 \
  && [llength $flop_outputs] == 0 && $flop_count > 0 }] spare_scan \
  [format "%d unused spare flops, %d listed on the %d chains, %d SI/SE/D pins off the tie net, %d loaded outputs %s" \
    [llength $flops] [llength $on_chains] $chain_count [llength $scan_pins] [llength $flop_outputs] \
    [lrange [concat $on_chains $scan_pins $flop_outputs] 0 2]]

# The tie net check above leaves the tie cell as the only driver of an
# unused spare's clock pin, so no clock buffer or port reaches it.
set clock_nets {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
    lappend clock_nets [$net getName]
  }
}
set clock_pins [dict get $flop_faults clock]
result [expr { [llength $clock_pins] == 0 && [llength $clock_nets] == 0 && [llength $bad_nets] == 0 }] spare_clock \
  [format "%d of %d unused spare flops with CLK off the tie net, %d on a clock net, %d tie nets with another driver" \
    [llength $clock_pins] [llength $flops] [llength $clock_nets] [llength $bad_nets]]

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

# A tie net is a spare tie net, a net that a tie cell drives, or a supply
proc tied { net } {
  if { [string match spare_*_low [$net getName]] || [$net getSigType] in {POWER GROUND} } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] && ([$master getType] in {CORE_TIELOW CORE_TIEHIGH} \
      || [regexp {^TIE(LO|HI)} [$master getName]]) } {
      return 1
    }
  }
  return 0
}

proc driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {INPUT INOUT} } {
      return 1
    }
  }
  return 0
}

# Input pins and output ports on a net, other than the given pin
proc load_count { net iterm } {
  set count 0
  foreach other [$net getITerms] {
    if { $other != $iterm && [$other isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {OUTPUT INOUT} } {
      incr count
    }
  }
  return $count
}

set off_logic {}
set unloaded {}
set still_fixed {}
foreach inst $used_cells {
  set name [$inst getName]
  if { [$inst isDoNotTouch] } {
    lappend still_fixed $name
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $net == "NULL" } {
        lappend off_logic "$name/$pin open"
      } elseif { [tied $net] } {
        lappend off_logic "$name/$pin on [$net getName]"
      } elseif { ![driven $net] } {
        lappend off_logic "$name/$pin on undriven [$net getName]"
      }
    } elseif { [$iterm isOutputSignal] } {
      if { $net == "NULL" || [load_count $net $iterm] == 0 } {
        lappend unloaded "$name/$pin"
      }
    }
  }
}
result [expr { [llength $off_logic] + [llength $unloaded] + [llength $still_fixed] == 0 }] spare_used_logic \
  [format "%d used spares, %d inputs off a logic net, %d outputs without a load, %d still dont_touch %s" \
    [llength $used_cells] [llength $off_logic] [llength $unloaded] [llength $still_fixed] \
    [join [lrange [concat $off_logic $unloaded $still_fixed] 0 2] {; }]]

# Nets of the clk tree, from the port through clock buffers and the clock
# pins of clock gates
set tree [dict create]
set clock_port [$block findBTerm clk]
set pending [expr { $clock_port == "NULL" ? {} : [list [$clock_port getNet]] }]
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { $net == "NULL" || [dict exists $tree [$net getName]] } {
    continue
  }
  dict set tree [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || !([regexp {^BUF} $master] \
      || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] == "CLK")) } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] } {
        lappend pending [$output getNet]
      }
    }
  }
}

# Port behind a pin through buffers
proc buffered_origin { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set inputs [lmap input [[$driver getInst] getITerms] { expr { [$input isInputSignal] ? $input : [continue] } }]
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set off_chains {}
set off_tree {}
set off_enable {}
foreach inst $used_flops {
  set name [$inst getName]
  if { ![dict exists $listed $name] } {
    lappend off_chains "$name off the chains"
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver == "NULL" || ![dict exists $tree [$net getName]] || [llength [$net getBTerms]] > 0 \
    || [$net isDoNotTouch] || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]] } {
    lappend off_tree "$name/CLK on [expr { $net == "NULL" ? "no net" : [$net getName] }]"
  }
  if { [buffered_origin [$inst findITerm SE]] != "scan_en" } {
    lappend off_enable "$name/SE off scan_en"
  }
}
result [expr { [llength $off_chains] + [llength $off_tree] + [llength $off_enable] == 0 }] spare_used_flop \
  [format "%d used spare flops, %d off the chains, %d with CLK off the clk tree (%d nets), %d with SE off scan_en %s" \
    [llength $used_flops] [llength $off_chains] [llength $off_tree] [dict size $tree] [llength $off_enable] \
    [join [lrange [concat $off_chains $off_tree $off_enable] 0 2] {; }]]

# -----------------------------------------------------------------------------
# Dont touch and supplies
# -----------------------------------------------------------------------------

# The flops are left free on purpose, because a dont_touch flop stops the
# clock tree builder. Used spares and the tie cell of a cluster with every
# spare used are judged above or not at all.
set fixed_count 0
set free_fixed {}
set free_flops 0
set tie_nets 0
set free_nets {}
set unsupplied {}
foreach index $indices {
  set open [dict exists $open_clusters $index]
  dict for {suffix inst} [dict get $members $index] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type) } {
        lappend unsupplied "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if { [is_used $inst] || ($suffix == "tie" && !$open) } {
      continue
    }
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
  }
  set net [$block findNet spare_${index}_low]
  if { $open && $net != "NULL" } {
    incr tie_nets
    if { ![$net isDoNotTouch] } {
      lappend free_nets [$net getName]
    }
  }
}
result [expr { [llength $free_fixed] == 0 && [llength $free_nets] == 0 }] spare_dont_touch \
  [format "%d of %d unused gates and tie cells and %d of %d tie nets without dont_touch, %d of %d unused flops without it by design %s" \
    [llength $free_fixed] $fixed_count [llength $free_nets] $tie_nets $free_flops [llength $flops] \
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
# On a row at height y that is max(x + a, b - x), with a and b below. A
# single cell is a cluster with u_min = u_max and v_min = v_max.
proc extremes_of { insts } {
  set us {}
  set vs {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    lappend us [expr { $x + $y }]
    lappend vs [expr { $x - $y }]
  }
  return [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
    [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}

# Complete clusters, and after a metal-only release those with every
# spare unused
set unused_complete {}
foreach index $complete {
  set used_count 0
  foreach inst [dict values [dict get $members $index]] {
    incr used_count [is_used $inst]
  }
  if { $used_count == 0 } {
    lappend unused_complete $index
  }
}
set judged [expr { [dict size $used_spares] == 0 }]
set extremes [dict create]
set centroids [dict create]
foreach index $complete {
  set insts [dict values [dict get $members $index]]
  if { $judged || $index in $unused_complete } {
    dict set extremes $index [extremes_of $insts]
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  dict set centroids $index [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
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
proc bin_candidates { extremes i j } {
  global bin core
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
  return [lmap bound $bounds { expr { [lindex $bound 1] <= $best_upper ? [lindex $bound 0] : [continue] } }]
}

# Sample points on every row's centre line, where cell centres lie, at
# most 0.5 um apart and on both row ends. Returns the farthest distance,
# its point and nearest key, the points beyond the reach, the sample
# count, and every fourth point for the map.
set reach [expr { $::spare_reach * $dbu }]
set step [expr { 0.5 * $dbu }]
proc reach_scan { extremes } {
  global block core bin step reach
  set candidates [dict create]
  set farthest -1.0
  set farthest_at {}
  set samples 0
  set beyond {}
  set points {}
  if { [dict size $extremes] == 0 } {
    return [list $farthest $farthest_at $beyond $samples $points]
  }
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
        if { ![dict exists $candidates $i,$j] } {
          dict set candidates $i,$j [bin_candidates $extremes $i $j]
        }
        set terms {}
        foreach index [dict get $candidates $i,$j] {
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
        lappend beyond [list $x $y]
      }
      if { $k % 4 == 0 || $nearest > $reach } {
        lappend points [list $x $y]
      }
    }
  }
  return [list $farthest $farthest_at $beyond $samples $points]
}

# The farthest point again, against every entry without the bins
proc check_bins { extremes farthest x y } {
  set nearest Inf
  dict for {index extreme} $extremes {
    set nearest [expr { min($nearest, [cluster_distance $extreme $x $y]) }]
  }
  if { abs($nearest - $farthest) > 1e-6 } {
    result 0 spare_reach_bins [format "binned %.3f um against %.3f um from every entry" [um $farthest] [um $nearest]]
  }
}

lassign [reach_scan $extremes] farthest farthest_at out_of_reach samples sample_points
lassign $farthest_at x y index
if { $judged } {
  if { $samples == 0 } {
    result 0 spare_reach "no complete cluster or no rows to sample"
  } else {
    result [expr { [llength $out_of_reach] == 0 }] spare_reach \
      [format "farthest %.2f um (limit %.1f) at (%.2f, %.2f) um, from spare_%s, %d of %d points on %d rows out of reach" \
        [um $farthest] $::spare_reach [um $x] [um $y] $index [llength $out_of_reach] $samples \
        [llength [$block getRows]]]
    check_bins $extremes $farthest $x $y
  }
} else {
  # A metal-only release cannot add spares, so what is left is reported
  # and not held to the reach
  figure spare_left [format "%d of %d spares unused: %s" [tcl::mathop::+ {*}[dict values $left]] $spares_found \
    [join [lmap {type count} $left { list $type $count }] {, }]]
  figure spare_left_clusters [format "%d of %d clusters complete with every spare unused" \
    [llength $unused_complete] $cluster_count]
  if { $samples == 0 } {
    figure spare_reach "no complete cluster with every spare unused"
  } else {
    figure spare_reach \
      [format "farthest %.2f um from a complete unused cluster at (%.2f, %.2f) um, from spare_%s, %d of %d points beyond %.1f um" \
        [um $farthest] [um $x] [um $y] $index [llength $out_of_reach] $samples $::spare_reach]
    check_bins $extremes $farthest $x $y
  }

  # Farthest point from an unused spare of each type
  foreach {type master count} $::spare_mix {
    set cells [dict create]
    dict for {index cluster_cells} $members {
      dict for {suffix inst} $cluster_cells {
        if { [regexp "^${type}\\d+\$" $suffix] && ![is_used $inst] } {
          dict set cells [$inst getName] [extremes_of [list $inst]]
        }
      }
    }
    lassign [reach_scan $cells] type_farthest type_at type_beyond type_samples
    if { $type_samples == 0 } {
      figure spare_reach_$type "no unused $type left"
      continue
    }
    lassign $type_at type_x type_y type_name
    figure spare_reach_$type [format "farthest %.2f um from an unused %s at (%.2f, %.2f) um, from %s, %d points beyond %.1f um" \
      [um $type_farthest] $type [um $type_x] [um $type_y] $type_name [llength $type_beyond] $::spare_reach]
    check_bins $cells $type_farthest $type_x $type_y
  }
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

# Marks by rank: rows, macros, sensor, clusters, clusters with used spares,
# incomplete clusters, points out of reach
set die [$block getDieArea]
set columns 70
set lines 35
set cell_x [expr { double([$die dx]) / $columns }]
set cell_y [expr { double([$die dy]) / $lines }]
set ranks {" " 0 . 1 # 2 S 3 o 4 u 5 x 6 ! 7}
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
  mark {*}$centroid [expr { $index in $unused_complete ? "o" : "u" }]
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
puts "      o cluster   u cluster with used spares   x incomplete cluster   ! out of reach"
puts "      # macro   S sensor   . rows"
puts ""

exit [expr { $failures > 0 }]
