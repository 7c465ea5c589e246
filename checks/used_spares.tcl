# =============================================================================
# used_spares.tcl : reader of the list of used spare cells
# =============================================================================

# Returns a dict of instance name to {master cluster role}. With
# USED_SPARES unset or empty every spare is unused and the dict is empty.
# A missing file, a malformed line or a repeated name raises an error,
# because a list read in part would pass spares that an ECO has wired.
proc used_spares_read { } {
  if { ![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) == "" } {
    return [dict create]
  }
  set path $::env(USED_SPARES)
  if { ![file isfile $path] } {
    error "USED_SPARES $path does not exist"
  }

  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream

  set used [dict create]
  set faults {}
  set number 0
  foreach line $lines {
    incr number
    if { [regexp {^\s*(#.*)?$} $line] } {
      continue
    }
    if { ![regexp {^\s*(spare_(\d+)_[a-z0-9]+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> name index master cluster role] } {
      lappend faults "line $number '[string range $line 0 60]'"
    } elseif { [dict exists $used $name] } {
      lappend faults "line $number repeats $name"
    } else {
      dict set used $name [list $master [scan $cluster %d] $role]
    }
  }
  if { [llength $faults] > 0 } {
    error "$path: [llength $faults] lines not read: [join [lrange $faults 0 2] {; }]"
  }
  return $used
}
