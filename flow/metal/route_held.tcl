# =============================================================================
# route_held.tcl : route the changed nets, hold every other wire
# =============================================================================

set here [file dirname [file normalize [info script]]]
set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
set work $::env(METAL_WORK)
file mkdir $work

read_db $::env(METAL_PATCHED_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Nets to route
# -----------------------------------------------------------------------------

set stream [open $::env(METAL_ROUTE_NETS)]
set route_nets {}
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if { $name ne "" && ![string match #* $name] } {
    dict set route_nets $name 1
  }
}
close $stream
if { [dict size $route_nets] == 0 } {
  utl::error FLW 1366 "metal route: $::env(METAL_ROUTE_NETS) lists no net"
}

dict for {name flag} $route_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 1367 "metal route: no net $name"
  }
  if { [$net isSpecial] || [$net getWire] != "NULL" } {
    utl::error FLW 1368 "metal route: $name is special or still has a wire"
  }
}

# A net outside the list without a wire would leave an open that no
# later stage routes.
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] != "NULL" || [dict exists $route_nets [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend open [$net getName]
  }
}
if { $open ne {} } {
  utl::error FLW 1369 "metal route: [llength $open] unlisted nets have no wire: [lrange $open 0 9]"
}

# -----------------------------------------------------------------------------
# Route in a scratch session read from DEF
# -----------------------------------------------------------------------------

# The .odb keeps every net's global-route guides, and the router stops on
# those of the held nets (DRT-0218). The DEF carries no guides.
write_def $work/patched.def
set scratch_odb $work/scratch_routed.odb
if { [info exists ::env(METAL_SDC)] } {
  set sdc $::env(METAL_SDC)
} else {
  set sdc $::env(RESULTS_DIR)/5_route.sdc
}
file delete $scratch_odb

utl::info FLW 1370 "metal route: [dict size $route_nets] nets, scratch route in $work"
set started [clock seconds]
if { [catch {
  exec env METAL_DEF=$work/patched.def METAL_SDC=$sdc METAL_SCRATCH_ODB=$scratch_odb \
    $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $here/route_scratch.tcl >& $work/route_scratch.log
}] } {
  utl::error FLW 1371 "metal route: scratch route failed, see $work/route_scratch.log"
}
utl::info FLW 1372 "metal route: scratch route took [expr { [clock seconds] - $started }] s"

# -----------------------------------------------------------------------------
# Splice the routed wires, prove the held ones
# -----------------------------------------------------------------------------

if { [catch {
  exec env METAL_SCRATCH_ODB=$scratch_odb \
    $openroad -python -exit -no_init -no_splash $here/splice_wires.py >& $work/splice_wires.log
}] } {
  utl::error FLW 1373 "metal route: splice failed, see $work/splice_wires.log"
}

if { [catch {
  exec $openroad -python -exit -no_init -no_splash $here/wire_diff.py \
    $::env(METAL_PATCHED_ODB) $::env(METAL_ROUTED_ODB) $work/wire_diff.txt \
    --held-except $::env(METAL_ROUTE_NETS) >& $work/wire_diff.log
}] } {
  utl::error FLW 1374 "metal route: held wire check failed, see $work/wire_diff.log"
}

utl::info FLW 1375 "metal route: [dict size $route_nets] nets routed and connected, every other wire held"
