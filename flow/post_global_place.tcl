# =============================================================================
# post_global_place.tcl : stitch the scan chains by location
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

# Input that a buffer, inverter or clock gate passes on
proc through_pin { inst } {
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" && [regexp {^ICG} [[$inst getMaster] getName]] } {
    return $clock
  }
  if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set input [through_pin [$driver getInst]]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flop whose output reaches this pin through buffers and inverters only
proc source_flop { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[through_pin $inst] getNet]
  }
  return ""
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set domain [dict create]
set source [dict create]
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFHx} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 981 "$name is clocked from '$clock', not from clk or pclk"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend flops $clock [list $name $x $y]
  dict set domain $name $clock
  dict set source $name [source_flop [$inst findITerm D]]
}

# A synchronizer's first stage takes its D from a flop of the other domain,
# and its second stage takes D from the first.
set first_stage [dict create]
set second_stage [dict create]
dict for {name from} $source {
  if { $from == "" || ![dict exists $domain $from] } {
    continue
  }
  if { [dict get $domain $from] != [dict get $domain $name] } {
    dict set first_stage $name 1
  }
}
dict for {name from} $source {
  if { [dict exists $first_stage $from] && [dict get $domain $from] == [dict get $domain $name] } {
    dict set second_stage $from $name
  }
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

proc split_even { items count } {
  set total [llength $items]
  set groups {}
  for { set i 0 } { $i < $count } { incr i } {
    set from [expr { $i * $total / $count }]
    set to [expr { ($i + 1) * $total / $count - 1 }]
    lappend groups [lrange $items $from $to]
  }
  return $groups
}

# Bands run up and down in turn, an even number of them, so that a chain
# starts and ends at the south edge where the scan pins are.
proc snake { items } {
  set items [lsort -integer -index 1 $items]
  set width [expr { [lindex $items end 1] - [lindex $items 0 1] }]
  set bands [expr { 2 * max(1, round($width / [ord::microns_to_dbu 40.0])) }]
  set order {}
  set up 1
  foreach band [split_even $items $bands] {
    if { $up } {
      lappend order {*}[lsort -integer -increasing -index 2 $band]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $band]
    }
    set up [expr { !$up }]
  }
  return [lmap item $order { lindex $item 0 }]
}

# Pins are placed after this step, so chains follow their index unless the
# pins already stand on the edge.
proc pin_x { name index } {
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    if { [$bpin getPlacementStatus] != "NONE" } {
      return [[$bpin getBBox] xMin]
    }
  }
  return $index
}

set clock_chains 8

# Strips from west to east go to the clk chains in the order of their
# scan_in pins along the south edge.
set pins {}
for { set index 0 } { $index < $clock_chains } { incr index } {
  lappend pins [list $index [pin_x "scan_in\[$index\]" $index]]
}
set pins [lsort -integer -index 1 $pins]
set strips [split_even [lsort -integer -index 1 [dict get $flops clk]] $clock_chains]

# Length rule of the clk chains (Specification, Section 8.5). Chains that
# break it are still stitched, so that the flow goes on and the floorplan
# check reports the miss. Chain 8 holds every pclk flop.
set clock_flops [llength [dict get $flops clk]]
set clock_limit [expr { ($clock_flops + $clock_chains - 1) / $clock_chains }]
set lengths [lmap strip $strips { llength $strip }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $longest > $clock_limit || $longest - $shortest > 1 } {
  utl::warn FLW 982 "clk chains of $shortest to $longest flops, over ceil($clock_flops / $clock_chains) = $clock_limit\
    or more than one flop apart"
}

set chains [dict create]
foreach pin $pins strip $strips {
  dict set chains [lindex $pin 0] [snake $strip]
}
dict set chains 8 [snake [dict get $flops pclk]]

# No chain ends on a synchronizer's first stage. A first stage moves to just
# ahead of its own second stage where that is on the chain, and otherwise
# the last other flop moves to the end.
dict for {index chain} $chains {
  while { [dict exists $first_stage [lindex $chain end]] } {
    set last [lindex $chain end]
    set follower -1
    if { [dict exists $second_stage $last] } {
      set follower [lsearch -exact $chain [dict get $second_stage $last]]
    }
    if { $follower >= 0 } {
      set chain [linsert [lrange $chain 0 end-1] $follower $last]
      continue
    }
    set other [llength $chain]
    while { [incr other -1] >= 0 && [dict exists $first_stage [lindex $chain $other]] } {}
    if { $other < 0 } {
      utl::error FLW 987 "chain $index holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $other $other] [list [lindex $chain $other]]]
  }
  dict set chains $index $chain
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Port input net, past a port buffer if there is one
proc port_input_net { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set scan_enable [[[$block findInst [lindex [dict get $chains 0] 0]] findITerm SE] getNet]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain clock length gate, then one flop a line from scan_in to scan_out"

# Each scan port meets a buffer of its own, as the other ports do. The
# flow's port buffering leaves out inputs under case analysis, and the
# scan_out gates are added here, so both get their buffers in this step.
proc port_buffer { name vt } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt] $name]
  lappend ::scan_port_buffers $buffer
  return $buffer
}
set ::scan_port_buffers {}

dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  regexp {_ASAP7_75t_(\w+)$} [[[$block findInst [lindex $chain 0]] getMaster] getName] -> head_vt
  set previous [port_input_net "scan_in\[$index\]"]
  if { $previous == [[$block findBTerm "scan_in\[$index\]"] getNet] } {
    set buffer [port_buffer "scan_in_buffer_$index" $head_vt]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    [$buffer findITerm Y] connect $previous
    $buffer setLocation {*}[[$block findInst [lindex $chain 0]] getLocation]
    $buffer setPlacementStatus PLACED
  }
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low, and the tie cell gives way to the gate
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set load $port
  set driver [$net getFirstOutput]
  while { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [$net getFirstOutput]
  }
  if { $driver == "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 984 "scan_out\[$index\] is not tied low before stitching"
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 2 } {
    set net [odb::dbNet_create $block "scan_out_${index}_gated"]
    $load connect $net
  } else {
    odb::dbInst_destroy [$driver getInst]
  }

  set last [$block findInst [lindex $chain end]]
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> vt
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_$vt] "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  if { $load == $port } {
    set buffer [port_buffer "scan_out_buffer_$index" $vt]
    set gated [odb::dbNet_create $block "scan_out_${index}_ungated"]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    [$gate findITerm Y] connect $net
  }
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set clock [dict get $domain [lindex $chain 0]]
  puts $chain_file "chain $index $clock [llength $chain] [$gate getName]"
  foreach name $chain {
    puts $chain_file "  $name"
  }
  utl::info FLW 985 "scan chain $index: $clock, [llength $chain] flops"
}
close $chain_file

# The new port buffers are dont_touch, so that the buffer removal of
# timing-driven global placement (stage 3_3) leaves them in place, and
# flow/pre_cts.tcl releases them. Supplies are connected first, because
# global connection skips a dont_touch instance.
global_connect
foreach buffer $::scan_port_buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 974 "[llength $::scan_port_buffers] scan port buffers dont_touch"

utl::info FLW 986 "synchronizer first stages [dict size $first_stage]"
