# =============================================================================
# timing_model.tcl : late and early Liberty models at one corner
# =============================================================================

set here [file dirname [info script]]
source [file join $here load_corner.tcl]
source [file join $here port_groups.tcl]
set corner $::env(CORNER)
set work   $::env(WORK)

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

# The models are measured with an ideal ramp at every input, because the
# top level drives the pins with its own cells, and without clock
# uncertainty, which the top level adds to the model's checks. The
# constraints' drivers and uncertainty are kept aside until flat timing. A
# driving cell overrides set_input_transition, and a driver or load set
# after the parasitics are read is timed with its net reduced for none, so
# the parasitics are read after every such change.
foreach library [concat [corner_libraries $corner] [typical_libraries]] {
  read_liberty $library
}
read_db $::env(ODB)

set kept [dict create set_driving_cell {} set_clock_uncertainty {} set_load {}]
foreach command {set_driving_cell set_clock_uncertainty} {
  rename ::$command ::sdc_$command
  proc ::$command { args } "dict lappend ::kept $command \$args"
}
rename ::set_load ::sdc_set_load
proc ::set_load { args } {
  dict lappend ::kept set_load $args
  sdc_set_load {*}$args
}
read_sdc $::env(SDC)
if { ![llength [dict get $kept set_driving_cell]] } {
  error "the constraints give the ports no driving cell"
}
read_spef $::env(SPEF)

# -----------------------------------------------------------------------------
# Ports and their clocks
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] $clock
  }
}

# Capture clock of an input's paths and launch clock of an output's. An
# input that set_max_delay -ignore_clock_latency bounds, such as a reset,
# is checked against that bound in place of the clock's period.
proc port_clocks { port direction } {
  set option [dict get {input -from output -to} $direction]
  set property [dict get {input endpoint_clock output startpoint_clock} $direction]
  set clocks {}
  set bounds {}
  set clocked 0
  foreach side {max min} {
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1] {
      set clock [get_property $end $property]
      if { $clock ne "" && $clock ne "NULL" } {
        lappend clocks [get_name $clock]
      }
      if { $side eq "max" && [$end is_path_delay] } {
        lappend bounds [sta::time_sta_ui [expr { [$end data_required_time] + [$end margin] }]]
      } elseif { $side eq "max" } {
        set clocked 1
      }
    }
  }
  if { [llength $bounds] && ($clocked || [llength $bounds] > 1) } {
    error "[get_full_name $port] has paths under more than one bound"
  }
  return [list [lsort -unique $clocks] [lindex $bounds 0]]
}

proc net_capacitance { name } {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  return [expr { [[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e15 }]
}

set through [find_timing_paths -from [all_inputs] -to [all_outputs] -group_path_count 1]
if { [llength $through] } {
  set end [lindex $through 0]
  error "path from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]\
    passes through the block, which the models do not carry"
}

# Each timed data port with its clock's source port and period
set pins [dict create]
set timed_inputs {}
set timed_outputs {}
set clock_ports {}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  dict set pins $name direction $direction
  dict set pins $name capacitance 0.0
  if { $direction eq "input" } {
    dict set pins $name capacitance [net_capacitance $name]
  }
  if { [dict exists $clock_sources $name] } {
    dict set pins $name clock 1
    lappend clock_ports $port
    continue
  }
  lassign [port_clocks $port $direction] clocks bound
  if { ![llength $clocks] } {
    lappend untimed $name
    continue
  }
  if { [llength $clocks] > 1 } {
    error "$name is timed against the clocks $clocks, and a model arc refers to one"
  }
  set clock [get_clocks [lindex $clocks 0]]
  set sources [get_property $clock sources]
  if { [llength $sources] != 1 } {
    error "clock [lindex $clocks 0] of $name has no single source port"
  }
  dict set pins $name related [get_full_name [lindex $sources 0]]
  dict set pins $name period [expr { $bound eq "" ? [get_property $clock period] : $bound }]
  dict set pins $name pin [sta::get_port_pin $port]
  if { $direction eq "input" } {
    lappend timed_inputs $port
  } else {
    lappend timed_outputs $port
  }
}
utl::info FLW 960 "[llength $timed_inputs] inputs and [llength $timed_outputs] outputs timed,\
  [llength $untimed] ports without a timed path: $untimed"

# -----------------------------------------------------------------------------
# Measurement
# -----------------------------------------------------------------------------

# Table indices in ps and fF. The clock slew is the first index of every
# table, the data slew or the output load the second.
set clock_slews {5 10 20 40 80 160}
set data_slews  {5 10 20 40 80 160 320}
set loads       {1 2 4 8 16 32 64}

sdc_set_clock_uncertainty -setup 0 [all_clocks]
sdc_set_clock_uncertainty -hold 0 [all_clocks]

proc finite { value } {
  return [expr { $value ne "" && abs($value) < 1e20 }]
}

# Each quantity is kept by table row and column. A setup value is how long
# before the capturing edge at the clock port an input must settle, and a
# hold value how long after the launching edge it must stay, as flat timing
# finds them, so that the model's checks give the flat slack at every table
# index. The inputs are measured with the constraints' output loads.
set registers [dict create]
foreach port $clock_ports {
  set clock [dict get $clock_sources [get_full_name $port]]
  dict set registers [get_full_name $port] [all_registers -clock [get_name $clock] -edge_triggered -clock_pins]
}
foreach clock_slew $clock_slews row [lsearch -all $clock_slews *] {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews column [lsearch -all $data_slews *] {
    set_input_transition $data_slew $timed_inputs
    sta::find_requireds
    foreach port $timed_inputs {
      set name [get_full_name $port]
      set pin [dict get $pins $name pin]
      set period [dict get $pins $name period]
      foreach transition {rise fall} {
        set setup ""
        set slack [get_property $pin slack_max_$transition]
        if { [finite $slack] } {
          set setup [expr { $period - [get_property $pin arrival_max_$transition] - $slack }]
        }
        set hold ""
        set slack [get_property $pin slack_min_$transition]
        if { [finite $slack] } {
          set hold [expr { [get_property $pin arrival_min_$transition] - $slack }]
        }
        set measured($name,setup_$transition,$row,$column) $setup
        set measured($name,hold_$transition,$row,$column) $hold
      }
    }
  }

  # Insertion delay: the earliest early and the latest late arrival at the
  # clock's registers
  dict for {name clock_pins} $registers {
    set early {}
    set late {}
    foreach pin $clock_pins {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    set measured($name,tree_min,$row) [tcl::mathfunc::min {*}$early]
    set measured($name,tree_max,$row) [tcl::mathfunc::max {*}$late]
  }
}

# The outputs are measured with the constraints' drivers on the data inputs.
foreach call [dict get $kept set_driving_cell] {
  set ports [lmap port [lindex $call end] { expr { $port in $clock_ports ? [continue] : $port } }]
  if { [llength $ports] } {
    sdc_set_driving_cell {*}[lrange $call 0 end-1] $ports
  }
}
foreach load $loads column [lsearch -all $loads *] {
  sdc_set_load $load $timed_outputs
  read_spef $::env(SPEF)
  foreach clock_slew $clock_slews row [lsearch -all $clock_slews *] {
    set_input_transition $clock_slew $clock_ports
    sta::find_requireds
    foreach port $timed_outputs {
      set name [get_full_name $port]
      set pin [dict get $pins $name pin]
      foreach side {max min} {
        foreach transition {rise fall} {
          set arrival [get_property $pin arrival_${side}_$transition]
          if { ![finite $arrival] } {
            set arrival ""
          }
          set measured($name,delay_${side}_$transition,$row,$column) $arrival
          set measured($name,slew_${side}_$transition,$row,$column) [get_property $pin slew_${side}_$transition]
        }
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

proc index_list { indices } {
  return "\"[join $indices {, }]\""
}

# MARGIN ps of pessimism on every check and clock-to-output delay
proc margin { quantity } {
  switch -glob $quantity {
    setup_* - hold_* - delay_max_* { return $::env(MARGIN) }
    delay_min_* { return [expr { -$::env(MARGIN) }] }
    default { return 0 }
  }
}

# Rows of one quantity's table, or nothing when a transition has no timed
# path
proc table_rows { name quantity columns } {
  global measured clock_slews
  set margin [margin $quantity]
  set rows {}
  for { set row 0 } { $row < [llength $clock_slews] } { incr row } {
    set numbers {}
    for { set column 0 } { $column < $columns } { incr column } {
      set number $measured($name,$quantity,$row,$column)
      if { $number eq "" } {
        return ""
      }
      lappend numbers [format %.3f [expr { $number + $margin }]]
    }
    lappend rows "\"[join $numbers {, }]\""
  }
  return [join $rows ", "]
}

# One timing group, left out when no transition has a timed path
proc timing_group { handle indent name related type tables } {
  set columns [llength [set ::[dict get {constraint data_slews delay loads} [lindex $tables 1]]]]
  set lines {}
  foreach {group template quantity} $tables {
    set rows [table_rows $name $quantity $columns]
    if { $rows ne "" } {
      lappend lines "$indent  $group ($template) { values ($rows); }"
    }
  }
  if { ![llength $lines] } {
    return
  }
  puts $handle "${indent}timing () {"
  puts $handle "$indent  related_pin : \"$related\";"
  puts $handle "$indent  timing_type : $type;"
  puts $handle [join $lines "\n"]
  puts $handle "$indent}"
}

# Timing groups of one pin. The late model takes the late clock-to-output
# delay and the early model the early one. Both carry the same setup and
# hold checks, so that a top level reading one as -max and the other as
# -min finds the same arcs in each.
proc pin_timing { handle name kind indent } {
  global pins measured clock_slews
  if { [dict exists $pins $name clock] } {
    foreach {type quantity} {max_clock_tree_path tree_max min_clock_tree_path tree_min} {
      set numbers {}
      for { set row 0 } { $row < [llength $clock_slews] } { incr row } {
        lappend numbers [format %.3f $measured($name,$quantity,$row)]
      }
      set numbers [index_list $numbers]
      puts $handle "${indent}timing () {"
      puts $handle "$indent  related_pin : \"$name\";"
      puts $handle "$indent  timing_type : $type;"
      puts $handle "$indent  cell_rise (clock_slew) { values ($numbers); }"
      puts $handle "$indent}"
    }
    return
  }
  if { ![dict exists $pins $name related] } {
    return
  }
  set related [dict get $pins $name related]
  if { [dict get $pins $name direction] eq "input" } {
    foreach check {setup hold} {
      timing_group $handle $indent $name $related ${check}_rising [list \
        rise_constraint constraint ${check}_rise fall_constraint constraint ${check}_fall]
    }
    return
  }
  set side [dict get {late max early min} $kind]
  timing_group $handle $indent $name $related rising_edge [list \
    cell_rise delay delay_${side}_rise cell_fall delay delay_${side}_fall \
    rise_transition delay slew_${side}_rise fall_transition delay slew_${side}_fall]
}

proc pin_attributes { handle name indent } {
  global pins data_slews loads
  if { [dict get $pins $name direction] eq "input" } {
    puts $handle "${indent}capacitance : [format %.4f [dict get $pins $name capacitance]];"
    if { [dict exists $pins $name clock] } {
      puts $handle "${indent}clock : true;"
    } else {
      puts $handle "${indent}max_transition : [lindex $data_slews end];"
    }
  } else {
    puts $handle "${indent}max_capacitance : [lindex $loads end];"
  }
}

# Buses with their bits in order, most significant first
set buses [dict create]
foreach name [dict keys $pins] {
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base index] } {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}

set die [$block getDieArea]
set area [expr { [$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2 }]

proc write_model { path kind } {
  global corner buses pins area clock_slews data_slews loads
  set library rovuma_rast_${corner}_$kind
  set handle [open $path w]
  puts $handle "/* [string repeat = 77]"
  puts $handle "   [file tail $path] : rovuma_rast $kind timing model, [dict get {ss slow tt typical ff fast} $corner] corner"
  puts $handle "   [string repeat = 77] */"
  puts $handle ""
  set note "Generated by flow/handoff/timing_model.tcl from the routed database,\
    sign-off parasitics and functional constraints with their on-chip variation\
    derates. Every check and clock-to-output delay carries $::env(MARGIN) ps of margin.\
    Read with read_liberty -[dict get {late max early min} $kind], and leave the instance\
    out of the top level's cell derates."
  set line "/*"
  foreach word $note {
    if { [string length "$line $word"] > 77 } {
      puts $handle $line
      set line "  "
    }
    append line " $word"
  }
  puts $handle "$line */"
  puts $handle ""
  puts $handle "library ($library) {"
  puts $handle "  technology (cmos);"
  puts $handle "  delay_model : table_lookup;"
  puts $handle "  time_unit : \"1ps\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "  current_unit : \"1mA\";"
  puts $handle "  leakage_power_unit : \"1nW\";"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  capacitive_load_unit (1, ff);"
  puts $handle ""
  foreach {key value} {
    input_threshold_pct_rise 50 input_threshold_pct_fall 50
    output_threshold_pct_rise 50 output_threshold_pct_fall 50
    slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
    slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90
    slew_derate_from_library 1 default_fanout_load 1
  } {
    puts $handle "  $key : $value;"
  }
  puts $handle ""
  puts $handle "  lu_table_template (clock_slew) {"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    index_1 ([index_list $clock_slews]);"
  puts $handle "  }"
  puts $handle "  lu_table_template (constraint) {"
  puts $handle "    variable_1 : related_pin_transition;"
  puts $handle "    variable_2 : constrained_pin_transition;"
  puts $handle "    index_1 ([index_list $clock_slews]);"
  puts $handle "    index_2 ([index_list $data_slews]);"
  puts $handle "  }"
  puts $handle "  lu_table_template (delay) {"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    index_1 ([index_list $clock_slews]);"
  puts $handle "    index_2 ([index_list $loads]);"
  puts $handle "  }"
  dict for {base indices} $buses {
    if { [llength $indices] } {
      set from [tcl::mathfunc::max {*}$indices]
      set to [tcl::mathfunc::min {*}$indices]
      puts $handle "  type (${base}_bus) {"
      puts $handle "    base_type : array;"
      puts $handle "    data_type : bit;"
      puts $handle "    bit_width : [llength $indices];"
      puts $handle "    bit_from : $from;"
      puts $handle "    bit_to : $to;"
      puts $handle "    downto : true;"
      puts $handle "  }"
    }
  }
  puts $handle ""
  puts $handle "  cell (rovuma_rast) {"
  puts $handle "    area : [format %.3f $area];"
  puts $handle "    is_macro_cell : true;"
  puts $handle "    dont_use : true;"
  foreach base [lsort [dict keys $buses]] {
    set indices [dict get $buses $base]
    puts $handle ""
    if { ![llength $indices] } {
      puts $handle "    pin ($base) {"
      puts $handle "      direction : [dict get $pins $base direction];"
      pin_attributes $handle $base "      "
      pin_timing $handle $base $kind "      "
      puts $handle "    }"
      continue
    }
    set first "$base\[[lindex $indices 0]\]"
    puts $handle "    bus ($base) {"
    puts $handle "      bus_type : ${base}_bus;"
    puts $handle "      direction : [dict get $pins $first direction];"
    foreach index [lsort -integer -decreasing $indices] {
      set name "$base\[$index\]"
      puts $handle "      pin ($name) {"
      pin_attributes $handle $name "        "
      pin_timing $handle $name $kind "        "
      puts $handle "      }"
    }
    puts $handle "    }"
  }
  puts $handle "  }"
  puts $handle "}"
  close $handle
}

write_model $::env(LATE_LIB) late
write_model $::env(EARLY_LIB) early

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# The constraints' loads, drivers and uncertainty as read
set_input_transition 0 $clock_ports
foreach command {set_clock_uncertainty set_load set_driving_cell} {
  rename ::$command {}
  rename ::sdc_$command ::$command
  foreach call [dict get $kept $command] {
    $command {*}$call
  }
}
read_spef $::env(SPEF)

foreach side {max min} {
  utl::info FLW 950 [format "flat %s slack %.3f ps" $side [worst_slack $side]]
}

# Slack at every port of the groups and at every other timed port, which
# forms a group of its own, for the model check
set handle [open [file join $work flat_$corner.tsv] w]
set grouped {}
foreach pattern $port_groups {
  lappend grouped {*}[lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}
foreach port [concat $timed_inputs $timed_outputs] {
  set name [get_full_name $port]
  if { $name ni $grouped } {
    lappend port_groups $name
  }
}
foreach pattern $port_groups {
  set group [string trimright $pattern "*_"]
  foreach direction {input output} {
    foreach side {max min} {
      foreach pair [port_slacks $pattern $direction $side] {
        lassign $pair port slack
        puts $handle [join [list $port $group $direction $side $slack] "\t"]
      }
    }
  }
}
close $handle

# -----------------------------------------------------------------------------
# Wrapper for the model check
# -----------------------------------------------------------------------------

# The flat port constraints as this session holds them. The model has no
# register to refer to, so each port delay takes the reference register's
# clock arrival at this corner instead, late for -max and early for -min,
# as STA counts it for inputs and outputs alike.
write_sdc [file join $work flat_$corner.sdc]
set handle [open [file join $work flat_$corner.sdc]]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle

set wrapper_sdc {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*(#|$|current_design|set_input_transition)} $line] } {
    continue
  }
  if { [regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line -> kind value before pin after] } {
    set side [expr { [regexp -- {-max} $line] ? "max" : "min" }]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    set value [expr { $kind eq "input" ? $value + $arrival : $value - $arrival }]
    set line [format "set_%s_delay %.4f %s%s" $kind $value $before $after]
  }
  if { [regexp {get_pins|get_cells|get_lib_cells|get_nets} $line] } {
    continue
  }
  lappend wrapper_sdc $line
}

# The models carry the block's derates, so its instance takes none.
lappend wrapper_sdc "set_timing_derate -early 1.0 -cell_delay \[get_cells u_slice\]"
lappend wrapper_sdc "set_timing_derate -late 1.0 -cell_delay \[get_cells u_slice\]"
set handle [open [file join $work wrapper_$corner.sdc] w]
puts $handle [join $wrapper_sdc "\n"]
close $handle

# Wrapper netlist: the model as the one cell of a top with the same ports
set names {}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set indices [dict get $buses $base]
  set range ""
  set direction [dict get $pins [expr { [llength $indices] ? "$base\[[lindex $indices 0]\]" : $base }] direction]
  if { [llength $indices] } {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend names $base
  lappend connections "    .$base ($base)"
  lappend declarations "  $direction $range$base;"
}
set handle [open [file join $work wrapper_$corner.v] w]
puts $handle "module rovuma_rast_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  rovuma_rast u_slice ("
puts $handle [join $connections ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

# -----------------------------------------------------------------------------
# Clock latency
# -----------------------------------------------------------------------------

source [file join $here clock_latency.tcl]
