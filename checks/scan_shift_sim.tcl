# =============================================================================
# scan_shift_sim.tcl : shift a pattern through every scan chain
# =============================================================================

foreach name {ODB SCAN_CHAINS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    puts "FAIL  scan_shift                  $name is not set or does not exist"
    exit 1
  }
}
source [file join [file dirname [info script]] used_spares.tcl]
if { [catch { used_spares_read } used_spares] } {
  puts "FAIL  scan_shift                  $used_spares"
  exit 1
}
set work [expr { [info exists ::env(WORK)] ? $::env(WORK) : "build/checks/scan_shift" }]
file mkdir $work
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set models $flow_home/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

set lengths [dict create]
set stream [open $::env(SCAN_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^chain (\d+) (\S+) (\d+) } $line -> index clock length] } {
    dict set lengths $index $length
  }
}
close $stream
if { [dict size $lengths] != 9 } {
  puts "FAIL  scan_shift                  [dict size $lengths] chains in $::env(SCAN_CHAINS), expected 9"
  exit 1
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

read_db $::env(ODB)
set block [ord::get_db_block]

# Only the cones of the flops' SI, CLK and SE pins and of scan_out are kept.
# With SE high a scan flop ignores D, and a clock gate ignores ENA, so the
# logic behind them cannot change a shift and is left out to keep the run
# to a few minutes at full size. Unused spare flops are on no chain and go
# too.
set keep [dict create]
set pending {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^SDFH} [[$inst getMaster] getName]] && (![string match spare_* $name] || [dict exists $used_spares $name]) } {
    dict set keep $name 1
    foreach pin {SI CLK SE} {
      lappend pending [[$inst findITerm $pin] getNet]
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    lappend pending [$bterm getNet]
  }
}
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [dict exists $keep [[$driver getInst] getName]] } {
    continue
  }
  set inst [$driver getInst]
  dict set keep [$inst getName] 1
  set inputs [expr { [regexp {^ICG} [[$inst getMaster] getName]] ? {CLK SE} : {} }]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ($inputs == {} || [[$iterm getMTerm] getName] in $inputs) } {
      lappend pending [$iterm getNet]
    }
  }
}

# The spare clusters' cells and tie nets are dont_touch, which odb will not
# disconnect. The flags are cleared here, in memory only.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { ![dict exists $keep [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_verilog $work/netlist.v

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's models are RVT only. LVT and SLVT cells get renamed copies, and
# the UDPs that every copy repeats are guarded in the files themselves.
set library {}
set defined [dict create]
foreach file [lsort [glob $models/asap7sc7p5t_*_RVT_*.v]] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach flavor {R L SL} {
    lappend library [string map [list _ASAP7_75t_R _ASAP7_75t_$flavor] $text]
  }
  foreach {whole name} [regexp -all -inline -line {^module\s+(\w+)_ASAP7_75t_R\M} $text] {
    foreach flavor {R L SL} {
      dict set defined ${name}_ASAP7_75t_$flavor 1
    }
  }
}

# Macros, taps and fillers have no model. Shift never reads them, so each
# gets an empty module with its pins.
set stubs {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if { [dict exists $defined $name] } {
    continue
  }
  set ports [dict create]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
    set direction [expr { [$mterm getIoType] == "OUTPUT" ? "output" : "input" }]
    set high [expr { [dict exists $ports $pin] ? max([lindex [dict get $ports $pin] 1], $bit) : $bit }]
    dict set ports $pin [list $direction $high]
  }
  set lines {}
  dict for {pin info} $ports {
    lassign $info direction high
    lappend lines [expr { $high >= 0 ? "  $direction \[$high:0\] $pin;" : "  $direction $pin;" }]
  }
  lappend stubs "module $name ([join [dict keys $ports] {, }]);\n[join $lines \n]\nendmodule"
}

set stream [open $work/cells.v w]
puts $stream [join $library "\n"]
puts $stream [join $stubs "\n\n"]
close $stream

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------

# Every port of the top, as the bench declares it
set ports [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
  set high [expr { [dict exists $ports $pin] ? max([lindex [dict get $ports $pin] 1], $bit) : $bit }]
  dict set ports $pin [list [$bterm getIoType] $high]
}

set longest [lindex [lsort -integer [dict values $lengths]] end]
set compared 64
set cycles [expr { $longest + $compared }]
set declarations {}
set connections {}
dict for {pin info} $ports {
  lassign $info direction high
  set range [expr { $high >= 0 ? "\[$high:0\] " : "" }]
  lappend declarations "  [expr { $direction == "OUTPUT" ? "wire" : "reg" }] $range$pin;"
  lappend connections "    .$pin\($pin\)"
}
set idle {}
dict for {pin info} $ports {
  if { [lindex $info 0] == "INPUT" && $pin ni {clk pclk scan_en scan_in} } {
    lappend idle "    $pin = [expr { $pin in {rst_n presetn} ? "~0" : "0" }];"
  }
}
set chain_lengths [join [lmap {index length} [lsort -stride 2 -integer -index 0 $lengths] {
  format "    length\[%d\] = %d;" $index $length
}] "\n"]

set stream [open $work/scan_shift_tb.v w]
puts $stream "`timescale 1ns/10ps
module scan_shift_tb;
[join $declarations \n]
  reg \[$cycles - 1:0\] pattern \[0:8\];
  integer length \[0:8\];
  integer errors \[0:8\];
  integer checked \[0:8\];
  integer first \[0:8\];
  integer cycle;
  integer chain;
  integer seed;
  reg expected;

  rovuma_rast dut (
[join $connections ,\n]
  );

  // Both clocks run together at the 10 ns shift period
  initial clk = 0;
  initial pclk = 0;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
[join $idle \n]
$chain_lengths
    scan_en = 1;
    scan_in = 0;
    seed = 11;
    for (chain = 0; chain < 9; chain = chain + 1) begin
      errors\[chain\] = 0;
      checked\[chain\] = 0;
      first\[chain\] = -1;
      for (cycle = 0; cycle < $cycles; cycle = cycle + 1)
        pattern\[chain\]\[cycle\] = \$random(seed);
    end

    // Bit t enters at edge t and leaves after length - 1 more edges,
    // inverted once by each QN stage.
    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 9; chain = chain + 1)
        scan_in\[chain\] = pattern\[chain\]\[cycle\];
      @(posedge clk);
      #1;
      for (chain = 0; chain < 9; chain = chain + 1) begin
        if (cycle - length\[chain\] + 1 >= 0) begin
          expected = pattern\[chain\]\[cycle - length\[chain\] + 1\] ^ length\[chain\]\[0\];
          checked\[chain\] = checked\[chain\] + 1;
          if (scan_out\[chain\] !== expected) begin
            errors\[chain\] = errors\[chain\] + 1;
            if (first\[chain\] < 0)
              first\[chain\] = cycle;
          end
        end
      end
    end

    for (chain = 0; chain < 9; chain = chain + 1)
      \$display(\"CHAIN %0d %0d %0d %0d %0d\", chain, length\[chain\], checked\[chain\], errors\[chain\], first\[chain\]);
    \$display(\"SHIFT DONE\");
    \$finish;
  end
endmodule"
close $stream

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

proc run { command log } {
  set status [catch { exec sh -c "$command >$log 2>&1" } message]
  return $status
}

if { [run "iverilog -g2005 -o $work/scan_shift.vvp -s scan_shift_tb $work/cells.v $work/netlist.v $work/scan_shift_tb.v" $work/compile.log] } {
  puts "FAIL  scan_shift                  iverilog failed, see $work/compile.log"
  exit 1
}
set started [clock seconds]
if { [run "timeout 600 vvp -n $work/scan_shift.vvp" $work/sim.log] } {
  puts "FAIL  scan_shift                  vvp failed or timed out, see $work/sim.log"
  exit 1
}

set stream [open $work/sim.log]
set log [read $stream]
close $stream
if { ![regexp {SHIFT DONE} $log] } {
  puts "FAIL  scan_shift                  the bench did not finish, see $work/sim.log"
  exit 1
}
set failures 0
foreach {line index length checked errors first} [regexp -all -inline -line {^CHAIN (\d+) (\d+) (\d+) (\d+) (-?\d+)$} $log] {
  set ok [expr { $errors == 0 && $checked >= $compared }]
  if { !$ok } {
    incr failures
  }
  puts [format "%s  scan_shift_chain %d          %d flops, %d bits out after %d edges %s, %d wrong%s" \
    [expr { $ok ? "PASS" : "FAIL" }] $index $length $checked $length \
    [expr { $length % 2 ? "inverted" : "true" }] $errors \
    [expr { $first >= 0 ? ", first at edge $first" : "" }]]
}
set reported [regexp -all -line {^CHAIN } $log]
if { $reported != 9 } {
  puts "FAIL  scan_shift                  $reported chains reported, expected 9"
  incr failures
}
puts [format "%s  scan_shift                  %d cycles in %d s" [expr { $failures ? "FAIL" : "PASS" }] \
  $cycles [expr { [clock seconds] - $started }]]
exit [expr { $failures > 0 }]
