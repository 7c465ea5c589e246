# =============================================================================
# trace_slack.tcl : slack changes between two routed databases
# =============================================================================

# OpenROAD holds one design per session. Without TRACE_SIDE the script
# drives: it runs itself on each database in a process of its own, first
# for endpoint slacks and wires, then for the paths to trace, and compares
# the text files that those runs write into TRACE_WORK.

set trace_script [file normalize [info script]]

proc trace_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set work        [trace_setting TRACE_WORK "[file rootname $::env(TRACE_REPORT)]_work"]
set corners     [trace_setting TRACE_CORNERS $::env(CORNERS)]
set threshold   [trace_setting TRACE_THRESHOLD 2.0]
set worst_count [trace_setting TRACE_WORST 20]
set path_count  [trace_setting TRACE_PATHS 20]
set checks      {max min}

# The database escapes brackets in names and STA does not
proc trace_name { name } {
  return [regsub -all {\\(.)} $name {\1}]
}
array set check_name {max setup min hold}

# Shapes of a routed wire: a checksum of the sorted segments, vias and
# patches, the length per layer in DBU, the via count and the bounding box.
proc trace_wire { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set lengths [dict create]
  set vias 0
  set last {}
  set box {}
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [expr { $op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext] }] 0 1]
      set layer [[$decoder getLayer] getName]
      lassign $point x y
      if { $box eq {} } {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
      }
      if { $last ne {} } {
        lassign $last xl yl
        dict incr lengths $layer [expr { abs($x - $xl) + abs($y - $yl) }]
        lappend shapes [list S $layer {*}[lsort -integer [list $xl $x]] {*}[lsort -integer [list $yl $y]]]
      }
      set last $point
    } elseif { $op == $::odb::dbWireDecoder_VIA } {
      incr vias
      lappend shapes [list V [[$decoder getVia] getName] {*}$last]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA } {
      incr vias
      lappend shapes [list V [[$decoder getTechVia] getName] {*}$last]
    } elseif { $op == $::odb::dbWireDecoder_RECT } {
      # The decoder gives a patch's offsets only through output arguments,
      # so a patch is known by its layer and anchor point.
      lappend shapes [list R [[$decoder getLayer] getName] {*}$last]
    } elseif { $op <= $::odb::dbWireDecoder_VWIRE } {
      set last {}
    }
  }
  $decoder -delete
  return [list [zlib crc32 [join [lsort $shapes] "\n"]] [lsort -stride 2 -index 0 $lengths] $vias $box]
}

if { [info exists ::env(TRACE_SIDE)] } {

  # ===========================================================================
  # One database
  # ===========================================================================

  set side $::env(TRACE_SIDE)
  set key  [string toupper $side]
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(TRACE_${key}_ODB)
  source $::env(LAYER_PARASITICS_FILE)

  # A mode's SDC takes its port budgets from the mean clock arrival, so it
  # is read after the parasitics with the tree marked built, as sign-off
  # reads it. The flow's SDC is read first, as the ECO session reads it.
  if { [trace_setting TRACE_SDC_LAST 0] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(TRACE_${key}_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(TRACE_SDC)
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $::env(TRACE_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(TRACE_${key}_SPEF)
    }
  }

  # The flow's ECO session adds the scan inputs' shift-mode hold budgets,
  # which its SDC leaves out.
  if { [trace_setting TRACE_SCAN_BUDGETS 0] } {
    source [file join [file dirname $trace_script] .. eco_common.tcl]
    eco_scan_budgets
  }
  set block [ord::get_db_block]

  if { $::env(TRACE_STEP) eq "state" } {

    # -------------------------------------------------------------------------
    # Endpoint slacks per corner
    # -------------------------------------------------------------------------

    set stream [open $work/${side}_endpoints.txt w]
    sta::redirect_string_begin
    report_parasitic_annotation
    puts $stream [list annotation [join [split [string trim [sta::redirect_string_end]] "\n"] "; "]]
    foreach check $checks {
      puts $stream [list worst all $check [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
    }
    foreach corner $corners {
      foreach check $checks {
        puts $stream [list worst $corner $check [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]]
        set worst [dict create]
        foreach end [find_timing_paths -corner $corner -path_delay $check -group_path_count 100000000] {
          set slack [get_property $end slack]
          if { ![string is double -strict $slack] } {
            continue
          }
          set pin [get_full_name [get_property $end endpoint]]
          if { ![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0] } {
            dict set worst $pin [list $slack [get_full_name [get_property $end startpoint]]]
          }
        }
        dict for {pin value} $worst {
          puts $stream [list end $corner $check $pin {*}$value]
        }
      }
    }
    puts $stream done
    close $stream

    # -------------------------------------------------------------------------
    # Wires and pins of every signal net
    # -------------------------------------------------------------------------

    set stream [open $work/${side}_wires.txt w]
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [trace_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [trace_name [$bterm getName]]
      }
      set wire [$net getWire]
      set shape [expr { $wire eq "NULL" ? [list none {} 0 {}] : [trace_wire $wire] }]
      set rule [$net getNonDefaultRule]
      set rule [expr { $rule eq "NULL" ? "-" : [$rule getName] }]
      puts $stream [list [trace_name [$net getName]] [$net getSigType] $rule {*}$shape [lsort $pins]]
    }
    puts $stream done
    close $stream

    # -------------------------------------------------------------------------
    # Cells on signal nets
    # -------------------------------------------------------------------------

    # Fill and tap cells are left out: the fill is placed again after every
    # ECO route.
    set stream [open $work/${side}_cells.txt w]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          puts $stream [list [trace_name [$inst getName]] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
          break
        }
      }
    }
    puts $stream [list dbu [$block getDbUnitsPerMicron]]
    puts $stream done
    close $stream

  } else {

    # -------------------------------------------------------------------------
    # Paths to the traced endpoints
    # -------------------------------------------------------------------------

    set stream [open $work/${side}_paths.txt w]
    set list [open $work/trace_list.txt]
    foreach entry [split [string trim [read $list]] "\n"] {
      lassign $entry corner check endpoint
      set pin [sta::find_pin $endpoint]
      if { $pin eq "NULL" } {
        set pin {}
        foreach port [get_ports *] {
          if { [get_full_name $port] eq $endpoint } {
            set pin $port
          }
        }
      }
      puts $stream [list @@ $corner $check $endpoint]
      if { $pin eq "NULL" || $pin eq {} } {
        puts $stream "no such endpoint"
        continue
      }
      sta::redirect_string_begin
      report_checks -to $pin -corner $corner -path_delay $check -format full_clock_expanded \
        -fields {slew cap net fanout input_pins} -digits 3
      puts $stream [sta::redirect_string_end]
    }
    close $list
    puts $stream [list @@ done]
    close $stream
  }

} else {

  # ===========================================================================
  # Driver
  # ===========================================================================

  foreach name {TRACE_BEFORE_ODB TRACE_BEFORE_SPEF TRACE_AFTER_ODB TRACE_AFTER_SPEF TRACE_SDC} {
    if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
      utl::error FLW 930 "trace: $name is not set or not readable"
    }
  }
  file mkdir $work
  set threads [trace_setting TRACE_THREADS [trace_setting NUM_CORES 2]]
  set times {}

  proc trace_run { side step output } {
    global work threads trace_script times
    set log $work/${side}_$step.log
    set start [clock seconds]
    if { [catch { exec env TRACE_SIDE=$side TRACE_STEP=$step TRACE_WORK=$work openroad -exit -no_init -no_splash \
                    -threads $threads $trace_script >& $log }] } {
      utl::error FLW 931 "trace: the $step run on the $side database failed, see $log"
    }
    if { [catch { exec tail -n 1 $work/$output } last] || ![string match "*done" $last] } {
      utl::error FLW 932 "trace: the $step run on the $side database wrote no complete $output, see $log"
    }
    lappend times "$side $step [expr { [clock seconds] - $start }] s"
  }

  proc trace_lines { file } {
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    return [lrange $lines 0 end-1]
  }

  proc shown { value } {
    if { $value eq {} } {
      return --
    }
    return $value
  }

  proc signed { value } {
    if { $value eq {} } {
      return ""
    }
    return [format %+.3f $value]
  }

  proc ps { value } {
    if { $value eq {} } {
      return --
    }
    return [format %.2f $value]
  }

  # ---------------------------------------------------------------------------
  # Slacks, wires and cells of both databases
  # ---------------------------------------------------------------------------

  foreach side {before after} {
    trace_run $side state ${side}_endpoints.txt
    foreach kind {wires cells} {
      if { [catch { exec tail -n 1 $work/${side}_$kind.txt } last] || $last ne "done" } {
        utl::error FLW 932 "trace: the state run on the $side database wrote no complete ${side}_$kind.txt"
      }
    }
  }

  foreach side {before after} {
    set worst($side) [dict create]
    set ends($side) [dict create]
    foreach line [trace_lines $work/${side}_endpoints.txt] {
      if { [lindex $line 0] eq "annotation" } {
        set annotation($side) [lindex $line 1]
      } elseif { [lindex $line 0] eq "worst" } {
        dict set worst($side) [lindex $line 1] [lindex $line 2] [lindex $line 3]
      } else {
        lassign $line - corner check pin slack start
        dict set ends($side) $corner $check $pin [list $slack $start]
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Endpoints that moved, and the list to trace
  # ---------------------------------------------------------------------------

  set trace [open $work/trace_list.txt w]
  set traced {}
  foreach corner $corners {
    foreach check $checks {
      set before [dict get $ends(before) $corner $check]
      set after  [dict get $ends(after) $corner $check]
      set moved {}
      set only_before 0
      set only_after 0
      dict for {pin value} $after {
        if { ![dict exists $before $pin] } {
          incr only_after
          continue
        }
        set delta [expr { [lindex $value 0] - [lindex [dict get $before $pin] 0] }]
        if { abs($delta) > $threshold } {
          lappend moved [list $pin $delta]
        }
      }
      dict for {pin value} $before {
        if { ![dict exists $after $pin] } {
          incr only_before
        }
      }
      set moved [lsort -real -decreasing -index 1 [lmap item $moved { list [lindex $item 0] [expr { abs([lindex $item 1]) }] }]]
      set ranked($corner,$check,before) [lsort -real -index 1 [lmap {pin value} $before { list $pin [lindex $value 0] }]]
      set ranked($corner,$check,after)  [lsort -real -index 1 [lmap {pin value} $after { list $pin [lindex $value 0] }]]
      set moved_list($corner,$check) $moved
      set only($corner,$check) [list $only_before $only_after]

      set chosen [list [lindex $ranked($corner,$check,before) 0 0] [lindex $ranked($corner,$check,after) 0 0]]
      foreach item [lrange $moved 0 [expr { $path_count - 1 }]] {
        lappend chosen [lindex $item 0]
      }
      foreach pin [lsort -unique $chosen] {
        if { [dict exists $before $pin] && [dict exists $after $pin] } {
          puts $trace [list $corner $check $pin]
          lappend traced [list $corner $check $pin]
        }
      }
    }
  }
  close $trace

  foreach side {before after} {
    trace_run $side paths ${side}_paths.txt
  }

  # ---------------------------------------------------------------------------
  # Cells and wires compared
  # ---------------------------------------------------------------------------

  foreach side {before after} {
    set cells($side) [dict create]
    foreach line [trace_lines $work/${side}_cells.txt] {
      if { [lindex $line 0] eq "dbu" } {
        set dbu [lindex $line 1]
      } else {
        dict set cells($side) [lindex $line 0] [lrange $line 1 end]
      }
    }
    set wires($side) [dict create]
    foreach line [trace_lines $work/${side}_wires.txt] {
      dict set wires($side) [lindex $line 0] [lrange $line 1 end]
    }
  }

  set cell_changes [dict create added {} removed {} moved {} resized {}]
  set changed_cells [dict create]
  dict for {name value} $cells(after) {
    if { ![dict exists $cells(before) $name] } {
      dict lappend cell_changes added $name
      dict set changed_cells $name [lrange $value 1 2]
      continue
    }
    set old [dict get $cells(before) $name]
    if { [lindex $old 0] ne [lindex $value 0] } {
      dict lappend cell_changes resized $name
      dict set changed_cells $name [lrange $value 1 2]
    }
    if { [lrange $old 1 end] ne [lrange $value 1 end] } {
      dict lappend cell_changes moved $name
      dict set changed_cells $name [lrange $value 1 2]
    }
  }
  dict for {name value} $cells(before) {
    if { ![dict exists $cells(after) $name] } {
      dict lappend cell_changes removed $name
      dict set changed_cells $name [lrange $value 1 2]
    }
  }

  # Net classes: eco (new, removed, other pins, or on a changed cell),
  # rerouted (untouched, other shapes) and same.
  set class [dict create]
  set counts [dict create eco 0 eco_kept 0 rerouted 0 same 0]
  set rerouted {}
  set layer_delta [dict create]
  set via_delta 0
  foreach name [lsort -unique [concat [dict keys $wires(before)] [dict keys $wires(after)]]] {
    if { ![dict exists $wires(before) $name] || ![dict exists $wires(after) $name] } {
      dict set class $name eco
      dict incr counts eco
      continue
    }
    lassign [dict get $wires(before) $name] type rule crc_b lengths_b vias_b box_b pins_b
    lassign [dict get $wires(after) $name]  -    -    crc_a lengths_a vias_a box_a pins_a
    set touched [expr { $pins_b ne $pins_a }]
    foreach pin $pins_a {
      if { [dict exists $changed_cells [string range $pin 0 [string last / $pin]-1]] } {
        set touched 1
      }
    }
    set same [expr { $crc_b eq $crc_a && $lengths_b eq $lengths_a && $vias_b == $vias_a }]
    if { $touched } {
      dict set class $name eco
      dict incr counts [expr { $same ? "eco_kept" : "eco" }]
    } elseif { $same } {
      dict set class $name same
      dict incr counts same
    } else {
      dict set class $name rerouted
      dict incr counts rerouted
      lappend rerouted $name
      foreach layer [lsort -unique [concat [dict keys $lengths_b] [dict keys $lengths_a]]] {
        set delta [expr { ([dict exists $lengths_a $layer] ? [dict get $lengths_a $layer] : 0)
                          - ([dict exists $lengths_b $layer] ? [dict get $lengths_b $layer] : 0) }]
        dict incr layer_delta $layer $delta
      }
      incr via_delta [expr { $vias_a - $vias_b }]
    }
  }

  proc trace_wire_delta { name } {
    global wires dbu
    if { ![dict exists $wires(before) $name] || ![dict exists $wires(after) $name] } {
      return "new or removed net"
    }
    lassign [dict get $wires(before) $name] - - crc_b lengths_b vias_b
    lassign [dict get $wires(after) $name]  - - crc_a lengths_a vias_a
    set parts {}
    foreach layer [lsort -unique [concat [dict keys $lengths_b] [dict keys $lengths_a]]] {
      set delta [expr { ([dict exists $lengths_a $layer] ? [dict get $lengths_a $layer] : 0)
                        - ([dict exists $lengths_b $layer] ? [dict get $lengths_b $layer] : 0) }]
      if { $delta != 0 } {
        lappend parts [format "%s %+.3f" $layer [expr { double($delta) / $dbu }]]
      }
    }
    if { $vias_a != $vias_b } {
      lappend parts [format "vias %+d" [expr { $vias_a - $vias_b }]]
    }
    if { $parts eq {} && $crc_a ne $crc_b } {
      lappend parts "same lengths, other shapes"
    }
    return [expr { $parts eq {} ? "unchanged" : [join $parts ", "] }]
  }

  # Gap from a net's wires to the nearest changed cell, in um.
  proc trace_gap { name } {
    global wires changed_cells dbu
    set boxes {}
    foreach side {before after} {
      set box [lindex [dict get $wires($side) $name] 5]
      if { $box ne {} } {
        lappend boxes $box
      }
    }
    set gap {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      dict for {cell location} $changed_cells {
        lassign $location x y
        set dx [expr { max(0, max($x0 - $x, $x - $x1)) }]
        set dy [expr { max(0, max($y0 - $y, $y - $y1)) }]
        set distance [expr { double(max($dx, $dy)) / $dbu }]
        if { $gap eq {} || $distance < $gap } {
          set gap $distance
        }
      }
    }
    return $gap
  }

  # ---------------------------------------------------------------------------
  # Parasitics of the traced nets
  # ---------------------------------------------------------------------------

  # SPEF per net: total and coupling capacitance in fF, resistance in ohm,
  # and the coupling to each other net.
  proc trace_spef { file wanted } {
    set stream [open $file]
    fconfigure $stream -buffersize 4194304
    set names [dict create]
    set owner [dict create]
    set nets [dict create]
    set c_scale 1000.0
    set r_scale 1.0
    set section header
    set current {}
    set index {}
    while { [gets $stream line] >= 0 } {
      if { [string index $line 0] eq "*" } {
        set fields [regexp -inline -all {\S+} $line]
        switch -- [lindex $fields 0] {
          *C_UNIT {
            set c_scale [expr { [lindex $fields 1] * [dict get {PF 1e3 FF 1.0 NF 1e6} [lindex $fields 2]] }]
          }
          *R_UNIT {
            set r_scale [expr { [lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $fields 2]] }]
          }
          *NAME_MAP { set section map }
          *PORTS { set section ports }
          *D_NET {
            set section conn
            set index [lindex $fields 1]
            set name [expr { [dict exists $names $index] ? [dict get $names $index] : [trace_name $index] }]
            set current [expr { [dict exists $wanted $name] ? $name : {} }]
            if { $current ne {} } {
              dict set nets $name [dict create index $index total [expr { [lindex $fields 2] * $c_scale }] \
                coupled 0.0 res 0.0 pairs {}]
            }
          }
          *CONN { set section conn }
          *CAP { set section cap }
          *RES { set section res }
          *I - *P {
            dict set owner [lindex $fields 1] $index
          }
          *END {
            set section none
            set current {}
          }
          default {
            if { $section eq "map" } {
              dict set names [lindex $fields 0] [trace_name [lindex $fields 1]]
            }
          }
        }
      } elseif { $current ne {} && [string is digit -strict [string index $line 0]] } {
        set fields [regexp -inline -all {\S+} $line]
        if { $section eq "cap" && [llength $fields] == 4 } {
          set value [expr { [lindex $fields 3] * $c_scale }]
          dict set nets $current coupled [expr { [dict get $nets $current coupled] + $value }]
          dict set nets $current pairs [list {*}[dict get $nets $current pairs] [lindex $fields 1] [lindex $fields 2] $value]
        } elseif { $section eq "res" && [llength $fields] == 4 } {
          dict set nets $current res [expr { [dict get $nets $current res] + [lindex $fields 3] * $r_scale }]
        }
      }
    }
    close $stream

    # A coupling node is a pin (found in the nets' connections) or an
    # internal node of a net (net:n); the node of the other net is kept.
    dict for {name data} $nets {
      set with [dict create]
      foreach {first second value} [dict get $data pairs] {
        set other {}
        foreach node [list $first $second] {
          set net [expr { [dict exists $owner $node] ? [dict get $owner $node] : [lindex [split $node :] 0] }]
          if { $net ne [dict get $data index] } {
            set other [expr { [dict exists $names $net] ? [dict get $names $net] : [trace_name $net] }]
          }
        }
        if { $other ne {} } {
          dict set with $other [expr { ([dict exists $with $other] ? [dict get $with $other] : 0.0) + $value }]
        }
      }
      dict set nets $name with $with
    }
    return $nets
  }

  # ---------------------------------------------------------------------------
  # Paths read back
  # ---------------------------------------------------------------------------

  # Rows of a report_checks path: the worst path in the text, with each row
  # as {part kind name cell edge slew delay time fanout cap}. Part is
  # launch_clock, data, capture_clock or check. A net row takes the fanout
  # and load of its driver's row. Table lines of no known form are counted.
  proc trace_path { text } {
    set best {}
    set starts {}
    foreach match [regexp -inline -all -indices {Startpoint: } $text] {
      lappend starts [lindex $match 0]
    }
    lappend starts [string length $text]
    for { set i 0 } { $i < [llength $starts] - 1 } { incr i } {
      set chunk [string range $text [lindex $starts $i] [expr { [lindex $starts [expr { $i + 1 }]] - 1 }]]
      if { ![regexp {Startpoint: (\S+)} $chunk -> startpoint] || ![regexp {(-?[\d.]+)\s+slack} $chunk -> slack] } {
        continue
      }
      set rows {}
      set part launch_clock
      set seen_start 0
      set fanout {}
      set cap {}
      set table 0
      set unparsed 0
      foreach line [split $chunk "\n"] {
        if { !$table || [string trim $line] eq "" || [regexp {^-+$} $line] } {
          set table [expr { $table || [regexp {^Fanout\s+Cap} $line] }]
          continue
        }
        if { [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value] } {
          lappend rows [list data step arrival {} {} {} {} $value {} {}]
          set part capture_clock
        } elseif { [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> value] } {
          lappend rows [list check step required {} {} {} {} $value {} {}]
          break
        } elseif { [regexp {^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)\s*$} \
                      $line -> fanout cap slew delay time edge pin cell] } {
          if { $part eq "launch_clock" } {
            if { $pin eq $startpoint } {
              set part data
            } elseif { [string equal -length [string length "$startpoint/"] "$startpoint/" $pin] } {
              if { $seen_start } {
                set part data
              }
              set seen_start 1
            }
          }
          lappend rows [list $part pin $pin $cell $edge $slew $delay $time {} {}]
        } elseif { [regexp {^\s+(\S+) \(net\)\s*$} $line -> net] } {
          lappend rows [list $part net $net {} {} {} {} {} $fanout $cap]
        } elseif { [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(\S.*\S)\s*$} $line -> delay time label] } {
          if { $label eq "input external delay" } {
            set part data
          }
          set row_part [expr { $label in {"clock uncertainty" "clock reconvergence pessimism" "library setup time" "library hold time"} ? "check" : $part }]
          lappend rows [list $row_part step $label {} {} {} $delay $time {} {}]
        } else {
          incr unparsed
        }
      }
      if { $best eq {} || $slack < [dict get $best slack] } {
        set best [dict create startpoint $startpoint slack $slack rows $rows unparsed $unparsed]
      }
    }
    return $best
  }

  foreach side {before after} {
    set paths($side) [dict create]
    set stream [open $work/${side}_paths.txt]
    set entry {}
    set text {}
    foreach line [split [read $stream] "\n"] {
      if { [string match "@@ *" $line] } {
        if { $entry ne {} } {
          dict set paths($side) $entry [trace_path $text]
        }
        set entry [lrange $line 1 end]
        set text {}
      } else {
        append text $line "\n"
      }
    }
    close $stream
  }

  set wanted [dict create]
  foreach side {before after} {
    dict for {entry path} $paths($side) {
      if { $path eq {} } {
        continue
      }
      foreach row [dict get $path rows] {
        if { [lindex $row 1] eq "net" } {
          dict set wanted [lindex $row 2] 1
        }
      }
    }
  }
  foreach side {before after} {
    set start [clock seconds]
    set spef($side) [trace_spef $::env(TRACE_[string toupper $side]_SPEF) $wanted]
    lappend times "$side SPEF [expr { [clock seconds] - $start }] s"
  }

  # ===========================================================================
  # Report
  # ===========================================================================

  set out [open $::env(TRACE_REPORT) w]
  proc line { args } {
    global out
    puts $out [join $args]
  }
  proc rule { title } {
    line ""
    line [string repeat = 78]
    line $title
    line [string repeat = 78]
  }

  rule "Inputs"
  foreach name {TRACE_BEFORE_ODB TRACE_BEFORE_SPEF TRACE_AFTER_ODB TRACE_AFTER_SPEF TRACE_SDC} {
    line [format "%-18s %s" $name $::env($name)]
  }
  line [format "%-18s %s" corners $corners]
  line [format "%-18s %s" "scan budgets" [expr { [trace_setting TRACE_SCAN_BUDGETS 0] ? "shift-mode hold budgets of the ECO session" : "none" }]]
  line [format "%-18s %s" "SDC read" [expr { [trace_setting TRACE_SDC_LAST 0] ? "after the SPEF, tree built" : "before the SPEF" }]]
  line [format "%-18s %s ps" threshold $threshold]
  foreach side {before after} {
    line [format "%-18s %s" "SPEF $side" $annotation($side)]
  }
  line "Clocks propagated, layer RC of the flow, the same SPEF read at every corner."

  # ---------------------------------------------------------------------------

  rule "Worst slack (ps)"
  line [format "%-8s %-6s %10s %10s %8s   %s" corner check before after delta "worst endpoint before -> after"]
  foreach corner [concat all $corners] {
    foreach check $checks {
      set b [dict get $worst(before) $corner $check]
      set a [dict get $worst(after) $corner $check]
      set endpoints {}
      if { $corner ne "all" } {
        set endpoints "[lindex $ranked($corner,$check,before) 0 0] -> [lindex $ranked($corner,$check,after) 0 0]"
      }
      line [format "%-8s %-6s %10.2f %10.2f %+8.2f   %s" $corner $check_name($check) $b $a [expr { $a - $b }] $endpoints]
    }
  }

  # ---------------------------------------------------------------------------

  rule "Worst $worst_count endpoints (ps)"
  foreach corner $corners {
    foreach check $checks {
      foreach side {before after} {
        set other [expr { $side eq "before" ? "after" : "before" }]
        line ""
        line "$corner $check_name($check), worst $worst_count $side:"
        line [format "  %4s %10s %10s %8s  %s" rank before after delta endpoint]
        set rank 0
        foreach item [lrange $ranked($corner,$check,$side) 0 [expr { $worst_count - 1 }]] {
          lassign $item pin slack
          set there [dict exists $ends($other) $corner $check $pin]
          set other_slack [expr { $there ? [lindex [dict get $ends($other) $corner $check $pin] 0] : {} }]
          set b [expr { $side eq "before" ? $slack : $other_slack }]
          set a [expr { $side eq "after" ? $slack : $other_slack }]
          set delta --
          if { $b ne {} && $a ne {} } {
            set delta [format %+.2f [expr { $a - $b }]]
          }
          line [format "  %4d %10s %10s %8s  %s" [incr rank] [ps $b] [ps $a] $delta $pin]
        }
      }
    }
  }

  # ---------------------------------------------------------------------------

  rule "Endpoints that moved by more than $threshold ps"
  line [format "%-8s %-6s %8s %7s %7s %10s %12s %12s" corner check moved worse better endpoints "before only" "after only"]
  foreach corner $corners {
    foreach check $checks {
      lassign $only($corner,$check) only_before only_after
      set worse 0
      foreach item $moved_list($corner,$check) {
        set pin [lindex $item 0]
        if { [lindex [dict get $ends(after) $corner $check $pin] 0] < [lindex [dict get $ends(before) $corner $check $pin] 0] } {
          incr worse
        }
      }
      set moved [llength $moved_list($corner,$check)]
      line [format "%-8s %-6s %8d %7d %7d %10d %12d %12d" $corner $check_name($check) $moved $worse [expr { $moved - $worse }] \
        [dict size [dict get $ends(after) $corner $check]] $only_before $only_after]
    }
  }
  foreach corner $corners {
    foreach check $checks {
      set moved $moved_list($corner,$check)
      if { $moved eq {} } {
        continue
      }
      line ""
      line "$corner $check_name($check) ([llength $moved], largest first):"
      line [format "  %10s %10s %8s  %s" before after delta endpoint]
      foreach item [lrange $moved 0 [expr { max($path_count, $worst_count) - 1 }]] {
        set pin [lindex $item 0]
        set b [lindex [dict get $ends(before) $corner $check $pin] 0]
        set a [lindex [dict get $ends(after) $corner $check $pin] 0]
        line [format "  %10.2f %10.2f %+8.2f  %s" $b $a [expr { $a - $b }] $pin]
      }
    }
  }

  # ---------------------------------------------------------------------------

  rule "Layout changes"
  line "Cells on signal nets (fill and taps left out):"
  dict for {kind names} $cell_changes {
    line [format "  %-8s %6d  %s" $kind [llength $names] [join [lrange $names 0 9] " "]]
  }
  line ""
  line "Signal and clock nets, [dict size $class] in all:"
  line [format "  %-34s %6d" "ECO nets with other metal" [dict get $counts eco]]
  line [format "  %-34s %6d" "ECO nets with the same metal" [dict get $counts eco_kept]]
  line [format "  %-34s %6d" "untouched nets routed again" [dict get $counts rerouted]]
  line [format "  %-34s %6d" "untouched nets, same metal" [dict get $counts same]]
  set ruled [lmap {name value} $wires(before) { expr { [lindex $value 1] ne "-" ? $name : [continue] } }]
  set ruled_moved [lmap name $ruled { expr { [dict exists $class $name] && [dict get $class $name] eq "rerouted" ? $name : [continue] } }]
  line [format "  %-34s %6d of %d" "nets with a non-default rule moved" [llength $ruled_moved] [llength $ruled]]
  line ""
  line "Untouched nets routed again, change of wire length per layer (um) and of vias:"
  dict for {layer delta} $layer_delta {
    line [format "  %-6s %+10.3f" $layer [expr { double($delta) / $dbu }]]
  }
  line [format "  %-6s %+10d" vias $via_delta]
  if { $rerouted ne {} } {
    set rows {}
    foreach name $rerouted {
      set gap [trace_gap $name]
      lassign [dict get $wires(after) $name] type rule
      lappend rows [list $name "$type $rule" [expr { $gap eq {} ? -1 : $gap }] [trace_wire_delta $name]]
    }
    set rows [lsort -real -index 2 $rows]
    line ""
    line "Untouched nets routed again by gap from their wires to the nearest changed cell:"
    set low 0
    foreach high {5 10 20 50 100 1e9} {
      set count [llength [lmap row $rows { expr { [lindex $row 2] >= $low && [lindex $row 2] < $high ? 1 : [continue] } }]]
      line [format "  %-16s %6d" [expr { $high == 1e9 ? "$low um or more" : "$low to $high um" }] $count]
      set low $high
    }
    line ""
    line "Untouched nets routed again (type, non-default rule, gap in um, change), nearest first:"
    foreach row [lrange $rows 0 99] {
      lassign $row name type gap change
      line [format "  %-48s %-18s %8s  %s" $name $type [expr { $gap < 0 ? "--" : [format %.1f $gap] }] $change]
    }
    if { [llength $rows] > 100 } {
      line "  ... and [expr { [llength $rows] - 100 }] more"
    }
  }

  # ---------------------------------------------------------------------------

  proc trace_net_status { name } {
    global class
    if { ![dict exists $class $name] } {
      return unknown
    }
    return [dict get $class $name]
  }

  set detail_lines {}
  proc detail { text } {
    global detail_lines
    lappend detail_lines $text
  }

  detail "Each path is the worst to its endpoint at the corner, before and after."
  detail "Rows are matched by pin. Delay is the arc into the pin (cell arc at an"
  detail "output, wire at an input). Net rows give the load (fF) seen by STA, the"
  detail "SPEF total and coupling capacitance (fF) and resistance (ohm), the class"
  detail "of the net and its wire change. Coupling rows list the other nets whose"
  detail "coupling to the net moved by 0.01 fF or more."

  set summary {}
  set unparsed_total 0
  foreach entry $traced {
    lassign $entry corner check endpoint
    set b_path [dict get $paths(before) $entry]
    set a_path [dict get $paths(after) $entry]
    detail ""
    detail [string repeat - 78]
    detail "$corner $check_name($check) to $endpoint"
    if { $b_path eq {} || $a_path eq {} } {
      detail "  no path in one of the databases"
      continue
    }
    detail [format "  startpoint before %s, after %s" [dict get $b_path startpoint] [dict get $a_path startpoint]]
    if { [dict get $b_path unparsed] + [dict get $a_path unparsed] > 0 } {
      detail [format "  report lines not understood: %d before, %d after" [dict get $b_path unparsed] [dict get $a_path unparsed]]
      incr unparsed_total [expr { [dict get $b_path unparsed] + [dict get $a_path unparsed] }]
    }
    detail [format "  slack before %.3f, after %.3f, delta %+.3f ps" [dict get $b_path slack] [dict get $a_path slack] \
      [expr { [dict get $a_path slack] - [dict get $b_path slack] }]]

    # Rows keyed by part, kind, name and repeat
    foreach side {before after} {
      set keyed($side) [dict create]
      set order($side) {}
      set path [expr { $side eq "before" ? $b_path : $a_path }]
      foreach row [dict get $path rows] {
        set key [lrange $row 0 2]
        set n 0
        while { [dict exists $keyed($side) [list {*}$key $n]] } {
          incr n
        }
        dict set keyed($side) [list {*}$key $n] $row
        lappend order($side) [list {*}$key $n]
      }
    }
    set keys $order(after)
    foreach key $order(before) {
      if { ![dict exists $keyed(after) $key] } {
        lappend keys $key
      }
    }

    # Matched rows with the change of their delay
    set entries {}
    foreach key $keys {
      set b_row [expr { [dict exists $keyed(before) $key] ? [dict get $keyed(before) $key] : {} }]
      set a_row [expr { [dict exists $keyed(after) $key] ? [dict get $keyed(after) $key] : {} }]
      lassign [expr { $a_row ne {} ? $a_row : $b_row }] part kind name cell
      set column [expr { $kind eq "step" && $name in {arrival required} ? 7 : 6 }]
      set b_delay [expr { $b_row ne {} ? [lindex $b_row $column] : {} }]
      set a_delay [expr { $a_row ne {} ? [lindex $a_row $column] : {} }]
      set delta [expr { $b_delay ne {} && $a_delay ne {} && $kind ne "net" ? $a_delay - $b_delay : {} }]
      lappend entries [list $part $kind $name $cell $b_row $a_row $b_delay $a_delay $delta]
    }

    # A net's share: the arc of its driver and the wire to the next pin
    set parts [dict create]
    set stage_delta [dict create]
    for { set i 0 } { $i < [llength $entries] } { incr i } {
      lassign [lindex $entries $i] part kind name - - - - - delta
      if { $delta ne {} && !($kind eq "step" && $name in {arrival required}) } {
        dict set parts $part [expr { ([dict exists $parts $part] ? [dict get $parts $part] : 0.0) + $delta }]
      }
      if { $kind ne "net" } {
        continue
      }
      foreach j [list [expr { $i - 1 }] [expr { $i + 1 }]] {
        lassign [lindex $entries $j] - other_kind - - - - - - other_delta
        if { $j >= 0 && $other_kind eq "pin" && $other_delta ne {} } {
          dict set stage_delta [list $part $name] [expr { ([dict exists $stage_delta [list $part $name]] ? [dict get $stage_delta [list $part $name]] : 0.0) + $other_delta }]
        }
      }
    }

    detail [format "  %-13s %-56s %7s %7s %8s %8s %7s" part pin/net "slew b" "slew a" "delay b" "delay a" delta]
    foreach entry $entries {
      lassign $entry part kind name cell b_row a_row b_delay a_delay delta
      if { $kind eq "net" } {
        set b_spef [expr { [dict exists $spef(before) $name] ? [dict get $spef(before) $name] : {} }]
        set a_spef [expr { [dict exists $spef(after) $name] ? [dict get $spef(after) $name] : {} }]
        set spef_text ""
        if { $b_spef ne {} && $a_spef ne {} } {
          set spef_text [format "C %.3f/%.3f cc %.3f/%.3f R %.1f/%.1f" \
            [dict get $b_spef total] [dict get $a_spef total] [dict get $b_spef coupled] [dict get $a_spef coupled] \
            [dict get $b_spef res] [dict get $a_spef res]]
        }
        set b_load [lindex [concat $b_row -- -- -- -- -- -- -- -- -- --] 9]
        set a_load [lindex [concat $a_row -- -- -- -- -- -- -- -- -- --] 9]
        detail [format "  %-13s %-56s load %s/%s fF %s" "" "$name (net)" $b_load $a_load $spef_text]
        detail [format "  %-13s %-56s %s: %s" "" "" [trace_net_status $name] [trace_wire_delta $name]]
        if { $b_spef ne {} && $a_spef ne {} } {
          set with_b [dict get $b_spef with]
          set with_a [dict get $a_spef with]
          set coupling {}
          foreach other [lsort -unique [concat [dict keys $with_b] [dict keys $with_a]]] {
            set cb [expr { [dict exists $with_b $other] ? [dict get $with_b $other] : 0.0 }]
            set ca [expr { [dict exists $with_a $other] ? [dict get $with_a $other] : 0.0 }]
            if { abs($ca - $cb) >= 0.01 } {
              lappend coupling [list [expr { abs($ca - $cb) }] $other $cb $ca]
            }
          }
          foreach item [lsort -real -decreasing -index 0 $coupling] {
            lassign $item - other cb ca
            detail [format "  %-13s %-56s coupling %.3f/%.3f fF, %s: %s" "" "  with $other" $cb $ca \
              [trace_net_status $other] [trace_wire_delta $other]]
          }
        }
        continue
      }
      set label $name
      set b_slew ""
      set a_slew ""
      if { $kind eq "pin" } {
        set label "$name ($cell)"
        set b_slew [lindex $b_row 5]
        set a_slew [lindex $a_row 5]
      }
      detail [format "  %-13s %-56s %7s %7s %8s %8s %7s" $part $label $b_slew $a_slew \
        [shown $b_delay] [shown $a_delay] [signed $delta]]
    }

    detail ""
    detail "  Change of delay by part (ps); slack moves by capture_clock + check - launch_clock - data for setup, the opposite for hold:"
    dict for {part delta} $parts {
      detail [format "    %-14s %+8.3f" $part $delta]
    }
    detail "  Change of delay by net, its driver's arc and its wire to the next pin (ps, 0.05 ps or more):"
    set by_class [dict create]
    foreach item [lsort -real -decreasing -index 0 [lmap {key delta} $stage_delta { list [expr { abs($delta) }] $key $delta }]] {
      lassign $item - key delta
      lassign $key part net
      set status [trace_net_status $net]
      dict set by_class "$part $status" [expr { ([dict exists $by_class "$part $status"] ? [dict get $by_class "$part $status"] : 0.0) + $delta }]
      if { abs($delta) >= 0.05 } {
        detail [format "    %+8.3f  %-13s %-56s %s" $delta $part $net $status]
      }
    }
    detail "  Summed by part and class of the net:"
    dict for {status delta} $by_class {
      detail [format "    %-26s %+8.3f" $status $delta]
    }

    set top [lindex [lsort -real -decreasing -index 0 [lmap {key delta} $stage_delta { list [expr { abs($delta) }] $key $delta }]] 0]
    set top_text [expr { $top eq {} ? "--" : [format "%s %s %+.2f" [lindex $top 1 1] [trace_net_status [lindex $top 1 1]] [lindex $top 2]] }]
    set part_delta {}
    foreach part {launch_clock data capture_clock check} {
      lappend part_delta [expr { [dict exists $parts $part] ? [dict get $parts $part] : 0.0 }]
    }
    lappend summary [list $corner $check_name($check) [expr { [dict get $a_path slack] - [dict get $b_path slack] }] {*}$part_delta $endpoint $top_text]
  }

  if { $unparsed_total > 0 } {
    utl::warn FLW 934 "trace: $unparsed_total lines of the path reports were not understood, see the traced paths"
  }

  rule "Traced paths, change of slack by part (ps)"
  line "Slack moves by capture + check - launch - data for setup, the opposite for hold."
  line "The last column names the net whose driver arc and wire moved most."
  line [format "%-6s %-6s %7s %7s %7s %7s %7s  %s" corner check slack launch data capture check endpoint]
  foreach row $summary {
    lassign $row corner check slack launch data capture check_delta endpoint top_text
    line [format "%-6s %-6s %+7.2f %+7.2f %+7.2f %+7.2f %+7.2f  %s" $corner $check $slack $launch $data $capture $check_delta $endpoint]
    line [format "%-56s %s" "" "most: $top_text"]
  }

  rule "Traced paths"
  foreach item $detail_lines {
    line $item
  }


  rule "Run times"
  foreach item $times {
    line "  $item"
  }
  close $out
  utl::info FLW 933 "trace: report written to $::env(TRACE_REPORT)"
}
