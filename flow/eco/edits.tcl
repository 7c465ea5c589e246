# =============================================================================
# edits.tcl : commands of the ECO edit script
# =============================================================================

proc eco_inst_create { master name } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" || [odb::dbInst_create [ord::get_db_block] $cell $name] == "NULL" } {
    utl::error FLW 910 "ECO edit: cannot create $name ($master)"
  }
}

proc eco_net_create { name } {
  if { [odb::dbNet_create [ord::get_db_block] $name] == "NULL" } {
    utl::error FLW 911 "ECO edit: cannot create net $name"
  }
}

proc eco_term { inst pin } {
  set cell [[ord::get_db_block] findInst $inst]
  if { $cell == "NULL" } {
    utl::error FLW 912 "ECO edit: no instance $inst"
  }
  set term [$cell findITerm $pin]
  if { $term == "NULL" } {
    utl::error FLW 913 "ECO edit: no pin $inst/$pin"
  }
  return $term
}

proc eco_connect { inst pin net } {
  set wire [[ord::get_db_block] findNet $net]
  if { $wire == "NULL" } {
    utl::error FLW 914 "ECO edit: no net $net"
  }
  [eco_term $inst $pin] connect $wire
}

proc eco_disconnect { inst pin } {
  [eco_term $inst $pin] disconnect
}

proc eco_inst_destroy { name } {
  set cell [[ord::get_db_block] findInst $name]
  if { $cell == "NULL" } {
    utl::error FLW 915 "ECO edit: no instance $name to remove"
  }
  odb::dbInst_destroy $cell
}

proc eco_net_destroy { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 916 "ECO edit: no net $name to remove"
  }
  odb::dbNet_destroy $net
}

proc eco_place { name x y } {
  set cell [[ord::get_db_block] findInst $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
