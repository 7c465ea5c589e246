# =============================================================================
# route_scratch.tcl : route the changed nets around held wires
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)

# Global routing finds the clock nets, which take the clock layers, by the
# constraints.
read_sdc $::env(METAL_SDC)

set block [ord::get_db_block]

set stream [open $::env(METAL_ROUTE_NETS)]
set route_nets {}
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if { $name ne "" && ![string match #* $name] } {
    dict set route_nets $name 1
  }
}
close $stream

# -----------------------------------------------------------------------------
# Held nets as special wires
# -----------------------------------------------------------------------------

# Every net outside the list becomes special, so global and detailed
# routing see its shapes only as obstructions of their own net. The
# router's patch rectangles are not path shapes, so they come from the
# decoder, relative to the point before them.
set paths   [odb::dbWirePathItr]
set path    [odb::dbWirePath]
set step    [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc hold_wire { net wire } {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0

  $::paths begin $wire
  while { [$::paths getNextPath $::path] } {
    while { [$::paths getNextShape $::step] } {
      set shape [$::step cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  $::decoder begin $wire
  while { 1 } {
    set op [$::decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_POINT } {
      lassign [$::decoder getPoint] x y
    } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$::decoder getPoint_ext] x y
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      set index [$::decoder getJunctionId]
      lassign [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]] left bottom right top
      odb::dbSBox_create $swire [$::decoder getLayer] \
        [expr { $x + $left }] [expr { $y + $bottom }] [expr { $x + $right }] [expr { $y + $top }] NONE
      incr shapes
    }
  }

  odb::dbWire_destroy $wire
  return $shapes
}

set held 0
set held_shapes 0
set routed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [dict exists $route_nets [$net getName]] } {
    if { [$net getWire] != "NULL" } {
      utl::error FLW 1361 "metal route: [$net getName] is to be routed but has a wire"
    }
    incr routed
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr held_shapes [hold_wire $net $wire]
  }
  $net setSpecial
  incr held
}
if { $routed != [dict size $route_nets] } {
  utl::error FLW 1362 "metal route: [expr { [dict size $route_nets] - $routed }] listed nets are not in the DEF"
}
utl::info FLW 1363 "metal route: $held nets held as $held_shapes special shapes, $routed nets to route"

# The detailed router does not hold new wires to the corner-to-corner rule
# (M3.S.6, 20 nm) against special shapes: run 13's first metal route left
# two such markers beside held wires, which sign-off's DRC found with seed
# 2. The routed nets therefore take twice the minimum spacing on M2 to M7,
# except those with a rule of their own (the clock tree's). The splice
# leaves this rule out of the copied wires.
create_ndr -name metal_eco_spacing -spacing {M2:2S M3:2S M4:2S M5:2S M6:2S M7:2S}
set spacing_rule [$block findNonDefaultRule metal_eco_spacing]
set ruled 0
dict for {name flag} $route_nets {
  set net [$block findNet $name]
  if { [$net getNonDefaultRule] == "NULL" } {
    $net setNonDefaultRule $spacing_rule
    incr ruled
  }
}
utl::info FLW 1381 "metal route: $ruled routed nets take twice the minimum spacing on M2 to M7"

# -----------------------------------------------------------------------------
# Route with the flow's layers, adjustments and router settings
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(METAL_WORK)/congestion.rpt

set route_args [list -output_drc $::env(METAL_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

set markers [detailed_route_num_drvs]
if { $markers != 0 } {
  # Held nets in the markers are the ones that block a pin or a path.
  set blocking {}
  set stream [open $::env(METAL_WORK)/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
    if { ![dict exists $route_nets $name] && $name ni $blocking } {
      lappend blocking $name
    }
  }
  close $stream
  utl::error FLW 1364 "metal route: $markers markers left, held nets in them: $blocking"
}

# A metal-only change cannot take diodes, so antenna misses are counted
# here and left to sign-off.
set antennas [check_antennas -report_file $::env(METAL_WORK)/antennas.rpt]
utl::info FLW 1365 "metal route: 0 markers, $antennas nets with antenna violations"

write_db $::env(METAL_SCRATCH_ODB)
