# =============================================================================
# model_check.tcl : late and early models against flat timing, port by port
# =============================================================================

set here [file dirname [info script]]
source [file join $here load_corner.tcl]
source [file join $here port_groups.tcl]
set corner $::env(CORNER)
set work   $::env(WORK)

# The models as the one cell of a wrapper with the flat design's port
# constraints, read as a top level reads them. The wrapper's drivers are
# the kit's BUFx2.
read_liberty [lsearch -inline [corner_libraries $corner] *INVBUF_RVT*]
read_liberty -max $::env(LATE_LIB)
read_liberty -min $::env(EARLY_LIB)
read_verilog [file join $work wrapper_$corner.v]
link_design rovuma_rast_wrapper
read_sdc [file join $work wrapper_$corner.sdc]

set flat [dict create]
set handle [open [file join $work flat_$corner.tsv]]
foreach line [split [string trim [read $handle] "\n"] "\n"] {
  lassign [split $line "\t"] port group direction side slack
  dict set flat $group $direction $side $port $slack
}
close $handle
if { ![dict size $flat] } {
  error "no flat slack in [file join $work flat_$corner.tsv]"
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Every port is judged, setup and hold, inputs and outputs. The model's
# slack may exceed the flat slack by at most ABOVE ps and fall short of it
# by at most BELOW ps, and a port timed in one and not the other fails.
# Each row gives a group's worst slack in both and the highest and lowest
# difference, model minus flat, at any one of its ports.
set above $::env(ABOVE)
set below $::env(BELOW)
set failures 0
set handle [open $::env(TABLE) w]
dict for {group directions} $flat {
  dict for {direction sides} $directions {
    dict for {side ports} $sides {
      set flat_worst ""
      set model_worst ""
      set highest ""
      set lowest ""
      set misses {}
      dict for {port reference} $ports {
        set option [dict get {input -from output -to} $direction]
        set model [worst_slack $side $option [get_ports $port]]
        if { ($model eq "") != ($reference eq "") } {
          lappend misses "$port (untimed in the [expr { $model eq "" ? "model" : "flat design" }])"
          continue
        }
        if { $model eq "" } {
          continue
        }
        set difference [expr { $model - $reference }]
        if { $highest eq "" || $difference > $highest } {
          set highest $difference
        }
        if { $lowest eq "" || $difference < $lowest } {
          set lowest $difference
        }
        if { $difference > $above || $difference < -$below } {
          lappend misses [format "%s (%+.1f)" $port $difference]
        }
        if { $flat_worst eq "" || $reference < $flat_worst } {
          set flat_worst $reference
        }
        if { $model_worst eq "" || $model < $model_worst } {
          set model_worst $model
        }
      }
      if { $flat_worst eq "" && ![llength $misses] } {
        continue
      }
      if { [llength $misses] } {
        set verdict "FAIL [llength $misses] ports: [join [lrange $misses 0 2] {, }]"
        incr failures
      } else {
        set verdict PASS
      }
      set figures {}
      foreach value [list $flat_worst $model_worst $highest $lowest] style {%.1f %.1f %+.1f %+.1f} {
        if { $value eq "" } {
          lappend figures "-"
        } else {
          lappend figures [format $style $value]
        }
      }
      puts $handle [join [list $group $direction [dict size $ports] $corner [dict get {max setup min hold} $side] \
        {*}$figures $verdict] "\t"]
    }
  }
}
close $handle
exit [expr { $failures > 0 }]
